include = "signoff/hpt_slice.limits.toml"
design = "designs/hpt_slice.json"

[files]
synth = "build/synth/hpt_slice/hpt_slice.v"
def = "build/flow/hpt_slice/6_final.def"
gds = "build/flow/hpt_slice/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hpt_slice.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hpt_slice.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpt_slice.shift.sdc"]

# PORT BUDGETS
# The plan's section Slice port budgets, derived in the slice constraints.
[[timing.port]]
name = "*"
input_ns = [0.05, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The testbench runs the whole design, so the spine's staging RAM needs its model here too.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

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
