# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hpt_slice.ports.sdc]

# PORTS IN SHIFT
# Every port gets 4 ns outside each way in shift, with the tester's 10 ns period. The top passes rst_n around its
# synchronizer in shift and drives it to the slices up to 1.2 ns after their mean, beyond the functional budget.
set_input_delay {*}[at_mean_arrival clk] -max 4000 [all_inputs -no_clocks]
set_output_delay {*}[at_mean_arrival clk] -max 4000 [all_outputs]
