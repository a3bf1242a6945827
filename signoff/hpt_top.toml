include = "signoff/hpt_top.limits.toml"
design = "designs/hpt_top.json"

[files]
synth = "build/synth/hpt_top/hpt_top.v"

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

# The slice is hardened once and placed four times. Its LEF, GDS and timing views join here once the flow
# writes them for every corner.
[[macro]]
name = "hpt_slice"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the twenty chains after global placement"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "the writer issues only two-beat INCR bursts of 32-byte beats under one ID, with every byte written"
