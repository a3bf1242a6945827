source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The way RAMs have a typical view only, so their delays and setup checks take 10% in place
# of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# SPINE PORTS
# Every slice port is registered at both ends. The longest wire at the top, from P0 to a south slice, is
# about 200 um, which with the top register's clock-to-output and two buffers takes about 230 ps at SS. The
# top gets the larger share and the slice keeps its port registers at the pins. Flat timing of release 1.2.1's
# record build had the top deliver ctl_parity_inject 609.6 ps after u_slice2's mean (its control register is
# clocked 64 ps after that mean and drives a 200 um chain of buffers) and need link_valid 577.9 ps before the
# next edge at u_slice0 (the link receiver's enables), against 550 ps. The top's layout does not see the
# budgets, so the slice takes 680 ps outside each way, 660 ps (600 ps at 0.909 ns scaled to 1.0 ns) with 20 ps
# more, and keeps 290 ps inside, where its port paths used up to 136 ps (inputs) and 241 ps (outputs) at SS.
# The least input is the fast corner's clock-to-output and one buffer (56 ps) less the derate. The top may clock
# a capturing register later than the slice's mean, and flat timing of release 1.2.1's first build had it need
# sts_lost held 7.6 ps after that mean at FF, within 0.4 ps of what a least output of zero promises. A slice
# output changes no earlier than its register's clock-to-output (over 50 ps at FF), so the least output is
# -20 ps.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views of the slice are written without the clock's driver, which would add to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
# An output drives 90 um of wire (17 fF) and the first repeater.
set_load 20 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 680 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 50 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 680 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]

# SCAN PORTS
# In func and bist the chip's test pins reach the slice through the top's channel. Flat timing of release 1.2 at
# SS has scan_in change up to 707 ps after the slice's mean (the top's 500 ps budget, its buffers and wire) and
# needs scan_out 666 ps before the next edge, so scan_in keeps 750 ps outside and scan_out 700 ps. The top drives
# scan_in straight from its test pins, which the chip may change at the top's mean clock arrival. The top's input
# buffer and wire add at least 25 ps and a slice's mean trails the top's by up to 26 ps at FF, so a scan_in pin
# may change just before the slice's mean. Its least input is -10 ps, in every mode.
set_input_delay {*}$outside -max 750 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
