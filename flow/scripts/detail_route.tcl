source $::env(SCRIPTS_DIR)/common.tcl
load_stage 5_2_fill
set ::clock_tree_built 1
load_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/5_3_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ANTENNAS
check_antennas -report_file $::env(RESULTS_DIR)/5_3_antenna.rpt

save_stage 5_3_detail_route
