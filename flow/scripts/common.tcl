source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
# A speed grade's own settings follow the level's.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
set_thread_count $::env(NUM_CORES)

proc load_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
}

proc load_timing {} {
  load_libraries
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slow and fast corners together, for the stages from the clock tree on. The
# SDC is read after the tree flag is set, so port budgets follow the tree.
proc load_corners {} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_stage {name} {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(RESULTS_DIR)/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(RESULTS_DIR)/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/${name}_drv.rpt
  report_design_area
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}
