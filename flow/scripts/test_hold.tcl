source $::env(SCRIPTS_DIR)/common.tcl
load_stage 4_1_cts

# HOLD IN THE TEST MODES
# A mode's constraints can't be taken back within a session, so the test
# mode's SDC is read in this stage's own session in place of the flow's, and
# hold is repaired at both corners with the same margin. Without a test SDC
# the stage passes the tree through unchanged.
if {[info exists ::env(TEST_HOLD_SDC)] && $::env(TEST_HOLD_SDC) ne ""} {
  set ::env(SDC_FILE) $::env(TEST_HOLD_SDC)
  set ::clock_tree_built 1
  load_corners
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -min
}

save_stage 4_2_test_hold
