include = "signoff/hpt_top_8800.limits.toml"
design = "designs/hpt_top_8800.json"

[files]
synth = "build/grade_8800/synth/hpt_top/hpt_top.v"
def = "build/grade_8800/flow/hpt_top/6_final.def"
gds = "build/grade_8800/flow/hpt_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_8800/hpt_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/grade_8800/hpt_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_8800/hpt_top.shift.sdc"]

# PORTS
# The locked budgets hold in func and bist. Test and BIST pins get 400 ps outside at 909 ps (the grade's top
# constraints give the reason), and in shift every port keeps its functional budget.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_mode"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_fail"
output_ns = [0.0, 0.4]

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
model = ["build/eco/src/rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/models/fakeregfile_128x64.sv"]

# The slice is hardened once and placed four times, with the views of its routed layout.
[[macro]]
name = "hpt_slice"
lef = "build/grade_8800/flow/hpt_slice/views/hpt_slice.lef"
gds = "build/grade_8800/flow/hpt_slice/6_final.gds"
lib = { slow = "build/grade_8800/flow/hpt_slice/views/hpt_slice_ss.lib", typical = "build/grade_8800/flow/hpt_slice/views/hpt_slice_tt.lib", fast = "build/grade_8800/flow/hpt_slice/views/hpt_slice_ff.lib" }

# POWER
# Bump feed points on M9, as the top's layout flow prints them (make top_power_sources).
[power]
sources.VDD = [["M9", 16.640, 3.610], ["M9", 16.640, 5.388], ["M9", 16.640, 7.166], ["M9", 16.640, 8.943], ["M9", 16.640, 10.721], ["M9", 16.640, 12.499], ["M9", 16.640, 14.277], ["M9", 16.640, 16.054], ["M9", 16.640, 17.832], ["M9", 16.640, 19.610], ["M9", 11.240, 3.610], ["M9", 11.240, 5.388], ["M9", 11.240, 7.166], ["M9", 11.240, 8.943], ["M9", 11.240, 10.721], ["M9", 11.240, 12.499], ["M9", 11.240, 14.277], ["M9", 11.240, 16.054], ["M9", 11.240, 17.832], ["M9", 11.240, 19.610], ["M9", 5.840, 3.610], ["M9", 5.840, 5.388], ["M9", 5.840, 7.166], ["M9", 5.840, 8.943], ["M9", 5.840, 10.721], ["M9", 5.840, 12.499], ["M9", 5.840, 14.277], ["M9", 5.840, 16.054], ["M9", 5.840, 17.832], ["M9", 5.840, 19.610], ["M9", 49.040, 3.610], ["M9", 49.040, 5.388], ["M9", 49.040, 7.166], ["M9", 49.040, 8.943], ["M9", 49.040, 10.721], ["M9", 49.040, 12.499], ["M9", 49.040, 14.277], ["M9", 49.040, 16.054], ["M9", 49.040, 17.832], ["M9", 49.040, 19.610], ["M9", 43.640, 3.610], ["M9", 43.640, 5.388], ["M9", 43.640, 7.166], ["M9", 43.640, 8.943], ["M9", 43.640, 10.721], ["M9", 43.640, 12.499], ["M9", 43.640, 14.277], ["M9", 43.640, 16.054], ["M9", 43.640, 17.832], ["M9", 43.640, 19.610], ["M9", 38.240, 3.610], ["M9", 38.240, 5.388], ["M9", 38.240, 7.166], ["M9", 38.240, 8.943], ["M9", 38.240, 10.721], ["M9", 38.240, 12.499], ["M9", 38.240, 14.277], ["M9", 38.240, 16.054], ["M9", 38.240, 17.832], ["M9", 38.240, 19.610], ["M9", 86.840, 3.610], ["M9", 86.840, 5.388], ["M9", 86.840, 7.166], ["M9", 86.840, 8.943], ["M9", 86.840, 10.721], ["M9", 86.840, 12.499], ["M9", 86.840, 14.277], ["M9", 86.840, 16.054], ["M9", 86.840, 17.832], ["M9", 86.840, 19.610], ["M9", 81.440, 3.610], ["M9", 81.440, 5.388], ["M9", 81.440, 7.166], ["M9", 81.440, 8.943], ["M9", 81.440, 10.721], ["M9", 81.440, 12.499], ["M9", 81.440, 14.277], ["M9", 81.440, 16.054], ["M9", 81.440, 17.832], ["M9", 81.440, 19.610], ["M9", 76.040, 3.610], ["M9", 76.040, 5.388], ["M9", 76.040, 7.166], ["M9", 76.040, 8.943], ["M9", 76.040, 10.721], ["M9", 76.040, 12.499], ["M9", 76.040, 14.277], ["M9", 76.040, 16.054], ["M9", 76.040, 17.832], ["M9", 76.040, 19.610], ["M9", 124.640, 3.610], ["M9", 124.640, 5.388], ["M9", 124.640, 7.166], ["M9", 124.640, 8.943], ["M9", 124.640, 10.721], ["M9", 124.640, 12.499], ["M9", 124.640, 14.277], ["M9", 124.640, 16.054], ["M9", 124.640, 17.832], ["M9", 124.640, 19.610], ["M9", 119.240, 3.610], ["M9", 119.240, 5.388], ["M9", 119.240, 7.166], ["M9", 119.240, 8.943], ["M9", 119.240, 10.721], ["M9", 119.240, 12.499], ["M9", 119.240, 14.277], ["M9", 119.240, 16.054], ["M9", 119.240, 17.832], ["M9", 119.240, 19.610], ["M9", 113.840, 3.610], ["M9", 113.840, 5.388], ["M9", 113.840, 7.166], ["M9", 113.840, 8.943], ["M9", 113.840, 10.721], ["M9", 113.840, 12.499], ["M9", 113.840, 14.277], ["M9", 113.840, 16.054], ["M9", 113.840, 17.832], ["M9", 113.840, 19.610], ["M9", 157.040, 3.610], ["M9", 157.040, 5.388], ["M9", 157.040, 7.166], ["M9", 157.040, 8.943], ["M9", 157.040, 10.721], ["M9", 157.040, 12.499], ["M9", 157.040, 14.277], ["M9", 157.040, 16.054], ["M9", 157.040, 17.832], ["M9", 157.040, 19.610], ["M9", 151.640, 3.610], ["M9", 151.640, 5.388], ["M9", 151.640, 7.166], ["M9", 151.640, 8.943], ["M9", 151.640, 10.721], ["M9", 151.640, 12.499], ["M9", 151.640, 14.277], ["M9", 151.640, 16.054], ["M9", 151.640, 17.832], ["M9", 151.640, 19.610], ["M9", 146.240, 3.610], ["M9", 146.240, 5.388], ["M9", 146.240, 7.166], ["M9", 146.240, 8.943], ["M9", 146.240, 10.721], ["M9", 146.240, 12.499], ["M9", 146.240, 14.277], ["M9", 146.240, 16.054], ["M9", 146.240, 17.832], ["M9", 146.240, 19.610], ["M9", 194.840, 3.610], ["M9", 194.840, 5.388], ["M9", 194.840, 7.166], ["M9", 194.840, 8.943], ["M9", 194.840, 10.721], ["M9", 194.840, 12.499], ["M9", 194.840, 14.277], ["M9", 194.840, 16.054], ["M9", 194.840, 17.832], ["M9", 194.840, 19.610], ["M9", 189.440, 3.610], ["M9", 189.440, 5.388], ["M9", 189.440, 7.166], ["M9", 189.440, 8.943], ["M9", 189.440, 10.721], ["M9", 189.440, 12.499], ["M9", 189.440, 14.277], ["M9", 189.440, 16.054], ["M9", 189.440, 17.832], ["M9", 189.440, 19.610], ["M9", 184.040, 3.610], ["M9", 184.040, 5.388], ["M9", 184.040, 7.166], ["M9", 184.040, 8.943], ["M9", 184.040, 10.721], ["M9", 184.040, 12.499], ["M9", 184.040, 14.277], ["M9", 184.040, 16.054], ["M9", 184.040, 17.832], ["M9", 184.040, 19.610], ["M9", 16.640, 39.610], ["M9", 16.640, 41.388], ["M9", 16.640, 43.166], ["M9", 16.640, 44.943], ["M9", 16.640, 46.721], ["M9", 16.640, 48.499], ["M9", 16.640, 50.277], ["M9", 16.640, 52.054], ["M9", 16.640, 53.832], ["M9", 16.640, 55.610], ["M9", 11.240, 39.610], ["M9", 11.240, 41.388], ["M9", 11.240, 43.166], ["M9", 11.240, 44.943], ["M9", 11.240, 46.721], ["M9", 11.240, 48.499], ["M9", 11.240, 50.277], ["M9", 11.240, 52.054], ["M9", 11.240, 53.832], ["M9", 11.240, 55.610], ["M9", 5.840, 39.610], ["M9", 5.840, 41.388], ["M9", 5.840, 43.166], ["M9", 5.840, 44.943], ["M9", 5.840, 46.721], ["M9", 5.840, 48.499], ["M9", 5.840, 50.277], ["M9", 5.840, 52.054], ["M9", 5.840, 53.832], ["M9", 5.840, 55.610], ["M9", 49.040, 39.610], ["M9", 49.040, 41.388], ["M9", 49.040, 43.166], ["M9", 49.040, 44.943], ["M9", 49.040, 46.721], ["M9", 49.040, 48.499], ["M9", 49.040, 50.277], ["M9", 49.040, 52.054], ["M9", 49.040, 53.832], ["M9", 49.040, 55.610], ["M9", 43.640, 39.610], ["M9", 43.640, 41.388], ["M9", 43.640, 43.166], ["M9", 43.640, 44.943], ["M9", 43.640, 46.721], ["M9", 43.640, 48.499], ["M9", 43.640, 50.277], ["M9", 43.640, 52.054], ["M9", 43.640, 53.832], ["M9", 43.640, 55.610], ["M9", 38.240, 39.610], ["M9", 38.240, 41.388], ["M9", 38.240, 43.166], ["M9", 38.240, 44.943], ["M9", 38.240, 46.721], ["M9", 38.240, 48.499], ["M9", 38.240, 50.277], ["M9", 38.240, 52.054], ["M9", 38.240, 53.832], ["M9", 38.240, 55.610], ["M9", 86.840, 39.610], ["M9", 86.840, 41.388], ["M9", 86.840, 43.166], ["M9", 86.840, 44.943], ["M9", 86.840, 46.721], ["M9", 86.840, 48.499], ["M9", 86.840, 50.277], ["M9", 86.840, 52.054], ["M9", 86.840, 53.832], ["M9", 86.840, 55.610], ["M9", 81.440, 39.610], ["M9", 81.440, 41.388], ["M9", 81.440, 43.166], ["M9", 81.440, 44.943], ["M9", 81.440, 46.721], ["M9", 81.440, 48.499], ["M9", 81.440, 50.277], ["M9", 81.440, 52.054], ["M9", 81.440, 53.832], ["M9", 81.440, 55.610], ["M9", 76.040, 39.610], ["M9", 76.040, 41.388], ["M9", 76.040, 43.166], ["M9", 76.040, 44.943], ["M9", 76.040, 46.721], ["M9", 76.040, 48.499], ["M9", 76.040, 50.277], ["M9", 76.040, 52.054], ["M9", 76.040, 53.832], ["M9", 76.040, 55.610], ["M9", 124.640, 39.610], ["M9", 124.640, 41.388], ["M9", 124.640, 43.166], ["M9", 124.640, 44.943], ["M9", 124.640, 46.721], ["M9", 124.640, 48.499], ["M9", 124.640, 50.277], ["M9", 124.640, 52.054], ["M9", 124.640, 53.832], ["M9", 124.640, 55.610], ["M9", 119.240, 39.610], ["M9", 119.240, 41.388], ["M9", 119.240, 43.166], ["M9", 119.240, 44.943], ["M9", 119.240, 46.721], ["M9", 119.240, 48.499], ["M9", 119.240, 50.277], ["M9", 119.240, 52.054], ["M9", 119.240, 53.832], ["M9", 119.240, 55.610], ["M9", 113.840, 39.610], ["M9", 113.840, 41.388], ["M9", 113.840, 43.166], ["M9", 113.840, 44.943], ["M9", 113.840, 46.721], ["M9", 113.840, 48.499], ["M9", 113.840, 50.277], ["M9", 113.840, 52.054], ["M9", 113.840, 53.832], ["M9", 113.840, 55.610], ["M9", 157.040, 39.610], ["M9", 157.040, 41.388], ["M9", 157.040, 43.166], ["M9", 157.040, 44.943], ["M9", 157.040, 46.721], ["M9", 157.040, 48.499], ["M9", 157.040, 50.277], ["M9", 157.040, 52.054], ["M9", 157.040, 53.832], ["M9", 157.040, 55.610], ["M9", 151.640, 39.610], ["M9", 151.640, 41.388], ["M9", 151.640, 43.166], ["M9", 151.640, 44.943], ["M9", 151.640, 46.721], ["M9", 151.640, 48.499], ["M9", 151.640, 50.277], ["M9", 151.640, 52.054], ["M9", 151.640, 53.832], ["M9", 151.640, 55.610], ["M9", 146.240, 39.610], ["M9", 146.240, 41.388], ["M9", 146.240, 43.166], ["M9", 146.240, 44.943], ["M9", 146.240, 46.721], ["M9", 146.240, 48.499], ["M9", 146.240, 50.277], ["M9", 146.240, 52.054], ["M9", 146.240, 53.832], ["M9", 146.240, 55.610], ["M9", 194.840, 39.610], ["M9", 194.840, 41.388], ["M9", 194.840, 43.166], ["M9", 194.840, 44.943], ["M9", 194.840, 46.721], ["M9", 194.840, 48.499], ["M9", 194.840, 50.277], ["M9", 194.840, 52.054], ["M9", 194.840, 53.832], ["M9", 194.840, 55.610], ["M9", 189.440, 39.610], ["M9", 189.440, 41.388], ["M9", 189.440, 43.166], ["M9", 189.440, 44.943], ["M9", 189.440, 46.721], ["M9", 189.440, 48.499], ["M9", 189.440, 50.277], ["M9", 189.440, 52.054], ["M9", 189.440, 53.832], ["M9", 189.440, 55.610], ["M9", 184.040, 39.610], ["M9", 184.040, 41.388], ["M9", 184.040, 43.166], ["M9", 184.040, 44.943], ["M9", 184.040, 46.721], ["M9", 184.040, 48.499], ["M9", 184.040, 50.277], ["M9", 184.040, 52.054], ["M9", 184.040, 53.832], ["M9", 184.040, 55.610], ["M9", 16.640, 75.610], ["M9", 16.640, 77.388], ["M9", 16.640, 79.166], ["M9", 16.640, 80.943], ["M9", 16.640, 82.721], ["M9", 16.640, 84.499], ["M9", 16.640, 86.277], ["M9", 16.640, 88.054], ["M9", 16.640, 89.832], ["M9", 16.640, 91.610], ["M9", 11.240, 75.610], ["M9", 11.240, 77.388], ["M9", 11.240, 79.166], ["M9", 11.240, 80.943], ["M9", 11.240, 82.721], ["M9", 11.240, 84.499], ["M9", 11.240, 86.277], ["M9", 11.240, 88.054], ["M9", 11.240, 89.832], ["M9", 11.240, 91.610], ["M9", 5.840, 75.610], ["M9", 5.840, 77.388], ["M9", 5.840, 79.166], ["M9", 5.840, 80.943], ["M9", 5.840, 82.721], ["M9", 5.840, 84.499], ["M9", 5.840, 86.277], ["M9", 5.840, 88.054], ["M9", 5.840, 89.832], ["M9", 5.840, 91.610], ["M9", 49.040, 75.610], ["M9", 49.040, 77.388], ["M9", 49.040, 79.166], ["M9", 49.040, 80.943], ["M9", 49.040, 82.721], ["M9", 49.040, 84.499], ["M9", 49.040, 86.277], ["M9", 49.040, 88.054], ["M9", 49.040, 89.832], ["M9", 49.040, 91.610], ["M9", 43.640, 75.610], ["M9", 43.640, 77.388], ["M9", 43.640, 79.166], ["M9", 43.640, 80.943], ["M9", 43.640, 82.721], ["M9", 43.640, 84.499], ["M9", 43.640, 86.277], ["M9", 43.640, 88.054], ["M9", 43.640, 89.832], ["M9", 43.640, 91.610], ["M9", 38.240, 75.610], ["M9", 38.240, 77.388], ["M9", 38.240, 79.166], ["M9", 38.240, 80.943], ["M9", 38.240, 82.721], ["M9", 38.240, 84.499], ["M9", 38.240, 86.277], ["M9", 38.240, 88.054], ["M9", 38.240, 89.832], ["M9", 38.240, 91.610], ["M9", 86.840, 75.610], ["M9", 86.840, 77.388], ["M9", 86.840, 79.166], ["M9", 86.840, 80.943], ["M9", 86.840, 82.721], ["M9", 86.840, 84.499], ["M9", 86.840, 86.277], ["M9", 86.840, 88.054], ["M9", 86.840, 89.832], ["M9", 86.840, 91.610], ["M9", 81.440, 75.610], ["M9", 81.440, 77.388], ["M9", 81.440, 79.166], ["M9", 81.440, 80.943], ["M9", 81.440, 82.721], ["M9", 81.440, 84.499], ["M9", 81.440, 86.277], ["M9", 81.440, 88.054], ["M9", 81.440, 89.832], ["M9", 81.440, 91.610], ["M9", 76.040, 75.610], ["M9", 76.040, 77.388], ["M9", 76.040, 79.166], ["M9", 76.040, 80.943], ["M9", 76.040, 82.721], ["M9", 76.040, 84.499], ["M9", 76.040, 86.277], ["M9", 76.040, 88.054], ["M9", 76.040, 89.832], ["M9", 76.040, 91.610], ["M9", 124.640, 75.610], ["M9", 124.640, 77.388], ["M9", 124.640, 79.166], ["M9", 124.640, 80.943], ["M9", 124.640, 82.721], ["M9", 124.640, 84.499], ["M9", 124.640, 86.277], ["M9", 124.640, 88.054], ["M9", 124.640, 89.832], ["M9", 124.640, 91.610], ["M9", 119.240, 75.610], ["M9", 119.240, 77.388], ["M9", 119.240, 79.166], ["M9", 119.240, 80.943], ["M9", 119.240, 82.721], ["M9", 119.240, 84.499], ["M9", 119.240, 86.277], ["M9", 119.240, 88.054], ["M9", 119.240, 89.832], ["M9", 119.240, 91.610], ["M9", 113.840, 75.610], ["M9", 113.840, 77.388], ["M9", 113.840, 79.166], ["M9", 113.840, 80.943], ["M9", 113.840, 82.721], ["M9", 113.840, 84.499], ["M9", 113.840, 86.277], ["M9", 113.840, 88.054], ["M9", 113.840, 89.832], ["M9", 113.840, 91.610], ["M9", 157.040, 75.610], ["M9", 157.040, 77.388], ["M9", 157.040, 79.166], ["M9", 157.040, 80.943], ["M9", 157.040, 82.721], ["M9", 157.040, 84.499], ["M9", 157.040, 86.277], ["M9", 157.040, 88.054], ["M9", 157.040, 89.832], ["M9", 157.040, 91.610], ["M9", 151.640, 75.610], ["M9", 151.640, 77.388], ["M9", 151.640, 79.166], ["M9", 151.640, 80.943], ["M9", 151.640, 82.721], ["M9", 151.640, 84.499], ["M9", 151.640, 86.277], ["M9", 151.640, 88.054], ["M9", 151.640, 89.832], ["M9", 151.640, 91.610], ["M9", 146.240, 75.610], ["M9", 146.240, 77.388], ["M9", 146.240, 79.166], ["M9", 146.240, 80.943], ["M9", 146.240, 82.721], ["M9", 146.240, 84.499], ["M9", 146.240, 86.277], ["M9", 146.240, 88.054], ["M9", 146.240, 89.832], ["M9", 146.240, 91.610], ["M9", 194.840, 75.610], ["M9", 194.840, 77.388], ["M9", 194.840, 79.166], ["M9", 194.840, 80.943], ["M9", 194.840, 82.721], ["M9", 194.840, 84.499], ["M9", 194.840, 86.277], ["M9", 194.840, 88.054], ["M9", 194.840, 89.832], ["M9", 194.840, 91.610], ["M9", 189.440, 75.610], ["M9", 189.440, 77.388], ["M9", 189.440, 79.166], ["M9", 189.440, 80.943], ["M9", 189.440, 82.721], ["M9", 189.440, 84.499], ["M9", 189.440, 86.277], ["M9", 189.440, 88.054], ["M9", 189.440, 89.832], ["M9", 189.440, 91.610], ["M9", 184.040, 75.610], ["M9", 184.040, 77.388], ["M9", 184.040, 79.166], ["M9", 184.040, 80.943], ["M9", 184.040, 82.721], ["M9", 184.040, 84.499], ["M9", 184.040, 86.277], ["M9", 184.040, 88.054], ["M9", 184.040, 89.832], ["M9", 184.040, 91.610], ["M9", 16.640, 111.610], ["M9", 16.640, 113.388], ["M9", 16.640, 115.166], ["M9", 16.640, 116.943], ["M9", 16.640, 118.721], ["M9", 16.640, 120.499], ["M9", 16.640, 122.277], ["M9", 16.640, 124.054], ["M9", 16.640, 125.832], ["M9", 16.640, 127.610], ["M9", 11.240, 111.610], ["M9", 11.240, 113.388], ["M9", 11.240, 115.166], ["M9", 11.240, 116.943], ["M9", 11.240, 118.721], ["M9", 11.240, 120.499], ["M9", 11.240, 122.277], ["M9", 11.240, 124.054], ["M9", 11.240, 125.832], ["M9", 11.240, 127.610], ["M9", 5.840, 111.610], ["M9", 5.840, 113.388], ["M9", 5.840, 115.166], ["M9", 5.840, 116.943], ["M9", 5.840, 118.721], ["M9", 5.840, 120.499], ["M9", 5.840, 122.277], ["M9", 5.840, 124.054], ["M9", 5.840, 125.832], ["M9", 5.840, 127.610], ["M9", 49.040, 111.610], ["M9", 49.040, 113.388], ["M9", 49.040, 115.166], ["M9", 49.040, 116.943], ["M9", 49.040, 118.721], ["M9", 49.040, 120.499], ["M9", 49.040, 122.277], ["M9", 49.040, 124.054], ["M9", 49.040, 125.832], ["M9", 49.040, 127.610], ["M9", 43.640, 111.610], ["M9", 43.640, 113.388], ["M9", 43.640, 115.166], ["M9", 43.640, 116.943], ["M9", 43.640, 118.721], ["M9", 43.640, 120.499], ["M9", 43.640, 122.277], ["M9", 43.640, 124.054], ["M9", 43.640, 125.832], ["M9", 43.640, 127.610], ["M9", 38.240, 111.610], ["M9", 38.240, 113.388], ["M9", 38.240, 115.166], ["M9", 38.240, 116.943], ["M9", 38.240, 118.721], ["M9", 38.240, 120.499], ["M9", 38.240, 122.277], ["M9", 38.240, 124.054], ["M9", 38.240, 125.832], ["M9", 38.240, 127.610], ["M9", 86.840, 111.610], ["M9", 86.840, 113.388], ["M9", 86.840, 115.166], ["M9", 86.840, 116.943], ["M9", 86.840, 118.721], ["M9", 86.840, 120.499], ["M9", 86.840, 122.277], ["M9", 86.840, 124.054], ["M9", 86.840, 125.832], ["M9", 86.840, 127.610], ["M9", 81.440, 111.610], ["M9", 81.440, 113.388], ["M9", 81.440, 115.166], ["M9", 81.440, 116.943], ["M9", 81.440, 118.721], ["M9", 81.440, 120.499], ["M9", 81.440, 122.277], ["M9", 81.440, 124.054], ["M9", 81.440, 125.832], ["M9", 81.440, 127.610], ["M9", 76.040, 111.610], ["M9", 76.040, 113.388], ["M9", 76.040, 115.166], ["M9", 76.040, 116.943], ["M9", 76.040, 118.721], ["M9", 76.040, 120.499], ["M9", 76.040, 122.277], ["M9", 76.040, 124.054], ["M9", 76.040, 125.832], ["M9", 76.040, 127.610], ["M9", 124.640, 111.610], ["M9", 124.640, 113.388], ["M9", 124.640, 115.166], ["M9", 124.640, 116.943], ["M9", 124.640, 118.721], ["M9", 124.640, 120.499], ["M9", 124.640, 122.277], ["M9", 124.640, 124.054], ["M9", 124.640, 125.832], ["M9", 124.640, 127.610], ["M9", 119.240, 111.610], ["M9", 119.240, 113.388], ["M9", 119.240, 115.166], ["M9", 119.240, 116.943], ["M9", 119.240, 118.721], ["M9", 119.240, 120.499], ["M9", 119.240, 122.277], ["M9", 119.240, 124.054], ["M9", 119.240, 125.832], ["M9", 119.240, 127.610], ["M9", 113.840, 111.610], ["M9", 113.840, 113.388], ["M9", 113.840, 115.166], ["M9", 113.840, 116.943], ["M9", 113.840, 118.721], ["M9", 113.840, 120.499], ["M9", 113.840, 122.277], ["M9", 113.840, 124.054], ["M9", 113.840, 125.832], ["M9", 113.840, 127.610], ["M9", 157.040, 111.610], ["M9", 157.040, 113.388], ["M9", 157.040, 115.166], ["M9", 157.040, 116.943], ["M9", 157.040, 118.721], ["M9", 157.040, 120.499], ["M9", 157.040, 122.277], ["M9", 157.040, 124.054], ["M9", 157.040, 125.832], ["M9", 157.040, 127.610], ["M9", 151.640, 111.610], ["M9", 151.640, 113.388], ["M9", 151.640, 115.166], ["M9", 151.640, 116.943], ["M9", 151.640, 118.721], ["M9", 151.640, 120.499], ["M9", 151.640, 122.277], ["M9", 151.640, 124.054], ["M9", 151.640, 125.832], ["M9", 151.640, 127.610], ["M9", 146.240, 111.610], ["M9", 146.240, 113.388], ["M9", 146.240, 115.166], ["M9", 146.240, 116.943], ["M9", 146.240, 118.721], ["M9", 146.240, 120.499], ["M9", 146.240, 122.277], ["M9", 146.240, 124.054], ["M9", 146.240, 125.832], ["M9", 146.240, 127.610], ["M9", 194.840, 111.610], ["M9", 194.840, 113.388], ["M9", 194.840, 115.166], ["M9", 194.840, 116.943], ["M9", 194.840, 118.721], ["M9", 194.840, 120.499], ["M9", 194.840, 122.277], ["M9", 194.840, 124.054], ["M9", 194.840, 125.832], ["M9", 194.840, 127.610], ["M9", 189.440, 111.610], ["M9", 189.440, 113.388], ["M9", 189.440, 115.166], ["M9", 189.440, 116.943], ["M9", 189.440, 118.721], ["M9", 189.440, 120.499], ["M9", 189.440, 122.277], ["M9", 189.440, 124.054], ["M9", 189.440, 125.832], ["M9", 189.440, 127.610], ["M9", 184.040, 111.610], ["M9", 184.040, 113.388], ["M9", 184.040, 115.166], ["M9", 184.040, 116.943], ["M9", 184.040, 118.721], ["M9", 184.040, 120.499], ["M9", 184.040, 122.277], ["M9", 184.040, 124.054], ["M9", 184.040, 125.832], ["M9", 184.040, 127.610], ["M9", 16.640, 147.610], ["M9", 16.640, 149.388], ["M9", 16.640, 151.166], ["M9", 16.640, 152.943], ["M9", 16.640, 154.721], ["M9", 16.640, 156.499], ["M9", 16.640, 158.277], ["M9", 16.640, 160.054], ["M9", 16.640, 161.832], ["M9", 16.640, 163.610], ["M9", 11.240, 147.610], ["M9", 11.240, 149.388], ["M9", 11.240, 151.166], ["M9", 11.240, 152.943], ["M9", 11.240, 154.721], ["M9", 11.240, 156.499], ["M9", 11.240, 158.277], ["M9", 11.240, 160.054], ["M9", 11.240, 161.832], ["M9", 11.240, 163.610], ["M9", 5.840, 147.610], ["M9", 5.840, 149.388], ["M9", 5.840, 151.166], ["M9", 5.840, 152.943], ["M9", 5.840, 154.721], ["M9", 5.840, 156.499], ["M9", 5.840, 158.277], ["M9", 5.840, 160.054], ["M9", 5.840, 161.832], ["M9", 5.840, 163.610], ["M9", 49.040, 147.610], ["M9", 49.040, 149.388], ["M9", 49.040, 151.166], ["M9", 49.040, 152.943], ["M9", 49.040, 154.721], ["M9", 49.040, 156.499], ["M9", 49.040, 158.277], ["M9", 49.040, 160.054], ["M9", 49.040, 161.832], ["M9", 49.040, 163.610], ["M9", 43.640, 147.610], ["M9", 43.640, 149.388], ["M9", 43.640, 151.166], ["M9", 43.640, 152.943], ["M9", 43.640, 154.721], ["M9", 43.640, 156.499], ["M9", 43.640, 158.277], ["M9", 43.640, 160.054], ["M9", 43.640, 161.832], ["M9", 43.640, 163.610], ["M9", 38.240, 147.610], ["M9", 38.240, 149.388], ["M9", 38.240, 151.166], ["M9", 38.240, 152.943], ["M9", 38.240, 154.721], ["M9", 38.240, 156.499], ["M9", 38.240, 158.277], ["M9", 38.240, 160.054], ["M9", 38.240, 161.832], ["M9", 38.240, 163.610], ["M9", 86.840, 147.610], ["M9", 86.840, 149.388], ["M9", 86.840, 151.166], ["M9", 86.840, 152.943], ["M9", 86.840, 154.721], ["M9", 86.840, 156.499], ["M9", 86.840, 158.277], ["M9", 86.840, 160.054], ["M9", 86.840, 161.832], ["M9", 86.840, 163.610], ["M9", 81.440, 147.610], ["M9", 81.440, 149.388], ["M9", 81.440, 151.166], ["M9", 81.440, 152.943], ["M9", 81.440, 154.721], ["M9", 81.440, 156.499], ["M9", 81.440, 158.277], ["M9", 81.440, 160.054], ["M9", 81.440, 161.832], ["M9", 81.440, 163.610], ["M9", 76.040, 147.610], ["M9", 76.040, 149.388], ["M9", 76.040, 151.166], ["M9", 76.040, 152.943], ["M9", 76.040, 154.721], ["M9", 76.040, 156.499], ["M9", 76.040, 158.277], ["M9", 76.040, 160.054], ["M9", 76.040, 161.832], ["M9", 76.040, 163.610], ["M9", 124.640, 147.610], ["M9", 124.640, 149.388], ["M9", 124.640, 151.166], ["M9", 124.640, 152.943], ["M9", 124.640, 154.721], ["M9", 124.640, 156.499], ["M9", 124.640, 158.277], ["M9", 124.640, 160.054], ["M9", 124.640, 161.832], ["M9", 124.640, 163.610], ["M9", 119.240, 147.610], ["M9", 119.240, 149.388], ["M9", 119.240, 151.166], ["M9", 119.240, 152.943], ["M9", 119.240, 154.721], ["M9", 119.240, 156.499], ["M9", 119.240, 158.277], ["M9", 119.240, 160.054], ["M9", 119.240, 161.832], ["M9", 119.240, 163.610], ["M9", 113.840, 147.610], ["M9", 113.840, 149.388], ["M9", 113.840, 151.166], ["M9", 113.840, 152.943], ["M9", 113.840, 154.721], ["M9", 113.840, 156.499], ["M9", 113.840, 158.277], ["M9", 113.840, 160.054], ["M9", 113.840, 161.832], ["M9", 113.840, 163.610], ["M9", 157.040, 147.610], ["M9", 157.040, 149.388], ["M9", 157.040, 151.166], ["M9", 157.040, 152.943], ["M9", 157.040, 154.721], ["M9", 157.040, 156.499], ["M9", 157.040, 158.277], ["M9", 157.040, 160.054], ["M9", 157.040, 161.832], ["M9", 157.040, 163.610], ["M9", 151.640, 147.610], ["M9", 151.640, 149.388], ["M9", 151.640, 151.166], ["M9", 151.640, 152.943], ["M9", 151.640, 154.721], ["M9", 151.640, 156.499], ["M9", 151.640, 158.277], ["M9", 151.640, 160.054], ["M9", 151.640, 161.832], ["M9", 151.640, 163.610], ["M9", 146.240, 147.610], ["M9", 146.240, 149.388], ["M9", 146.240, 151.166], ["M9", 146.240, 152.943], ["M9", 146.240, 154.721], ["M9", 146.240, 156.499], ["M9", 146.240, 158.277], ["M9", 146.240, 160.054], ["M9", 146.240, 161.832], ["M9", 146.240, 163.610], ["M9", 194.840, 147.610], ["M9", 194.840, 149.388], ["M9", 194.840, 151.166], ["M9", 194.840, 152.943], ["M9", 194.840, 154.721], ["M9", 194.840, 156.499], ["M9", 194.840, 158.277], ["M9", 194.840, 160.054], ["M9", 194.840, 161.832], ["M9", 194.840, 163.610], ["M9", 189.440, 147.610], ["M9", 189.440, 149.388], ["M9", 189.440, 151.166], ["M9", 189.440, 152.943], ["M9", 189.440, 154.721], ["M9", 189.440, 156.499], ["M9", 189.440, 158.277], ["M9", 189.440, 160.054], ["M9", 189.440, 161.832], ["M9", 189.440, 163.610], ["M9", 184.040, 147.610], ["M9", 184.040, 149.388], ["M9", 184.040, 151.166], ["M9", 184.040, 152.943], ["M9", 184.040, 154.721], ["M9", 184.040, 156.499], ["M9", 184.040, 158.277], ["M9", 184.040, 160.054], ["M9", 184.040, 161.832], ["M9", 184.040, 163.610]]
sources.VSS = [["M9", 30.240, 21.610], ["M9", 30.240, 23.388], ["M9", 30.240, 25.166], ["M9", 30.240, 26.943], ["M9", 30.240, 28.721], ["M9", 30.240, 30.499], ["M9", 30.240, 32.277], ["M9", 30.240, 34.054], ["M9", 30.240, 35.832], ["M9", 30.240, 37.610], ["M9", 24.840, 21.610], ["M9", 24.840, 23.388], ["M9", 24.840, 25.166], ["M9", 24.840, 26.943], ["M9", 24.840, 28.721], ["M9", 24.840, 30.499], ["M9", 24.840, 32.277], ["M9", 24.840, 34.054], ["M9", 24.840, 35.832], ["M9", 24.840, 37.610], ["M9", 19.440, 21.610], ["M9", 19.440, 23.388], ["M9", 19.440, 25.166], ["M9", 19.440, 26.943], ["M9", 19.440, 28.721], ["M9", 19.440, 30.499], ["M9", 19.440, 32.277], ["M9", 19.440, 34.054], ["M9", 19.440, 35.832], ["M9", 19.440, 37.610], ["M9", 68.040, 21.610], ["M9", 68.040, 23.388], ["M9", 68.040, 25.166], ["M9", 68.040, 26.943], ["M9", 68.040, 28.721], ["M9", 68.040, 30.499], ["M9", 68.040, 32.277], ["M9", 68.040, 34.054], ["M9", 68.040, 35.832], ["M9", 68.040, 37.610], ["M9", 62.640, 21.610], ["M9", 62.640, 23.388], ["M9", 62.640, 25.166], ["M9", 62.640, 26.943], ["M9", 62.640, 28.721], ["M9", 62.640, 30.499], ["M9", 62.640, 32.277], ["M9", 62.640, 34.054], ["M9", 62.640, 35.832], ["M9", 62.640, 37.610], ["M9", 57.240, 21.610], ["M9", 57.240, 23.388], ["M9", 57.240, 25.166], ["M9", 57.240, 26.943], ["M9", 57.240, 28.721], ["M9", 57.240, 30.499], ["M9", 57.240, 32.277], ["M9", 57.240, 34.054], ["M9", 57.240, 35.832], ["M9", 57.240, 37.610], ["M9", 105.840, 21.610], ["M9", 105.840, 23.388], ["M9", 105.840, 25.166], ["M9", 105.840, 26.943], ["M9", 105.840, 28.721], ["M9", 105.840, 30.499], ["M9", 105.840, 32.277], ["M9", 105.840, 34.054], ["M9", 105.840, 35.832], ["M9", 105.840, 37.610], ["M9", 100.440, 21.610], ["M9", 100.440, 23.388], ["M9", 100.440, 25.166], ["M9", 100.440, 26.943], ["M9", 100.440, 28.721], ["M9", 100.440, 30.499], ["M9", 100.440, 32.277], ["M9", 100.440, 34.054], ["M9", 100.440, 35.832], ["M9", 100.440, 37.610], ["M9", 95.040, 21.610], ["M9", 95.040, 23.388], ["M9", 95.040, 25.166], ["M9", 95.040, 26.943], ["M9", 95.040, 28.721], ["M9", 95.040, 30.499], ["M9", 95.040, 32.277], ["M9", 95.040, 34.054], ["M9", 95.040, 35.832], ["M9", 95.040, 37.610], ["M9", 138.240, 21.610], ["M9", 138.240, 23.388], ["M9", 138.240, 25.166], ["M9", 138.240, 26.943], ["M9", 138.240, 28.721], ["M9", 138.240, 30.499], ["M9", 138.240, 32.277], ["M9", 138.240, 34.054], ["M9", 138.240, 35.832], ["M9", 138.240, 37.610], ["M9", 132.840, 21.610], ["M9", 132.840, 23.388], ["M9", 132.840, 25.166], ["M9", 132.840, 26.943], ["M9", 132.840, 28.721], ["M9", 132.840, 30.499], ["M9", 132.840, 32.277], ["M9", 132.840, 34.054], ["M9", 132.840, 35.832], ["M9", 132.840, 37.610], ["M9", 127.440, 21.610], ["M9", 127.440, 23.388], ["M9", 127.440, 25.166], ["M9", 127.440, 26.943], ["M9", 127.440, 28.721], ["M9", 127.440, 30.499], ["M9", 127.440, 32.277], ["M9", 127.440, 34.054], ["M9", 127.440, 35.832], ["M9", 127.440, 37.610], ["M9", 176.040, 21.610], ["M9", 176.040, 23.388], ["M9", 176.040, 25.166], ["M9", 176.040, 26.943], ["M9", 176.040, 28.721], ["M9", 176.040, 30.499], ["M9", 176.040, 32.277], ["M9", 176.040, 34.054], ["M9", 176.040, 35.832], ["M9", 176.040, 37.610], ["M9", 170.640, 21.610], ["M9", 170.640, 23.388], ["M9", 170.640, 25.166], ["M9", 170.640, 26.943], ["M9", 170.640, 28.721], ["M9", 170.640, 30.499], ["M9", 170.640, 32.277], ["M9", 170.640, 34.054], ["M9", 170.640, 35.832], ["M9", 170.640, 37.610], ["M9", 165.240, 21.610], ["M9", 165.240, 23.388], ["M9", 165.240, 25.166], ["M9", 165.240, 26.943], ["M9", 165.240, 28.721], ["M9", 165.240, 30.499], ["M9", 165.240, 32.277], ["M9", 165.240, 34.054], ["M9", 165.240, 35.832], ["M9", 165.240, 37.610], ["M9", 30.240, 57.610], ["M9", 30.240, 59.388], ["M9", 30.240, 61.166], ["M9", 30.240, 62.943], ["M9", 30.240, 64.721], ["M9", 30.240, 66.499], ["M9", 30.240, 68.277], ["M9", 30.240, 70.054], ["M9", 30.240, 71.832], ["M9", 30.240, 73.610], ["M9", 24.840, 57.610], ["M9", 24.840, 59.388], ["M9", 24.840, 61.166], ["M9", 24.840, 62.943], ["M9", 24.840, 64.721], ["M9", 24.840, 66.499], ["M9", 24.840, 68.277], ["M9", 24.840, 70.054], ["M9", 24.840, 71.832], ["M9", 24.840, 73.610], ["M9", 19.440, 57.610], ["M9", 19.440, 59.388], ["M9", 19.440, 61.166], ["M9", 19.440, 62.943], ["M9", 19.440, 64.721], ["M9", 19.440, 66.499], ["M9", 19.440, 68.277], ["M9", 19.440, 70.054], ["M9", 19.440, 71.832], ["M9", 19.440, 73.610], ["M9", 68.040, 57.610], ["M9", 68.040, 59.388], ["M9", 68.040, 61.166], ["M9", 68.040, 62.943], ["M9", 68.040, 64.721], ["M9", 68.040, 66.499], ["M9", 68.040, 68.277], ["M9", 68.040, 70.054], ["M9", 68.040, 71.832], ["M9", 68.040, 73.610], ["M9", 62.640, 57.610], ["M9", 62.640, 59.388], ["M9", 62.640, 61.166], ["M9", 62.640, 62.943], ["M9", 62.640, 64.721], ["M9", 62.640, 66.499], ["M9", 62.640, 68.277], ["M9", 62.640, 70.054], ["M9", 62.640, 71.832], ["M9", 62.640, 73.610], ["M9", 57.240, 57.610], ["M9", 57.240, 59.388], ["M9", 57.240, 61.166], ["M9", 57.240, 62.943], ["M9", 57.240, 64.721], ["M9", 57.240, 66.499], ["M9", 57.240, 68.277], ["M9", 57.240, 70.054], ["M9", 57.240, 71.832], ["M9", 57.240, 73.610], ["M9", 105.840, 57.610], ["M9", 105.840, 59.388], ["M9", 105.840, 61.166], ["M9", 105.840, 62.943], ["M9", 105.840, 64.721], ["M9", 105.840, 66.499], ["M9", 105.840, 68.277], ["M9", 105.840, 70.054], ["M9", 105.840, 71.832], ["M9", 105.840, 73.610], ["M9", 100.440, 57.610], ["M9", 100.440, 59.388], ["M9", 100.440, 61.166], ["M9", 100.440, 62.943], ["M9", 100.440, 64.721], ["M9", 100.440, 66.499], ["M9", 100.440, 68.277], ["M9", 100.440, 70.054], ["M9", 100.440, 71.832], ["M9", 100.440, 73.610], ["M9", 95.040, 57.610], ["M9", 95.040, 59.388], ["M9", 95.040, 61.166], ["M9", 95.040, 62.943], ["M9", 95.040, 64.721], ["M9", 95.040, 66.499], ["M9", 95.040, 68.277], ["M9", 95.040, 70.054], ["M9", 95.040, 71.832], ["M9", 95.040, 73.610], ["M9", 138.240, 57.610], ["M9", 138.240, 59.388], ["M9", 138.240, 61.166], ["M9", 138.240, 62.943], ["M9", 138.240, 64.721], ["M9", 138.240, 66.499], ["M9", 138.240, 68.277], ["M9", 138.240, 70.054], ["M9", 138.240, 71.832], ["M9", 138.240, 73.610], ["M9", 132.840, 57.610], ["M9", 132.840, 59.388], ["M9", 132.840, 61.166], ["M9", 132.840, 62.943], ["M9", 132.840, 64.721], ["M9", 132.840, 66.499], ["M9", 132.840, 68.277], ["M9", 132.840, 70.054], ["M9", 132.840, 71.832], ["M9", 132.840, 73.610], ["M9", 127.440, 57.610], ["M9", 127.440, 59.388], ["M9", 127.440, 61.166], ["M9", 127.440, 62.943], ["M9", 127.440, 64.721], ["M9", 127.440, 66.499], ["M9", 127.440, 68.277], ["M9", 127.440, 70.054], ["M9", 127.440, 71.832], ["M9", 127.440, 73.610], ["M9", 176.040, 57.610], ["M9", 176.040, 59.388], ["M9", 176.040, 61.166], ["M9", 176.040, 62.943], ["M9", 176.040, 64.721], ["M9", 176.040, 66.499], ["M9", 176.040, 68.277], ["M9", 176.040, 70.054], ["M9", 176.040, 71.832], ["M9", 176.040, 73.610], ["M9", 170.640, 57.610], ["M9", 170.640, 59.388], ["M9", 170.640, 61.166], ["M9", 170.640, 62.943], ["M9", 170.640, 64.721], ["M9", 170.640, 66.499], ["M9", 170.640, 68.277], ["M9", 170.640, 70.054], ["M9", 170.640, 71.832], ["M9", 170.640, 73.610], ["M9", 165.240, 57.610], ["M9", 165.240, 59.388], ["M9", 165.240, 61.166], ["M9", 165.240, 62.943], ["M9", 165.240, 64.721], ["M9", 165.240, 66.499], ["M9", 165.240, 68.277], ["M9", 165.240, 70.054], ["M9", 165.240, 71.832], ["M9", 165.240, 73.610], ["M9", 30.240, 93.610], ["M9", 30.240, 95.388], ["M9", 30.240, 97.166], ["M9", 30.240, 98.943], ["M9", 30.240, 100.721], ["M9", 30.240, 102.499], ["M9", 30.240, 104.277], ["M9", 30.240, 106.054], ["M9", 30.240, 107.832], ["M9", 30.240, 109.610], ["M9", 24.840, 93.610], ["M9", 24.840, 95.388], ["M9", 24.840, 97.166], ["M9", 24.840, 98.943], ["M9", 24.840, 100.721], ["M9", 24.840, 102.499], ["M9", 24.840, 104.277], ["M9", 24.840, 106.054], ["M9", 24.840, 107.832], ["M9", 24.840, 109.610], ["M9", 19.440, 93.610], ["M9", 19.440, 95.388], ["M9", 19.440, 97.166], ["M9", 19.440, 98.943], ["M9", 19.440, 100.721], ["M9", 19.440, 102.499], ["M9", 19.440, 104.277], ["M9", 19.440, 106.054], ["M9", 19.440, 107.832], ["M9", 19.440, 109.610], ["M9", 68.040, 93.610], ["M9", 68.040, 95.388], ["M9", 68.040, 97.166], ["M9", 68.040, 98.943], ["M9", 68.040, 100.721], ["M9", 68.040, 102.499], ["M9", 68.040, 104.277], ["M9", 68.040, 106.054], ["M9", 68.040, 107.832], ["M9", 68.040, 109.610], ["M9", 62.640, 93.610], ["M9", 62.640, 95.388], ["M9", 62.640, 97.166], ["M9", 62.640, 98.943], ["M9", 62.640, 100.721], ["M9", 62.640, 102.499], ["M9", 62.640, 104.277], ["M9", 62.640, 106.054], ["M9", 62.640, 107.832], ["M9", 62.640, 109.610], ["M9", 57.240, 93.610], ["M9", 57.240, 95.388], ["M9", 57.240, 97.166], ["M9", 57.240, 98.943], ["M9", 57.240, 100.721], ["M9", 57.240, 102.499], ["M9", 57.240, 104.277], ["M9", 57.240, 106.054], ["M9", 57.240, 107.832], ["M9", 57.240, 109.610], ["M9", 105.840, 93.610], ["M9", 105.840, 95.388], ["M9", 105.840, 97.166], ["M9", 105.840, 98.943], ["M9", 105.840, 100.721], ["M9", 105.840, 102.499], ["M9", 105.840, 104.277], ["M9", 105.840, 106.054], ["M9", 105.840, 107.832], ["M9", 105.840, 109.610], ["M9", 100.440, 93.610], ["M9", 100.440, 95.388], ["M9", 100.440, 97.166], ["M9", 100.440, 98.943], ["M9", 100.440, 100.721], ["M9", 100.440, 102.499], ["M9", 100.440, 104.277], ["M9", 100.440, 106.054], ["M9", 100.440, 107.832], ["M9", 100.440, 109.610], ["M9", 95.040, 93.610], ["M9", 95.040, 95.388], ["M9", 95.040, 97.166], ["M9", 95.040, 98.943], ["M9", 95.040, 100.721], ["M9", 95.040, 102.499], ["M9", 95.040, 104.277], ["M9", 95.040, 106.054], ["M9", 95.040, 107.832], ["M9", 95.040, 109.610], ["M9", 138.240, 93.610], ["M9", 138.240, 95.388], ["M9", 138.240, 97.166], ["M9", 138.240, 98.943], ["M9", 138.240, 100.721], ["M9", 138.240, 102.499], ["M9", 138.240, 104.277], ["M9", 138.240, 106.054], ["M9", 138.240, 107.832], ["M9", 138.240, 109.610], ["M9", 132.840, 93.610], ["M9", 132.840, 95.388], ["M9", 132.840, 97.166], ["M9", 132.840, 98.943], ["M9", 132.840, 100.721], ["M9", 132.840, 102.499], ["M9", 132.840, 104.277], ["M9", 132.840, 106.054], ["M9", 132.840, 107.832], ["M9", 132.840, 109.610], ["M9", 127.440, 93.610], ["M9", 127.440, 95.388], ["M9", 127.440, 97.166], ["M9", 127.440, 98.943], ["M9", 127.440, 100.721], ["M9", 127.440, 102.499], ["M9", 127.440, 104.277], ["M9", 127.440, 106.054], ["M9", 127.440, 107.832], ["M9", 127.440, 109.610], ["M9", 176.040, 93.610], ["M9", 176.040, 95.388], ["M9", 176.040, 97.166], ["M9", 176.040, 98.943], ["M9", 176.040, 100.721], ["M9", 176.040, 102.499], ["M9", 176.040, 104.277], ["M9", 176.040, 106.054], ["M9", 176.040, 107.832], ["M9", 176.040, 109.610], ["M9", 170.640, 93.610], ["M9", 170.640, 95.388], ["M9", 170.640, 97.166], ["M9", 170.640, 98.943], ["M9", 170.640, 100.721], ["M9", 170.640, 102.499], ["M9", 170.640, 104.277], ["M9", 170.640, 106.054], ["M9", 170.640, 107.832], ["M9", 170.640, 109.610], ["M9", 165.240, 93.610], ["M9", 165.240, 95.388], ["M9", 165.240, 97.166], ["M9", 165.240, 98.943], ["M9", 165.240, 100.721], ["M9", 165.240, 102.499], ["M9", 165.240, 104.277], ["M9", 165.240, 106.054], ["M9", 165.240, 107.832], ["M9", 165.240, 109.610], ["M9", 30.240, 129.610], ["M9", 30.240, 131.388], ["M9", 30.240, 133.166], ["M9", 30.240, 134.943], ["M9", 30.240, 136.721], ["M9", 30.240, 138.499], ["M9", 30.240, 140.277], ["M9", 30.240, 142.054], ["M9", 30.240, 143.832], ["M9", 30.240, 145.610], ["M9", 24.840, 129.610], ["M9", 24.840, 131.388], ["M9", 24.840, 133.166], ["M9", 24.840, 134.943], ["M9", 24.840, 136.721], ["M9", 24.840, 138.499], ["M9", 24.840, 140.277], ["M9", 24.840, 142.054], ["M9", 24.840, 143.832], ["M9", 24.840, 145.610], ["M9", 19.440, 129.610], ["M9", 19.440, 131.388], ["M9", 19.440, 133.166], ["M9", 19.440, 134.943], ["M9", 19.440, 136.721], ["M9", 19.440, 138.499], ["M9", 19.440, 140.277], ["M9", 19.440, 142.054], ["M9", 19.440, 143.832], ["M9", 19.440, 145.610], ["M9", 68.040, 129.610], ["M9", 68.040, 131.388], ["M9", 68.040, 133.166], ["M9", 68.040, 134.943], ["M9", 68.040, 136.721], ["M9", 68.040, 138.499], ["M9", 68.040, 140.277], ["M9", 68.040, 142.054], ["M9", 68.040, 143.832], ["M9", 68.040, 145.610], ["M9", 62.640, 129.610], ["M9", 62.640, 131.388], ["M9", 62.640, 133.166], ["M9", 62.640, 134.943], ["M9", 62.640, 136.721], ["M9", 62.640, 138.499], ["M9", 62.640, 140.277], ["M9", 62.640, 142.054], ["M9", 62.640, 143.832], ["M9", 62.640, 145.610], ["M9", 57.240, 129.610], ["M9", 57.240, 131.388], ["M9", 57.240, 133.166], ["M9", 57.240, 134.943], ["M9", 57.240, 136.721], ["M9", 57.240, 138.499], ["M9", 57.240, 140.277], ["M9", 57.240, 142.054], ["M9", 57.240, 143.832], ["M9", 57.240, 145.610], ["M9", 105.840, 129.610], ["M9", 105.840, 131.388], ["M9", 105.840, 133.166], ["M9", 105.840, 134.943], ["M9", 105.840, 136.721], ["M9", 105.840, 138.499], ["M9", 105.840, 140.277], ["M9", 105.840, 142.054], ["M9", 105.840, 143.832], ["M9", 105.840, 145.610], ["M9", 100.440, 129.610], ["M9", 100.440, 131.388], ["M9", 100.440, 133.166], ["M9", 100.440, 134.943], ["M9", 100.440, 136.721], ["M9", 100.440, 138.499], ["M9", 100.440, 140.277], ["M9", 100.440, 142.054], ["M9", 100.440, 143.832], ["M9", 100.440, 145.610], ["M9", 95.040, 129.610], ["M9", 95.040, 131.388], ["M9", 95.040, 133.166], ["M9", 95.040, 134.943], ["M9", 95.040, 136.721], ["M9", 95.040, 138.499], ["M9", 95.040, 140.277], ["M9", 95.040, 142.054], ["M9", 95.040, 143.832], ["M9", 95.040, 145.610], ["M9", 138.240, 129.610], ["M9", 138.240, 131.388], ["M9", 138.240, 133.166], ["M9", 138.240, 134.943], ["M9", 138.240, 136.721], ["M9", 138.240, 138.499], ["M9", 138.240, 140.277], ["M9", 138.240, 142.054], ["M9", 138.240, 143.832], ["M9", 138.240, 145.610], ["M9", 132.840, 129.610], ["M9", 132.840, 131.388], ["M9", 132.840, 133.166], ["M9", 132.840, 134.943], ["M9", 132.840, 136.721], ["M9", 132.840, 138.499], ["M9", 132.840, 140.277], ["M9", 132.840, 142.054], ["M9", 132.840, 143.832], ["M9", 132.840, 145.610], ["M9", 127.440, 129.610], ["M9", 127.440, 131.388], ["M9", 127.440, 133.166], ["M9", 127.440, 134.943], ["M9", 127.440, 136.721], ["M9", 127.440, 138.499], ["M9", 127.440, 140.277], ["M9", 127.440, 142.054], ["M9", 127.440, 143.832], ["M9", 127.440, 145.610], ["M9", 176.040, 129.610], ["M9", 176.040, 131.388], ["M9", 176.040, 133.166], ["M9", 176.040, 134.943], ["M9", 176.040, 136.721], ["M9", 176.040, 138.499], ["M9", 176.040, 140.277], ["M9", 176.040, 142.054], ["M9", 176.040, 143.832], ["M9", 176.040, 145.610], ["M9", 170.640, 129.610], ["M9", 170.640, 131.388], ["M9", 170.640, 133.166], ["M9", 170.640, 134.943], ["M9", 170.640, 136.721], ["M9", 170.640, 138.499], ["M9", 170.640, 140.277], ["M9", 170.640, 142.054], ["M9", 170.640, 143.832], ["M9", 170.640, 145.610], ["M9", 165.240, 129.610], ["M9", 165.240, 131.388], ["M9", 165.240, 133.166], ["M9", 165.240, 134.943], ["M9", 165.240, 136.721], ["M9", 165.240, 138.499], ["M9", 165.240, 140.277], ["M9", 165.240, 142.054], ["M9", 165.240, 143.832], ["M9", 165.240, 145.610], ["M9", 30.240, 165.610], ["M9", 30.240, 167.388], ["M9", 30.240, 169.166], ["M9", 30.240, 170.943], ["M9", 30.240, 172.721], ["M9", 30.240, 174.499], ["M9", 30.240, 176.277], ["M9", 30.240, 178.054], ["M9", 30.240, 179.832], ["M9", 30.240, 181.610], ["M9", 24.840, 165.610], ["M9", 24.840, 167.388], ["M9", 24.840, 169.166], ["M9", 24.840, 170.943], ["M9", 24.840, 172.721], ["M9", 24.840, 174.499], ["M9", 24.840, 176.277], ["M9", 24.840, 178.054], ["M9", 24.840, 179.832], ["M9", 24.840, 181.610], ["M9", 19.440, 165.610], ["M9", 19.440, 167.388], ["M9", 19.440, 169.166], ["M9", 19.440, 170.943], ["M9", 19.440, 172.721], ["M9", 19.440, 174.499], ["M9", 19.440, 176.277], ["M9", 19.440, 178.054], ["M9", 19.440, 179.832], ["M9", 19.440, 181.610], ["M9", 68.040, 165.610], ["M9", 68.040, 167.388], ["M9", 68.040, 169.166], ["M9", 68.040, 170.943], ["M9", 68.040, 172.721], ["M9", 68.040, 174.499], ["M9", 68.040, 176.277], ["M9", 68.040, 178.054], ["M9", 68.040, 179.832], ["M9", 68.040, 181.610], ["M9", 62.640, 165.610], ["M9", 62.640, 167.388], ["M9", 62.640, 169.166], ["M9", 62.640, 170.943], ["M9", 62.640, 172.721], ["M9", 62.640, 174.499], ["M9", 62.640, 176.277], ["M9", 62.640, 178.054], ["M9", 62.640, 179.832], ["M9", 62.640, 181.610], ["M9", 57.240, 165.610], ["M9", 57.240, 167.388], ["M9", 57.240, 169.166], ["M9", 57.240, 170.943], ["M9", 57.240, 172.721], ["M9", 57.240, 174.499], ["M9", 57.240, 176.277], ["M9", 57.240, 178.054], ["M9", 57.240, 179.832], ["M9", 57.240, 181.610], ["M9", 105.840, 165.610], ["M9", 105.840, 167.388], ["M9", 105.840, 169.166], ["M9", 105.840, 170.943], ["M9", 105.840, 172.721], ["M9", 105.840, 174.499], ["M9", 105.840, 176.277], ["M9", 105.840, 178.054], ["M9", 105.840, 179.832], ["M9", 105.840, 181.610], ["M9", 100.440, 165.610], ["M9", 100.440, 167.388], ["M9", 100.440, 169.166], ["M9", 100.440, 170.943], ["M9", 100.440, 172.721], ["M9", 100.440, 174.499], ["M9", 100.440, 176.277], ["M9", 100.440, 178.054], ["M9", 100.440, 179.832], ["M9", 100.440, 181.610], ["M9", 95.040, 165.610], ["M9", 95.040, 167.388], ["M9", 95.040, 169.166], ["M9", 95.040, 170.943], ["M9", 95.040, 172.721], ["M9", 95.040, 174.499], ["M9", 95.040, 176.277], ["M9", 95.040, 178.054], ["M9", 95.040, 179.832], ["M9", 95.040, 181.610], ["M9", 138.240, 165.610], ["M9", 138.240, 167.388], ["M9", 138.240, 169.166], ["M9", 138.240, 170.943], ["M9", 138.240, 172.721], ["M9", 138.240, 174.499], ["M9", 138.240, 176.277], ["M9", 138.240, 178.054], ["M9", 138.240, 179.832], ["M9", 138.240, 181.610], ["M9", 132.840, 165.610], ["M9", 132.840, 167.388], ["M9", 132.840, 169.166], ["M9", 132.840, 170.943], ["M9", 132.840, 172.721], ["M9", 132.840, 174.499], ["M9", 132.840, 176.277], ["M9", 132.840, 178.054], ["M9", 132.840, 179.832], ["M9", 132.840, 181.610], ["M9", 127.440, 165.610], ["M9", 127.440, 167.388], ["M9", 127.440, 169.166], ["M9", 127.440, 170.943], ["M9", 127.440, 172.721], ["M9", 127.440, 174.499], ["M9", 127.440, 176.277], ["M9", 127.440, 178.054], ["M9", 127.440, 179.832], ["M9", 127.440, 181.610], ["M9", 176.040, 165.610], ["M9", 176.040, 167.388], ["M9", 176.040, 169.166], ["M9", 176.040, 170.943], ["M9", 176.040, 172.721], ["M9", 176.040, 174.499], ["M9", 176.040, 176.277], ["M9", 176.040, 178.054], ["M9", 176.040, 179.832], ["M9", 176.040, 181.610], ["M9", 170.640, 165.610], ["M9", 170.640, 167.388], ["M9", 170.640, 169.166], ["M9", 170.640, 170.943], ["M9", 170.640, 172.721], ["M9", 170.640, 174.499], ["M9", 170.640, 176.277], ["M9", 170.640, 178.054], ["M9", 170.640, 179.832], ["M9", 170.640, 181.610], ["M9", 165.240, 165.610], ["M9", 165.240, 167.388], ["M9", 165.240, 169.166], ["M9", 165.240, 170.943], ["M9", 165.240, 172.721], ["M9", 165.240, 174.499], ["M9", 165.240, 176.277], ["M9", 165.240, 178.054], ["M9", 165.240, 179.832], ["M9", 165.240, 181.610]]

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

[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "the lockup latch (DLLx1) where scan chain 19 passes from its ring_clk flops to its clk flops, which the scan stitch inserts"

# FAULTS
# Each spine mend left out of the ECO's sources must fail the run that carries its test: without the
# staging read order the 132-cycle stall locks W at two beats in three cycles and drops writes, without the
# beats held in the RAM outputs W leaves ready cycles empty after a stall, without the command pulses in
# the update cycle some harvests written just before an enable of 0 are refused, and without the start's
# check of BIST mode a start that waits as bist_mode falls writes stale beats and loses records uncounted.
[[fault]]
name = "w_beats_unmended"
patch = "tests/faults/w_beats_unmended.patch"
build = "make eco_src"
fails = "bench:run/test=stall,w_after_stall"

[[fault]]
name = "w_stall_unmended"
patch = "tests/faults/w_stall_unmended.patch"
build = "make eco_src"
fails = "bench:run/test=stall,w_after_stall"

[[fault]]
name = "transfer_harvest_unmended"
patch = "tests/faults/transfer_harvest_unmended.patch"
build = "make eco_src"
fails = "bench:run/test=harvest_hot,harvest_then_disable"

[[fault]]
name = "wait_start_unmended"
patch = "tests/faults/wait_start_unmended.patch"
build = "make eco_src"
fails = "bench:run/test=bist_traffic"

# FROZEN OUTLINE
# The grade drops into the 1.0 GHz floorplan, so its ports, pin shapes and order, die and core are those of the
# 1.0 GHz top's routed layout of the same build.
[frozen]
start = "build/flow/hpt_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is implemented again from synthesis in the die and pins of the 1.0 GHz top"
