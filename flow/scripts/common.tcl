source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/settings.tcl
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
