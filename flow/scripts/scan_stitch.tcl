source $::env(SCRIPTS_DIR)/common.tcl
load_stage 3_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# Serpentine order: strips of SCAN_STRIP microns from south to north, run
# west to east and back, so that neighbours in a chain are neighbours on the
# die.
proc serpentine {insts} {
  set strip [microns $::env(SCAN_STRIP)]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS BY CLOCK
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend flops $root $inst
}
set total 0
dict for {root insts} $flops {
  puts "scan stitch: [llength $insts] flops on $root"
  incr total [llength $insts]
}

proc avoided_last {inst} {
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A second clock's last flop drives the chain's lockup latch, so it must not
# be a synchronizer's first stage either: the last flop that may end moves
# to the end of that clock's run.
proc lockup_ready {insts} {
  for {set i [expr {[llength $insts] - 1}]} {$i >= 0} {incr i -1} {
    if {![avoided_last [lindex $insts $i]]} {
      set last [lindex $insts $i]
      return [concat [lreplace $insts $i $i] [list $last]]
    }
  }
  error "every flop of a second clock is a synchronizer's first stage"
}

# CHAIN ENDS
# Each chain ends on the main-clock flop nearest its scan output, so the last
# flop to the port stays a short path; the hop into it is a shift path only.
# A chain never ends on a synchronizer's first stage, where the crossing
# check would see the scan output as a second reader of an unsafe bit.
set chains $::env(SCAN_CHAINS)
set main_clock $::env(SCAN_MAIN_CLOCK)
set main_flops [dict get $flops $main_clock]
set enders {}
foreach chain $chains {
  set port_box [[$block findBTerm [lindex $chain 1]] getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $main_flops {
    if {[lsearch -exact $enders $inst] >= 0 || [avoided_last $inst]} {
      continue
    }
    lassign [location $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lappend enders $best
}
set main_order {}
foreach inst [serpentine $main_flops] {
  if {[lsearch -exact $enders $inst] < 0} {
    lappend main_order $inst
  }
}

# CHAIN LENGTHS
# Single-clock chains take an even share; a chain that starts on a second
# clock takes all of that clock's flops and the rest of its share from the
# main clock.
set share [expr {int(ceil(double($total) / [llength $chains]))}]
if {$share > $::env(SCAN_MAX_LENGTH)} {
  error "a chain would hold $share flops, over $::env(SCAN_MAX_LENGTH)"
}
set cursor 0
set last_chain [expr {[llength $chains] - 1}]
set lockups 0
set index 0
foreach chain $chains {
  lassign $chain scan_in scan_out clocks
  set members {}
  foreach clock $clocks {
    if {$clock ne $main_clock} {
      if {![dict exists $flops $clock]} {
        error "no flops on $clock for the chain from $scan_in"
      }
      lappend members {*}[lockup_ready [serpentine [dict get $flops $clock]]]
    }
  }
  set other [llength $members]
  if {$index == $last_chain} {
    set take [expr {[llength $main_order] - $cursor}]
  } else {
    set take [expr {$share - $other - 1}]
  }
  set from_main [lrange $main_order $cursor [expr {$cursor + $take - 1}]]
  incr cursor $take
  set sequence [concat $members $from_main [list [lindex $enders $index]]]
  set take [expr {$take + 1}]

  # STITCH
  set net [port_net $block $scan_in]
  set previous ""
  foreach inst $sequence {
    if {$previous ne "" && [clock_root [$previous findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      # Lockup latch, transparent while the launching clock is low, so the
      # next domain captures a stable bit whatever the skew between them.
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] \
        "[$previous getName]_lockup"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set net [output_net $block $latch Q]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
    set previous $inst
  }

  # Chain end: the port leaves its constant driver for the last flop.
  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach driver $drivers {
        if {[llength [$driver getITerms]] <= 4 && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set length [expr {$other + $take}]
  puts "scan stitch: chain $scan_in to $scan_out, $length flops"
  incr index
}
puts "scan stitch: $total flops in [llength $chains] chains, $lockups lockup latches"

global_connect

save_stage 3_2_scan_stitch
