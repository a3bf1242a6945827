source $::env(SCRIPTS_DIR)/common.tcl
load_stage 5_1_global_route

# ROW FILL
# Filler and decap cells go in before detailed routing, so the router sees
# their metal and no decap lands against a finished wire.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage 5_2_fill
