# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the shift enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the BIST collars off the way RAM pins.
set_case_analysis 0 [get_ports bist_mode]

source [file join [file dirname [info script]] hpt_slice.ports.sdc]
