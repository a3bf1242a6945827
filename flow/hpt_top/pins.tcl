source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_1_floorplan
source $::env(RESULTS_DIR)/plan.tcl

# PORTS OVER THE SPINE
# Snoop buses enter on the north edge above the spine, everything else on
# the south edge below it.
lassign $plan_spine spine_west spine_east
set die_top [lindex $plan_die 3]
set_io_pin_constraint -pin_names $plan_north_pins -region "top:$spine_west-$spine_east"
set_io_pin_constraint -pin_names $plan_south_pins -region "bottom:$spine_west-$spine_east"
place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS)

save_stage 2_2_pins
