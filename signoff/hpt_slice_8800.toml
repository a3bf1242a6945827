include = "signoff/hpt_slice_8800.limits.toml"
design = "designs/hpt_slice_8800.json"

[files]
synth = "build/grade_8800/synth/hpt_slice/hpt_slice.v"
def = "build/grade_8800/flow/hpt_slice/6_final.def"
gds = "build/grade_8800/flow/hpt_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_8800/hpt_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_8800/hpt_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_8800/hpt_slice.shift.sdc"]

# PORT BUDGETS
# The plan's section Slice port budgets at 909 ps, derived in the grade's slice constraints.
[[timing.port]]
name = "*"
input_ns = [0.02, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

# The scan pins cross the top's channel to the chip's test pins.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [-0.01, 0.65]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.01, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

# The testbench runs the whole design, so the spine's staging RAM needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/rtl/models/fakeram7_64x256.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["snoop_addr[0]", "snoop_addr[1]"]
reason = "the line within a dirty segment (address bits 1 and 0) is not recorded"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the four chains after global placement"

# FROZEN OUTLINE
# The grade drops into the 1.0 GHz floorplan, so its ports, pin shapes and order, die and core are those of the
# 1.0 GHz slice's routed layout of the same build.
[frozen]
start = "build/flow/hpt_slice/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is implemented again from synthesis in the outline and pins of the 1.0 GHz slice"
