# TIMING
proc extracted_timing {spef} {
  if {![info exists ::eco_process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_process_corner 1
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# One line a stage: worst setup and hold slack and setup TNS at each corner.
proc report_corners {label} {
  set line "eco timing $label:"
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    append line [format " %s setup %.1f hold %.1f" $corner $setup $hold]
  }
  append line [format " tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $line
}

# CONNECTIVITY
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc function_of {master_name} {
  regsub {x[0-9]*p?[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master_name "" base
  return $base
}

# Port whose clock tree feeds a clock pin, through buffers, inverters and
# clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PLACEMENT
# Each new cell goes to the mean of the placed pins on its nets; cells with
# only new neighbours follow them over a few rounds.
proc place_near_pins {insts} {
  set block [ord::get_db_block]
  set placed [dict create]
  set fresh [dict create]
  foreach inst $insts {
    dict set fresh [$inst getName] 1
  }
  for {set round 0} {$round < 20} {incr round} {
    set moved 0
    foreach inst $insts {
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $fresh $name] && ![dict exists $placed $name]} {
            continue
          }
          lassign [center $neighbour] nx ny
          incr x $nx
          incr y $ny
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set master [$inst getMaster]
      $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
      if {![dict exists $placed [$inst getName]]} {
        dict set placed [$inst getName] 1
        incr moved
      }
    }
    if {$moved == 0 && [dict size $placed] == [llength $insts]} {
      break
    }
  }
  if {[dict size $placed] != [llength $insts]} {
    error "eco: [expr {[llength $insts] - [dict size $placed]}] new cells meet no placed pin"
  }
}

proc lock_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {start_cells} {
  set block [ord::get_db_block]
  dict for {name state} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $state 3] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# CHANGES
# Cells added, removed, resized and moved against the start, fillers aside,
# which are placed anew.
proc report_changes {start_cells file} {
  set block [ord::get_db_block]
  set listing [open $file w]
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set now [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
      if {![[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        puts $listing [format "added %s %s %.3f %.3f" $name $master [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        dict incr counts added
      }
      continue
    }
    lassign [dict get $start_cells $name] start_master location orient
    if {$start_master ne $master} {
      puts $listing "resized $name $start_master $master"
      dict incr counts resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts $listing "moved $name $location [$inst getLocation]"
      dict incr counts moved
    }
  }
  dict for {name state} $start_cells {
    if {![dict exists $now $name] && ![string match FILLER* [lindex $state 0]] &&
        ![string match DECAP* [lindex $state 0]]} {
      puts $listing "removed $name [lindex $state 0]"
      dict incr counts removed
    }
  }
  close $listing
  puts "eco: cells [dict get $counts added] added, [dict get $counts removed] removed,\
    [dict get $counts resized] resized, [dict get $counts moved] moved"
  return $counts
}

# Nets whose pins changed, or whose cells moved or changed master.
proc touched_nets {start_cells start_pins} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set changed 1
    if {[dict exists $start_cells $name]} {
      lassign [dict get $start_cells $name] master location orient
      set changed [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] ||
                         $orient ne [$inst getOrient]}]
    }
    if {!$changed} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  return [dict values $touched]
}

# ROUTING
# A pin without an access point (DRT-1231) can stop the router on a net
# that the edit never touched: that net's wires are taken out too and the
# route is run again.
proc route_with_retries {report} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set failed [catch {detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1} message]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error "eco: detailed route failed: $message"
    }
    set nets {}
    foreach name [regexp -all -inline {net ([^ ,;]+)} $message] {
      if {[string match net* $name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets $name
      }
    }
    if {![llength $nets]} {
      error "eco: DRT-1231 names no routed net: $message"
    }
    puts "eco: DRT-1231 on attempt $attempt, wires of [join $nets { }] taken out"
  }
  error "eco: detailed route still stops on DRT-1231"
}

proc route_violations {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^ *violation type:} $text]
}

# SCAN LINKS
# The loads of a flop's output that carry its chain on: a scan input, a
# lockup latch or a scan output port, reached directly or through the hold
# buffers of shift mode. The first load on the flop's own net is returned.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[scan_reaches $iterm 0]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc scan_reaches {iterm depth} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set master [[$inst getMaster] getName]
  if {$pin eq "SI" || ($pin eq "D" && [function_of $master] eq [function_of $::env(SCAN_LOCKUP_CELL)])} {
    return 1
  }
  if {[function_of $master] ne "BUF" || $depth > 20} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach bterm [$output getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  foreach other [$output getITerms] {
    if {![$other isOutputSignal] && [scan_reaches $other [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Flops of a chain in order, from its scan input port: each flop's scan
# input is followed back through buffers and lockup latches to the output
# of the flop before it.
proc trace_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [scan_reaches $iterm 0]} {
        lappend next $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        return $flops
      }
    }
    if {[llength $next] != 1} {
      error "eco: chain $scan_in branches or ends at [$net getName] ([llength $next] links)"
    }
    set iterm [lindex $next 0]
    while {[[$iterm getMTerm] getName] ni {SI D}} {
      set buffer [$iterm getInst]
      set found ""
      foreach other [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$other isOutputSignal] && [scan_reaches $other 0]} {
          set found $other
        }
      }
      foreach bterm [[[$buffer findITerm Y] getNet] getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          return $flops
        }
      }
      set iterm $found
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
  error "eco: chain $scan_in does not end"
}
