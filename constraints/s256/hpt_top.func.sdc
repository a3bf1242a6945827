# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds scan and BIST off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode keeps the BIST collars off the RAM pins.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] hpt_top.ports.sdc]
source [file join [file dirname [info script]] hpt_top.crossings.sdc]
