# Bad case of the grade's slice port budgets in flat timing (make GRADE=8800 flat_timing_bad): the least input
# delay is raised from the grade's 20 ps to 120 ps, above what the top gives any slice input at FF, and the other
# three budgets lie beyond what the top gives, so that every one of the four fails at every slice. Only the
# clock, its uncertainty and the budgets are read from this file.
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 120 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10 [all_outputs]
set_output_delay {*}$outside -min 500 [all_outputs]
