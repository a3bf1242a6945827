# CLOCKS
# The tester drives both clocks in phase while shifting, so they are timed together, across the lockup
# latch of chain 19 too.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan shift holds the shift enable high.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] hpt_top.ports.sdc]

# RESETS AND BIST START
# The bypass in test mode takes each reset straight to its registers, so it is timed as an input of its clock,
# as is bist_start, which the tester holds while shifting.
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports bist_start]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports bist_start]
set_input_delay {*}[at_mean_arrival ring_clk] -max 500 [get_ports ring_rst_n]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports ring_rst_n]

# RING TO CORE CAPTURE IN SHIFT
# While scan_en is high every flop takes its scan input, so the functional paths from ring_clk registers into
# the clk side's bundle registers, command counts, command pulses and synchronizer first stages are never
# captured. Their D pins keep setup but no hold check here, which saves about a thousand hold buffers. Scan
# inputs, the lockup latch of chain 19 and the reset bypass stay timed.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_regs.cfg_*/D u_regs.count_*/D u_regs.cmd_*/D \
  u_regs.u_config_xfer.u_req_sync.first_stage*/D u_regs.u_status_xfer.u_ack_sync.first_stage*/D \
  u_regs.u_core_echo_sync.first_stage*/D u_regs.u_ring_down_sync.first_stage*/D}]
