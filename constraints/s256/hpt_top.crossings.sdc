# CLOCK CROSSINGS
# Every crossing between clk and ring_clk is a request and acknowledge handshake, and its bundle is held
# until the acknowledge returns. One clk period bounds data and request alike, well inside the two-flop
# synchronizer's latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, in the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizers take an arrival at any time, so hold is not checked across the boundary.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# As above, in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS PINS
# Each reset is asserted asynchronously and released through a two-flop synchronizer of its own clock, and
# bist_start passes a two-flop synchronizer on clk. Each pin is bounded by one period of that clock and has
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n bist_start}]
# As above, on ring_clk.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# As above, for all three pins.
set_false_path -hold -from [get_ports {rst_n ring_rst_n bist_start}]
