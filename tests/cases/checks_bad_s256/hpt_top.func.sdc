# CLOCKS
# The period is cut to 600 ps, which the routed design cannot meet, so flat timing must fail in func at SS.
create_clock -name clk -period 600 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports bist_mode]

source constraints/s256/hpt_top.ports.sdc
source constraints/s256/hpt_top.crossings.sdc
