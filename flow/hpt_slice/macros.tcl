source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_2_pins
source $::env(RESULTS_DIR)/plan.tcl

# WAY RAM COLUMNS
# The west column is mirrored so that both columns face their pins into the
# channel that holds the update pipeline.
set placed 0
foreach macro $plan_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  incr placed
}
set ram_count [llength [get_cells -filter "ref_name == $::env(WAY_RAM_MASTER)" *]]
if {$placed != $ram_count} {
  error "placed $placed macros, the netlist has $ram_count way RAMs"
}

save_stage 2_3_macros
