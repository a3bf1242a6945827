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
# Every slice port is registered at both ends. At 909 ps, 879 ps are left after uncertainty. The longest top
# wire, from P0 to a south slice, takes about 230 ps at SS with the top register's clock-to-output and two
# buffers, and a port needs 60 to 150 ps inside the slice. The top keeps 500 ps outside each way and the
# slice 379 ps inside, so the slice's port registers stay at its pins. The least input is the fast corner's
# clock-to-output of an SLVT top register and one SLVT buffer (44 ps) less the derate, so SLVT launch cells
# at the top stay covered. The least output takes no wire, as the top register's hold (3 ps at FF) is below
# any buffer's delay.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# The timing views of the slice are written without the clock's driver, which would add to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
# An output drives 90 um of wire (17 fF) and the first repeater.
set_load 20 [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 40 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
