source $::env(SCRIPTS_DIR)/common.tcl
load_stage 3_2_scan_stitch
load_timing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ELECTRICAL REPAIR
# This also builds the scan enable's buffer tree, which has a load on every
# scan flop.
estimate_parasitics -placement
if {!$::env(DONT_BUFFER_PORTS)} {
  buffer_ports
}
repair_design
if {!$::env(DONT_BUFFER_PORTS)} {
  # buffer_ports passes over inputs under case analysis, so every input other
  # than a clock that still meets logic after the electrical repair gets a
  # buffer here.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports
        || $net eq "NULL"} {
      continue
    }
    set logic 0
    foreach load [$net getITerms] {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        incr logic
      }
    }
    if {$logic == 0} {
      continue
    }
    # Repair would take the lone buffer out again, so it is kept.
    set buffer [insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${name}_port \
      -net_name ${name}_port]
    set_dont_touch $buffer
    puts "port buffer: [get_full_name $buffer] on $name"
  }
}

# Later repairs would take port buffers out or hang logic on the ports, so
# every buffer that a port meets is kept.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
}

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $::env(RESULTS_DIR)/3_3_detail_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/3_3_detail_place_drv.rpt
report_design_area

# LEGALITY OF MACROS AND SUPPLIES
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] is unplaced or outside the die"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_3_detail_place
write_verilog $::env(RESULTS_DIR)/3_3_detail_place.v
