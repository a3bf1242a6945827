# Bad case of the slice port budgets in flat timing (make flat_timing_bad): each budget lies beyond what the top
# gives, so that every one of the four fails at every slice. Only the clock, its uncertainty and the budgets are
# read from this file.
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 200 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 10 [all_outputs]
set_output_delay {*}$outside -min 500 [all_outputs]
