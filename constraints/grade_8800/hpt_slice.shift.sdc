# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hpt_slice.ports.sdc]

# SCAN PORTS
# The chains' pins get 4 ns outside each way in shift, with the tester's 10 ns period.
set_input_delay {*}[at_mean_arrival clk] -max 4000 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max 4000 [get_ports scan_out*]
