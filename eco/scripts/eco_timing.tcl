source $::env(SCRIPTS_DIR)/common.tcl
source $::env(ECO_SCRIPTS)/eco_procs.tcl
read_db $::env(ECO_TIMING_DB)

# One mode, both corners, on extracted wires, as the final stage times the
# functional mode.
set mode $::env(ECO_TIMING_MODE)
set ::env(SDC_FILE) [file dirname $::env(SDC_FILE)]/$::env(DESIGN_NAME).$mode.sdc
set ::clock_tree_built 1
load_corners
set_propagated_clock [all_clocks]
file mkdir $::env(RESULTS_DIR)
extracted_timing $::env(RESULTS_DIR)/eco_timing_$mode.spef
file delete $::env(RESULTS_DIR)/eco_timing_$mode.spef
report_corners "$mode [file rootname [file tail $::env(ECO_TIMING_DB)]]"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(RESULTS_DIR)/eco_timing_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $::env(RESULTS_DIR)/eco_timing_${mode}_hold.rpt
