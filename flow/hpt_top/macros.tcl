source $::env(SCRIPTS_DIR)/common.tcl
load_stage 2_2_pins
source $::env(RESULTS_DIR)/plan.tcl

# SLICES AND STAGING RAMS
# West slices as built, east slices mirrored, so all four face their pins
# to the spine; the staging RAMs stand in the spine with pins to the west.
set block [ord::get_db_block]
foreach macro $plan_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach master [list $::env(SLICE_MASTER) $::env(STAGING_MASTER)] {
  foreach inst [get_cells -filter "ref_name == $master" *] {
    if {![[$block findInst [get_full_name $inst]] isPlaced]} {
      error "[get_full_name $inst] is not placed"
    }
  }
}

save_stage 2_3_macros
