source $::env(SCRIPTS_DIR)/common.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
read_db $::env(ECO_START)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
file mkdir $::env(RESULTS_DIR)

set ::clock_tree_built 1
load_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIMING BEFORE
extracted_timing $::env(RESULTS_DIR)/eco_before.spef
report_corners before

# START STATE
# Every cell's master, place and status, and every routed net's pins, so
# that what the edit and the repairs change can be listed and rerouted.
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
puts "eco: start with [dict size $start_cells] cells and [dict size $start_pins] routed nets"

remove_fillers
global_route -start_incremental

# NETLIST EDIT
source $::env(ECO_SCRIPTS)/eco_edit.tcl

# PLACEMENT
# New cells start at the mean of the pins they meet and are legalized with
# every start cell locked, so only new cells move.
place_near_pins $new_cells
lock_start_cells $start_cells
detailed_placement
unlock_start_cells $start_cells

# SCAN
source $::env(ECO_SCRIPTS)/eco_scan.tcl

global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt

# REPAIR
# Start cells and the start nets that no new cell meets are held with
# dont_touch, so sizing and buffering reach only the new logic and the nets
# it shares with the start. Start cells also stay locked, since the
# electrical repair otherwise moves neighbours aside for its buffers. Pins
# stay as they are, which keeps the unchanged logic provable.
estimate_parasitics -global_routing
report_corners placed
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set fresh 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_cells [[$iterm getInst] getName]]} {
      set fresh 1
      break
    }
  }
  if {!$fresh} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held for the repair"

global_route -start_incremental
lock_start_cells $start_cells
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_cell_moves
detailed_placement
unlock_start_cells $start_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/eco_congestion.rpt

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
report_corners repaired

# NEW NAMES
# Cells that the repairs added take the prefix too; new registers and scan
# inverters keep the names that the netlists and the scan swap give them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] || [string match $prefix* $name] || [string match *_scan_inv $name] ||
      [is_sequential $inst] || [[$inst getMaster] isFiller]} {
    continue
  }
  $inst rename $prefix$name
}

# CHANGES
# Only new cells may stand anywhere but where they started.
set changes [report_changes $start_cells $::env(RESULTS_DIR)/eco_changes.txt]
if {[dict get $changes moved] > 0 || [dict get $changes resized] > 0} {
  error "eco: start cells moved or resized, see eco_changes.txt"
}

# DETAILED ROUTE
# Wires of every net whose pins changed or moved are taken out, and the
# router rebuilds them around the rest.
set rerouted [touched_nets $start_cells $start_pins]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $rerouted] nets rerouted"
set listing [open $::env(RESULTS_DIR)/eco_rerouted.txt w]
foreach net $rerouted {
  puts $listing [$net getName]
}
close $listing
route_with_retries $::env(RESULTS_DIR)/eco_route_drc.rpt

# ANTENNAS
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# RESULTS
set drc [route_violations $::env(RESULTS_DIR)/eco_route_drc.rpt]
puts "eco: $drc routing violations"
save_stage 6_final
write_verilog $::env(RESULTS_DIR)/6_final.v
extracted_timing $::env(RESULTS_DIR)/6_final.spef
report_corners after
report_stage 6_final
if {$drc > 0 || $antennas > 0} {
  error "eco: the routed result has $drc routing and $antennas antenna violations"
}
