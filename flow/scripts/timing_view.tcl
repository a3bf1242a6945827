source $::env(SCRIPTS_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

# ONE CORNER
# Only this corner's libraries are loaded, so its clock-to-output and checks
# come from its own tables.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The clock port's driving cell stays out of the SDC here, because the model
# would count it into every arc.
set ::timing_view 1
set routed [expr {$::env(VIEW_STAGE) ne "3_3_detail_place"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Ideal clocks and estimated wires on the placed slice; the built tree and
# extracted wires on the routed one.
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
