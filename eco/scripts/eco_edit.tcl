# PATCH
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] \n]
close $patch

set new_cells {}
set new_registers {}
set freed_nets {}
set eco_nets [dict create]

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_net {name} {
  global eco_nets
  if {![dict exists $eco_nets $name]} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    dict set eco_nets $name [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [dict get $eco_nets $name]
}

# Net of a reference in the patch: a new net, a port (behind its port
# buffer), a pin of the layout, or a new register's output.
proc reference_net {words} {
  set block [ord::get_db_block]
  lassign $words kind name pin
  switch -- $kind {
    net {
      return [eco_net $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port net for $name"
      }
      set net [$bterm getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] eq "${name}_port"} {
          return [[$inst findITerm Y] getNet]
        }
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: the layout has no pin $name/$pin"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return $net
    }
    new_register {
      return [eco_net "$::prefix[plain_name $name]_q"]
    }
  }
  error "eco: unknown reference $words"
}

proc plain_name {name} {
  return [string map {\\ "" . _ [ _ ] _ $ _} $name]
}

proc move_pin {iterm net} {
  global freed_nets
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend freed_nets [$old getName]
  }
  $iterm connect $net
}

# NEW REGISTERS
# Scan flops as the flow swaps them in: a flop with Q gets an inverter on D,
# so QN carries the register's value. Clock and scan pins follow placement.
foreach line $lines {
  lassign $line kind name master clock
  if {$kind ne "register"} {
    continue
  }
  if {![regexp {^(DFFHQN|DFFHQ)x(\d)_ASAP7_75t_(R|L|SL)$} $master -> flavour drive vt]} {
    error "eco: new register $name is a $master"
  }
  # Names in the database keep the escapes of bus brackets.
  set name [string map {[ \\[ ] \\]} $name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: register $name exists already"
  }
  set flop [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  move_pin [$flop findITerm QN] [reference_net [list new_register $name]]
  lappend new_cells $flop
  lappend new_registers [list $flop $clock $flavour]
  puts "eco: new register $name ([[$flop getMaster] getName], clock $clock)"
}

# NEW GATES
foreach line $lines {
  lassign $line kind name master source
  if {$kind ne "cell"} {
    continue
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend new_cells [odb::dbInst_create $block [find_master $master] $name]
}
foreach line $lines {
  if {[lindex $line 0] ne "pin"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  set iterm [$inst findITerm [lindex $line 2]]
  if {$iterm eq "NULL"} {
    error "eco: [lindex $line 1] has no pin [lindex $line 2]"
  }
  move_pin $iterm [reference_net [lrange $line 3 end]]
}
puts "eco: [llength $new_cells] cells created, [llength $new_registers] of them registers"

# CHANGED ENDPOINTS
# A register's D pin, or the input of the scan inverter in front of it,
# takes the new cone. An output port takes it at its port buffer.
set ended 0
foreach line $lines {
  if {[lindex $line 0] ne "end"} {
    continue
  }
  set kind [lindex $line 1]
  switch -- $kind {
    register {
      lassign $line - - name pin flavour
      set reference [lrange $line 5 end]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no register $name"
      }
      set iterm [$inst findITerm $pin]
      if {$pin eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        set inverter [$block findInst ${name}_scan_inv]
        if {$flavour eq "DFFHQ"} {
          if {$inverter eq "NULL"} {
            set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_R] ${name}_scan_inv]
            move_pin [$inverter findITerm Y] [eco_net "$::prefix[plain_name $name]_d"]
            move_pin $iterm [[$inverter findITerm Y] getNet]
            lappend new_cells $inverter
          }
          set iterm [$inverter findITerm A]
        } elseif {$inverter ne "NULL" && [[$inverter findITerm Y] getNet] eq [$iterm getNet]} {
          error "eco: $name keeps its scan inverter but is now a $flavour"
        }
      }
    }
    port {
      lassign $line - - name
      set reference [lrange $line 3 end]
      set net [[$block findBTerm $name] getNet]
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [function_of [[[$driver getInst] getMaster] getName]] ne "BUF"} {
        error "eco: output port $name has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
    }
    macro {
      lassign $line - - name pin
      set reference [lrange $line 4 end]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: no macro pin $name/$pin"
      }
      set iterm [$inst findITerm $pin]
    }
    default {
      error "eco: unknown endpoint $line"
    }
  }
  move_pin $iterm [reference_net $reference]
  incr ended
}
puts "eco: $ended endpoints take new cones"

# UNREAD LOGIC
# Gates whose outputs nobody reads any more are removed, and the nets that
# fed them are looked at again, until nothing changes. Registers, macros and
# cells without outputs are never removed here.
proc sweep {names} {
  set block [ord::get_db_block]
  set removed 0
  set destroyed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names end]]
    set names [lrange $names 0 end-1]
    if {$net eq "NULL" || [load_count $net] > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[is_sequential $inst]} {
        continue
      }
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend outputs $other
        } else {
          lappend inputs [$other getName]
        }
      }
      puts "eco: removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      incr removed
      foreach other $outputs {
        if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
          odb::dbNet_destroy $other
          incr destroyed
        }
      }
      lappend names {*}$inputs
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr destroyed
    }
  }
  puts "eco: sweep removed $removed cells and $destroyed nets"
}

sweep $freed_nets
set freed_nets {}

# REMOVED REGISTERS
# A register that the new netlist lacks leaves its scan chain, whose next
# link takes the net that fed its scan input, and then goes.
foreach line $lines {
  lassign $line kind name
  if {$kind ne "remove"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name to remove"
  }
  set output [[$inst findITerm QN] getNet]
  set next [scan_next $output]
  set functional [expr {[load_count $output] - [llength $next]}]
  if {$functional > 0} {
    error "eco: register $name is still read by $functional pins"
  }
  set scan_input [[$inst findITerm SI] getNet]
  foreach load $next {
    $load disconnect
    $load connect $scan_input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend freed_nets [[$iterm getNet] getName]
    }
  }
  puts "eco: removed register $name, its scan link passed on"
  odb::dbInst_destroy $inst
}
sweep $freed_nets
