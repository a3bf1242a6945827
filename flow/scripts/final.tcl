source $::env(SCRIPTS_DIR)/common.tcl
load_stage $::env(PREVIOUS_STAGE)
set ::clock_tree_built 1
load_corners
set_propagated_clock [all_clocks]

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_verilog $::env(RESULTS_DIR)/6_final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_clock_skew
report_stage 6_final
