# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# BIST runs with the shift enable low.
set_case_analysis 0 [get_ports scan_en]
# BIST runs with the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]
# BIST mode puts the collars on the RAM pins.
set_case_analysis 1 [get_ports bist_mode]

source [file join [file dirname [info script]] hpt_top.ports.sdc]
source [file join [file dirname [info script]] hpt_top.crossings.sdc]
