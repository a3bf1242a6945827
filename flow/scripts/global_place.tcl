source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_6_scan_swap
load_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
# Timing-driven and routability-driven placement, so that the scan chains
# can be stitched on the cells' final neighbourhoods.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_global_place
