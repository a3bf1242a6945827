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
# Every slice port is registered at both ends. At 909 ps, 879 ps are left after uncertainty. Measured on the
# grade's first routed top, the spine's longest path to a slice input (link_valid, through the receive
# buffer's fan-out) takes 584 ps, and no slice port needs more than 212 ps inside. The top therefore keeps
# 600 ps outside each way and the slice 279 ps inside. The top's register that launches into a slice is an
# RVT scan flop, 51.65 ps from its clock to the slice pin at FF with the derate, and the top clocks it up to
# 31.5 ps before the slice's mean, so the least input is 20 ps. The least output is -20 ps, as at 1.0 GHz: a
# slice output changes no earlier than its register's clock-to-output (over 45 ps at FF), and the top may clock
# a capturing register later than the slice's mean.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views of the slice are written without the clock's driver, which would add to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
# An output drives 90 um of wire (17 fF) and the first repeater.
set_load 20 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 20 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]

# SCAN PORTS
# The chip's test pins reach the slice through the top's channel, so in func and bist a slice's scan pins get
# the top's 400 ps budget and up to 221 ps of top wire, 650 ps outside in all. The top drives scan_in straight
# from its pin, which may change at the top's mean clock arrival. Its buffer and wire add at least 24.8 ps and
# a slice's mean trails the top's by up to 25.7 ps, so the pin may change about 1 ps before the slice's mean.
# The least input is -10 ps in every mode, which allows a trail of up to 34.8 ps.
set_input_delay {*}$outside -max 650 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
