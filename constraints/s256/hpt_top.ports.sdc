source /opt/signoff/sdc.tcl

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The staging RAMs have a typical view only, so their delays and setup checks take 10% in place
# of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
# Pins drive or see about 100 um of wire at the die edge (19 fF) and one gate.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 20 [all_outputs]

# SNOOP PORTS
set core [at_mean_arrival clk]
set snoop [get_ports {snoop*_valid snoop*_addr*}]
set_input_delay {*}$core -max 450 $snoop
set_input_delay {*}$core -min 0 $snoop

# AXI4 WRITE PORT
set axi_in [get_ports {axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_out [get_ports {axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$core -max 500 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 500 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# TEST AND BIST PINS
# These share the south edge with the AXI port and take its half-cycle budget.
set test_in [get_ports {bist_mode scan_in*}]
set test_out [get_ports {bist_done bist_fail scan_out*}]
set_input_delay {*}$core -max 500 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0 $test_out

# REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
