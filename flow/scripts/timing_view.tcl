source $::env(SCRIPTS_DIR)/common.tcl
load_stage $::env(VIEW_STAGE)

# ONE CORNER
# Only this corner's libraries are loaded, so its clock-to-output and checks
# come from its own tables.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# The clock ports' driving cell stays out of the model, because the model
# would count it into every arc. The slice's SDC leaves it out under
# ::timing_view. Where a level's SDC drives every input, its set_driving_cell
# lines are narrowed to the data inputs as the SDC is read.
set ::timing_view 1
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {
  set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $data_inputs} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
  }
}
set routed [expr {$::env(VIEW_STAGE) ne "3_3_detail_place"}]
if {$routed} {
  set ::clock_tree_built 1
}

# The routed view serves every mode of the top. The BIST mode pin is driven
# by a register there, so its paths into the collars are timed in every mode
# and stay in the view.
if {$routed} {
  rename set_case_analysis set_case_analysis_sdc
  proc set_case_analysis {value objects} {
    set ports [lsearch -all -inline -not -exact [lmap port $objects { get_full_name $port }] bist_mode]
    if {[llength $ports]} {
      set_case_analysis_sdc $value [get_ports $ports]
    }
  }
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed views follow sign-off's timer where the router's own differs
# (see tools/).
if {$routed && [info exists ::env(VIEW_TIMER_SETTINGS)] && $::env(VIEW_TIMER_SETTINGS) ne ""} {
  source $::env(VIEW_TIMER_SETTINGS)
}

# Ideal clocks and estimated wires on the placed slice; the built tree and
# sign-off's extraction on the routed one. The timer sees no wires from
# extract_parasitics alone, so the extraction is read from its SPEF.
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
report_clock_latency -include_internal_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
