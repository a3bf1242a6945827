source $::env(SCRIPTS_DIR)/common.tcl
load_stage $::env(PREVIOUS_STAGE)

# HOLD AT THE INPUTS, ONE CORNER
# Sign-off times each corner in a session of its own, with the extracted
# wires, and takes the register nearest the mean clock arrival as the
# reference of the port budgets. Many registers lie within a fraction of a
# picosecond of that mean, but their early arrivals differ by a few
# picoseconds, so sessions that differ only in rounding take different
# references. The inputs are therefore repaired here, on the routed
# database, against the earliest of those registers, with a margin of the
# spread between them. Without input hold settings the stage passes the
# routed database through. A level may give them in a file of its own.
if {[info exists ::env(INPUT_HOLD_SETTINGS)] && $::env(INPUT_HOLD_SETTINGS) ne ""} {
  source $::env(INPUT_HOLD_SETTINGS)
}
if {![info exists ::env(INPUT_HOLD_WINDOW)]} {
  save_stage $::env(STAGE)
  exit
}
source $::env(FLOW_DIR)/../eco/scripts/eco_procs.tcl
set corner [lindex [split $::env(STAGE) _] end]
# A level's settings may name another mode's constraints for a stage.
set sdc $::env(SDC_FILE)
if {[info exists ::env(INPUT_HOLD_SDC)] && $::env(INPUT_HOLD_SDC) ne ""} {
  set sdc $::env(INPUT_HOLD_SDC)
}
set block [ord::get_db_block]

if {$corner eq "slow"} {
  set libs [concat $::env(GATE_LIBS_SLOW) $::env(ADDITIONAL_LIBS)]
} else {
  set libs [concat $::env(GATE_LIBS_FAST) $::env(ADDITIONAL_FAST_LIBS)]
}
foreach lib $libs {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
extracted_timing $::env(RESULTS_DIR)/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REFERENCE REGISTERS
# Early and late arrival of clk's rising edge at every register of the
# tree, as the port budgets' helper reads them.
proc clock_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

set arrivals [clock_arrivals]
set sum 0.0
dict for {pin times} $arrivals {
  set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2}]
}
set mean [expr {$sum / [dict size $arrivals]}]
set resolved [lindex [at_mean_arrival clk] 3]
set candidates {}
dict for {pin times} $arrivals {
  lassign $times early late
  if {abs(($early + $late) / 2 - $mean) <= $::env(INPUT_HOLD_WINDOW)} {
    lappend candidates [list $early $pin]
  }
}
set candidates [lsort -real -index 0 $candidates]
lassign [lindex $candidates 0] earliest reference
set spread [expr {[lindex $candidates end 0] - $earliest}]
set margin [expr {$spread + $::env(INPUT_HOLD_EXTRA)}]
puts [format "input_hold %s: mean clk arrival %.3f ps over %d registers, resolved reference %s" \
  $corner $mean [dict size $arrivals] [get_full_name $resolved]]
puts [format "input_hold %s: %d registers within %s ps of the mean, early arrivals %.3f to %.3f ps, reference %s, margin %.3f ps" \
  $corner [llength $candidates] $::env(INPUT_HOLD_WINDOW) $earliest [lindex $candidates end 0] $reference $margin]

# GUARDED BUDGETS
# The constraints are read again with every least input delay of clk counted
# from the earliest candidate and lowered by the margin. Inputs of another
# clock keep their budgets.
rename set_input_delay set_input_delay_sdc
proc set_input_delay {args} {
  set at [lsearch -exact $args -min]
  set clock [lsearch -exact $args -clock]
  if {$at >= 0 && $clock >= 0 && [get_property [get_clocks [lindex $args [expr {$clock + 1}]]] name] eq "clk"} {
    set reference [lsearch -exact $args -reference_pin]
    if {$reference >= 0} {
      lset args [expr {$reference + 1}] [get_pins $::input_hold_reference]
    }
    lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] - $::input_hold_margin}]
  }
  set_input_delay_sdc {*}$args
}
set ::input_hold_reference $reference
set ::input_hold_margin $margin
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(STAGE).spef

proc input_hold {} {
  set worst ""
  foreach port [all_inputs -no_clocks] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
puts [format "input_hold %s: guarded input hold before %.3f ps, whole design %.3f ps" \
  $corner [input_hold] [worst_slack -min]]

# REPAIR
# Only new buffers move; every cell of the routed slice stays where it is.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0 -skip_pin_swap
lock_start_cells $start_cells
detailed_placement
unlock_start_cells $start_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/$::env(STAGE)_congestion.rpt

# A cell that the repair resized may be legalized next to where it stood; no
# other cell moves, and none is removed.
set changes [report_changes $start_cells $::env(RESULTS_DIR)/$::env(STAGE)_changes.txt]
set resized {}
set moved {}
set listing [open $::env(RESULTS_DIR)/$::env(STAGE)_changes.txt]
foreach line [split [read $listing] "\n"] {
  switch -- [lindex $line 0] {
    resized { lappend resized [lindex $line 1] }
    moved { lappend moved [lindex $line 1] }
  }
}
close $listing
set strays {}
foreach name $moved {
  if {$name ni $resized} {
    lappend strays $name
  }
}
if {[llength $strays] > 0 || [dict get $changes removed] > 0} {
  error "input_hold: cells of the routed layout moved or were removed, see $::env(STAGE)_changes.txt"
}
puts "input_hold $corner: [llength $moved] resized cells legalized in place"

set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $start_cells [$inst getName]] && ![$master isFiller]} {
    set added_area [expr {$added_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "input_hold %s: %d buffers added (%.3f um2), %d cells resized" \
  $corner [dict get $changes added] $added_area [dict get $changes resized]]

# DETAILED ROUTE
set rerouted [touched_nets $start_cells $start_pins]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "input_hold $corner: [llength $rerouted] nets rerouted"
route_with_retries $::env(RESULTS_DIR)/$::env(STAGE)_route_drc.rpt
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/$::env(STAGE)_antenna.rpt]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
set drc [route_violations $::env(RESULTS_DIR)/$::env(STAGE)_route_drc.rpt]
if {$drc > 0 || $antennas > 0} {
  error "input_hold: the routed result has $drc routing and $antennas antenna violations"
}
save_stage $::env(STAGE)

# RESULT
extracted_timing $::env(RESULTS_DIR)/$::env(STAGE).spef
puts [format "input_hold %s: guarded input hold after %.3f ps, whole design %.3f ps, setup %.3f ps" \
  $corner [input_hold] [worst_slack -min] [worst_slack -max]]
file delete $::env(RESULTS_DIR)/$::env(STAGE).spef
