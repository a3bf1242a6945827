include = "signoff/hpt_top.limits.toml"
design = "designs/hpt_top.json"

[files]
synth = "build/synth/hpt_top/hpt_top.v"
def = "build/flow/hpt_top/6_final.def"
gds = "build/flow/hpt_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hpt_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hpt_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_top.shift.sdc"]

# PORTS
# The locked budgets hold in func and bist. Test and BIST pins take the AXI port's half cycle, and in shift
# every port keeps its functional budget.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_mode"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "snoop*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "bist_start"
modes = ["shift"]
input_ns = [0.0, 0.5]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The slice is hardened once and placed four times, with the views of its routed layout.
[[macro]]
name = "hpt_slice"
lef = "build/flow/hpt_slice/views/hpt_slice.lef"
gds = "build/flow/hpt_slice/6_final.gds"
lib = { slow = "build/flow/hpt_slice/views/hpt_slice_ss.lib", typical = "build/flow/hpt_slice/views/hpt_slice_tt.lib", fast = "build/flow/hpt_slice/views/hpt_slice_ff.lib" }

# POWER
# Bump feed points on M9, as the top's layout flow prints them (make top_power_sources).
[power]
sources.VDD = [["M9", 19.940, 18.000], ["M9", 52.340, 18.000], ["M9", 95.540, 18.000], ["M9", 84.740, 18.000], ["M9", 127.940, 18.000], ["M9", 160.340, 18.000], ["M9", 19.940, 54.000], ["M9", 52.340, 54.000], ["M9", 95.540, 54.000], ["M9", 84.740, 54.000], ["M9", 127.940, 54.000], ["M9", 160.340, 54.000], ["M9", 19.940, 90.000], ["M9", 52.340, 90.000], ["M9", 95.540, 90.000], ["M9", 84.740, 90.000], ["M9", 127.940, 90.000], ["M9", 160.340, 90.000], ["M9", 19.940, 126.000], ["M9", 52.340, 126.000], ["M9", 95.540, 126.000], ["M9", 84.740, 126.000], ["M9", 127.940, 126.000], ["M9", 160.340, 126.000], ["M9", 19.940, 162.000], ["M9", 52.340, 162.000], ["M9", 95.540, 162.000], ["M9", 84.740, 162.000], ["M9", 127.940, 162.000], ["M9", 160.340, 162.000]]
sources.VSS = [["M9", 38.340, 36.000], ["M9", 70.740, 36.000], ["M9", 113.940, 36.000], ["M9", 103.140, 36.000], ["M9", 146.340, 36.000], ["M9", 178.740, 36.000], ["M9", 38.340, 72.000], ["M9", 70.740, 72.000], ["M9", 113.940, 72.000], ["M9", 103.140, 72.000], ["M9", 146.340, 72.000], ["M9", 178.740, 72.000], ["M9", 38.340, 108.000], ["M9", 70.740, 108.000], ["M9", 113.940, 108.000], ["M9", 103.140, 108.000], ["M9", 146.340, 108.000], ["M9", 178.740, 108.000], ["M9", 38.340, 144.000], ["M9", 70.740, 144.000], ["M9", 113.940, 144.000], ["M9", 103.140, 144.000], ["M9", 146.340, 144.000], ["M9", 178.740, 144.000]]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func", "bist"]
reason = "the ring reset is asserted asynchronously and released through its two-flop synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist_ctrl.u_start_sync.first_stage"]
reason = "an outside pin, whose rising edge the BIST controller takes after two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_xfer.request", "u_regs.u_config_xfer.acknowledge", "u_regs.u_status_xfer.request", "u_regs.u_status_xfer.acknowledge", "u_regs.core_down", "u_regs.ring_down", "u_regs.u_core_down_sync.second_stage", "u_regs.u_ring_down_sync.second_stage"]
reason = "four-phase request and acknowledge of the two register ring bundles, and each side's reset state with its echo, all levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_xfer.held_data", "u_regs.u_status_xfer.held_data"]
reason = "each bundle is held from its request until the acknowledge returns, and the far side loads it only on its synchronized request"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the twenty chains after global placement"

# UNREAD INPUTS AND CONSTANT OUTPUTS
[[allow]]
what = "unread_input"
names = ["snoop0_addr[0]", "snoop0_addr[1]", "snoop1_addr[0]", "snoop1_addr[1]", "snoop2_addr[0]", "snoop2_addr[1]", "snoop3_addr[0]", "snoop3_addr[1]"]
reason = "the line within a dirty segment (address bits 1 and 0) is not recorded"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "the writer issues only two-beat INCR bursts of 32-byte beats under one ID at 64-byte aligned addresses, with every byte written"
