source $::env(SCRIPTS_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
load_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

# DESIGN SUMMARY FOR THE PLAN
proc json_text {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set block [ord::get_db_block]
set cell_area 0.0
set scan_cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": %s, "width": %.4f, "height": %.4f}} \
      [json_text [$inst getName]] [json_text [$master getName]] $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    # flops counted as the scan flops they become
    if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
      set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set width [ord::dbu_to_microns [$twin getWidth]]
    }
    set scan_cell_area [expr {$scan_cell_area + $width * $height}]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [format {{"name": %s, "direction": %s}} [json_text [$bterm getName]] [json_text [$bterm getIoType]]]
}
set summary [open $::env(RESULTS_DIR)/design.json w]
puts $summary [format {{"level": "%s", "cell_area": %.4f, "scan_cell_area": %.4f, "macros": [%s], "ports": [%s]}} \
  $::env(DESIGN_NAME) $cell_area $scan_cell_area [join $macros ", "] [join $ports ", "]]
close $summary

exec $::env(PYTHON) $::env(FLOW_DIR)/floorplan.py $::env(RESULTS_DIR)/design.json \
  $::env(RESULTS_DIR)/plan.tcl $::env(RESULTS_DIR)/plan.json >@ stdout 2>@ stderr
source $::env(RESULTS_DIR)/plan.tcl

# OUTLINE AND ROWS
initialize_floorplan -die_area $plan_die -core_area $plan_core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# RESERVED M6 BANDS
# Routing obstructions keep this level's own wires and straps out of the
# bands, which belong to the channel controllers' buses.
set m6 [[ord::get_db_tech] findLayer M6]
foreach box $plan_keepouts {
  lassign $box x1 y1 x2 y2
  odb::dbObstruction_create $block $m6 [microns $x1] [microns $y1] [microns $x2] [microns $y2]
}

save_stage 2_1_floorplan
