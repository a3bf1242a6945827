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

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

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
