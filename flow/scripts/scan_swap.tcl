source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_5_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$scan_en_port eq "NULL"} {
  error "no port $::env(SCAN_ENABLE_PORT)"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# The kit's scan flops have only QN. DFFHQN keeps its polarity; the Q flop
# gets an inverter on D, so the register still holds the same value. Flops
# with an asynchronous reset (the reset synchronizers) have no scan twin and
# stay out of the chains, as do flops that the settings exclude.
set swapped 0
set inverted 0
set left [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQN|DFFHQ)x(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> kind drive vt]} {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* $master_name]} {
      dict incr left $master_name
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    dict incr left "$master_name (excluded)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  if {$kind eq "DFFHQN"} {
    set output [[$inst findITerm QN] getNet]
  } else {
    set output [[$inst findITerm Q] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_en
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  if {$kind eq "DFFHQN"} {
    [$flop findITerm D] connect $data
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_scan_inv]
    set inverted_data [odb::dbNet_create $block ${name}_scan_d]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$flop findITerm D] connect $inverted_data
    incr inverted
  }
  incr swapped
}
puts "scan swap: $swapped flops swapped, $inverted of them behind an inverter"
dict for {master count} $left {
  puts "scan swap: $count $master left out"
}

global_connect

save_stage 2_6_scan_swap
