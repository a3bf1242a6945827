# CLOCKS
# The period is cut to 500 ps, which the routed grade cannot meet, so flat timing must fail in func at SS.
create_clock -name clk -period 500 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
# Hold takes 150 ps in place of 8, far more than the routed grade's hold slack at FF into each slice.
set_clock_uncertainty -hold 150 [all_clocks]

# MODE
# Functional mode holds scan and BIST off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode keeps the BIST collars off the RAM pins.
set_case_analysis 0 [get_ports bist_mode]

source constraints/grade_8800/hpt_top.ports.sdc
source constraints/grade_8800/hpt_top.crossings.sdc
# No path is left from clk to ring_clk, so that crossing must fail as one without a path.
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
