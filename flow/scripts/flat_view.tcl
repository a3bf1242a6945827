foreach name {VIEW_LEFS VIEW_LIBS VIEW_SLICE_NETLIST VIEW_NETLIST VIEW_SPEF VIEW_SLICE_SPEF VIEW_SLICES VIEW_CORNER VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW error: $name is not set"
    exit 1
  }
}

# ONE CORNER, FLAT
# The top's view is written from its netlist with the slices' netlists and
# extraction in place of their views, so that a path through a slice pin is
# timed as flat timing times it. Only this corner's libraries are loaded.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_SLICE_NETLIST)
read_verilog $::env(VIEW_NETLIST)
link_design -hier $::env(DESIGN_NAME)

# The clock ports' driving cell stays out of the model, because the model
# would count it into every arc, so the top's set_driving_cell lines are
# narrowed to the data inputs as the SDC is read.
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
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The way RAMs inside the slices have a typical view only, and take the 10%
# that the slice's constraints give them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# Sign-off's extraction of each level, read once the constraints have set the
# loads.
read_spef $::env(VIEW_SPEF)
foreach copy $::env(VIEW_SLICES) {
  read_spef -path $copy $::env(VIEW_SLICE_SPEF)
}
if {[info exists ::env(VIEW_TIMER_SETTINGS)] && $::env(VIEW_TIMER_SETTINGS) ne ""} {
  source $::env(VIEW_TIMER_SETTINGS)
}
report_clock_latency -include_internal_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
