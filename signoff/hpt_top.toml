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
sources.VDD = [["M9", 22.040, 10.000], ["M9", 22.040, 11.778], ["M9", 22.040, 13.556], ["M9", 22.040, 15.333], ["M9", 22.040, 17.111], ["M9", 22.040, 18.889], ["M9", 22.040, 20.667], ["M9", 22.040, 22.444], ["M9", 22.040, 24.222], ["M9", 22.040, 26.000], ["M9", 16.640, 10.000], ["M9", 16.640, 11.778], ["M9", 16.640, 13.556], ["M9", 16.640, 15.333], ["M9", 16.640, 17.111], ["M9", 16.640, 18.889], ["M9", 16.640, 20.667], ["M9", 16.640, 22.444], ["M9", 16.640, 24.222], ["M9", 16.640, 26.000], ["M9", 11.240, 10.000], ["M9", 11.240, 11.778], ["M9", 11.240, 13.556], ["M9", 11.240, 15.333], ["M9", 11.240, 17.111], ["M9", 11.240, 18.889], ["M9", 11.240, 20.667], ["M9", 11.240, 22.444], ["M9", 11.240, 24.222], ["M9", 11.240, 26.000], ["M9", 59.840, 10.000], ["M9", 59.840, 11.778], ["M9", 59.840, 13.556], ["M9", 59.840, 15.333], ["M9", 59.840, 17.111], ["M9", 59.840, 18.889], ["M9", 59.840, 20.667], ["M9", 59.840, 22.444], ["M9", 59.840, 24.222], ["M9", 59.840, 26.000], ["M9", 54.440, 10.000], ["M9", 54.440, 11.778], ["M9", 54.440, 13.556], ["M9", 54.440, 15.333], ["M9", 54.440, 17.111], ["M9", 54.440, 18.889], ["M9", 54.440, 20.667], ["M9", 54.440, 22.444], ["M9", 54.440, 24.222], ["M9", 54.440, 26.000], ["M9", 49.040, 10.000], ["M9", 49.040, 11.778], ["M9", 49.040, 13.556], ["M9", 49.040, 15.333], ["M9", 49.040, 17.111], ["M9", 49.040, 18.889], ["M9", 49.040, 20.667], ["M9", 49.040, 22.444], ["M9", 49.040, 24.222], ["M9", 49.040, 26.000], ["M9", 97.640, 10.000], ["M9", 97.640, 11.778], ["M9", 97.640, 13.556], ["M9", 97.640, 15.333], ["M9", 97.640, 17.111], ["M9", 97.640, 18.889], ["M9", 97.640, 20.667], ["M9", 97.640, 22.444], ["M9", 97.640, 24.222], ["M9", 97.640, 26.000], ["M9", 92.240, 10.000], ["M9", 92.240, 11.778], ["M9", 92.240, 13.556], ["M9", 92.240, 15.333], ["M9", 92.240, 17.111], ["M9", 92.240, 18.889], ["M9", 92.240, 20.667], ["M9", 92.240, 22.444], ["M9", 92.240, 24.222], ["M9", 92.240, 26.000], ["M9", 86.840, 10.000], ["M9", 86.840, 11.778], ["M9", 86.840, 13.556], ["M9", 86.840, 15.333], ["M9", 86.840, 17.111], ["M9", 86.840, 18.889], ["M9", 86.840, 20.667], ["M9", 86.840, 22.444], ["M9", 86.840, 24.222], ["M9", 86.840, 26.000], ["M9", 130.040, 10.000], ["M9", 130.040, 11.778], ["M9", 130.040, 13.556], ["M9", 130.040, 15.333], ["M9", 130.040, 17.111], ["M9", 130.040, 18.889], ["M9", 130.040, 20.667], ["M9", 130.040, 22.444], ["M9", 130.040, 24.222], ["M9", 130.040, 26.000], ["M9", 124.640, 10.000], ["M9", 124.640, 11.778], ["M9", 124.640, 13.556], ["M9", 124.640, 15.333], ["M9", 124.640, 17.111], ["M9", 124.640, 18.889], ["M9", 124.640, 20.667], ["M9", 124.640, 22.444], ["M9", 124.640, 24.222], ["M9", 124.640, 26.000], ["M9", 119.240, 10.000], ["M9", 119.240, 11.778], ["M9", 119.240, 13.556], ["M9", 119.240, 15.333], ["M9", 119.240, 17.111], ["M9", 119.240, 18.889], ["M9", 119.240, 20.667], ["M9", 119.240, 22.444], ["M9", 119.240, 24.222], ["M9", 119.240, 26.000], ["M9", 167.840, 10.000], ["M9", 167.840, 11.778], ["M9", 167.840, 13.556], ["M9", 167.840, 15.333], ["M9", 167.840, 17.111], ["M9", 167.840, 18.889], ["M9", 167.840, 20.667], ["M9", 167.840, 22.444], ["M9", 167.840, 24.222], ["M9", 167.840, 26.000], ["M9", 162.440, 10.000], ["M9", 162.440, 11.778], ["M9", 162.440, 13.556], ["M9", 162.440, 15.333], ["M9", 162.440, 17.111], ["M9", 162.440, 18.889], ["M9", 162.440, 20.667], ["M9", 162.440, 22.444], ["M9", 162.440, 24.222], ["M9", 162.440, 26.000], ["M9", 157.040, 10.000], ["M9", 157.040, 11.778], ["M9", 157.040, 13.556], ["M9", 157.040, 15.333], ["M9", 157.040, 17.111], ["M9", 157.040, 18.889], ["M9", 157.040, 20.667], ["M9", 157.040, 22.444], ["M9", 157.040, 24.222], ["M9", 157.040, 26.000], ["M9", 22.040, 46.000], ["M9", 22.040, 47.778], ["M9", 22.040, 49.556], ["M9", 22.040, 51.333], ["M9", 22.040, 53.111], ["M9", 22.040, 54.889], ["M9", 22.040, 56.667], ["M9", 22.040, 58.444], ["M9", 22.040, 60.222], ["M9", 22.040, 62.000], ["M9", 16.640, 46.000], ["M9", 16.640, 47.778], ["M9", 16.640, 49.556], ["M9", 16.640, 51.333], ["M9", 16.640, 53.111], ["M9", 16.640, 54.889], ["M9", 16.640, 56.667], ["M9", 16.640, 58.444], ["M9", 16.640, 60.222], ["M9", 16.640, 62.000], ["M9", 11.240, 46.000], ["M9", 11.240, 47.778], ["M9", 11.240, 49.556], ["M9", 11.240, 51.333], ["M9", 11.240, 53.111], ["M9", 11.240, 54.889], ["M9", 11.240, 56.667], ["M9", 11.240, 58.444], ["M9", 11.240, 60.222], ["M9", 11.240, 62.000], ["M9", 59.840, 46.000], ["M9", 59.840, 47.778], ["M9", 59.840, 49.556], ["M9", 59.840, 51.333], ["M9", 59.840, 53.111], ["M9", 59.840, 54.889], ["M9", 59.840, 56.667], ["M9", 59.840, 58.444], ["M9", 59.840, 60.222], ["M9", 59.840, 62.000], ["M9", 54.440, 46.000], ["M9", 54.440, 47.778], ["M9", 54.440, 49.556], ["M9", 54.440, 51.333], ["M9", 54.440, 53.111], ["M9", 54.440, 54.889], ["M9", 54.440, 56.667], ["M9", 54.440, 58.444], ["M9", 54.440, 60.222], ["M9", 54.440, 62.000], ["M9", 49.040, 46.000], ["M9", 49.040, 47.778], ["M9", 49.040, 49.556], ["M9", 49.040, 51.333], ["M9", 49.040, 53.111], ["M9", 49.040, 54.889], ["M9", 49.040, 56.667], ["M9", 49.040, 58.444], ["M9", 49.040, 60.222], ["M9", 49.040, 62.000], ["M9", 97.640, 46.000], ["M9", 97.640, 47.778], ["M9", 97.640, 49.556], ["M9", 97.640, 51.333], ["M9", 97.640, 53.111], ["M9", 97.640, 54.889], ["M9", 97.640, 56.667], ["M9", 97.640, 58.444], ["M9", 97.640, 60.222], ["M9", 97.640, 62.000], ["M9", 92.240, 46.000], ["M9", 92.240, 47.778], ["M9", 92.240, 49.556], ["M9", 92.240, 51.333], ["M9", 92.240, 53.111], ["M9", 92.240, 54.889], ["M9", 92.240, 56.667], ["M9", 92.240, 58.444], ["M9", 92.240, 60.222], ["M9", 92.240, 62.000], ["M9", 86.840, 46.000], ["M9", 86.840, 47.778], ["M9", 86.840, 49.556], ["M9", 86.840, 51.333], ["M9", 86.840, 53.111], ["M9", 86.840, 54.889], ["M9", 86.840, 56.667], ["M9", 86.840, 58.444], ["M9", 86.840, 60.222], ["M9", 86.840, 62.000], ["M9", 130.040, 46.000], ["M9", 130.040, 47.778], ["M9", 130.040, 49.556], ["M9", 130.040, 51.333], ["M9", 130.040, 53.111], ["M9", 130.040, 54.889], ["M9", 130.040, 56.667], ["M9", 130.040, 58.444], ["M9", 130.040, 60.222], ["M9", 130.040, 62.000], ["M9", 124.640, 46.000], ["M9", 124.640, 47.778], ["M9", 124.640, 49.556], ["M9", 124.640, 51.333], ["M9", 124.640, 53.111], ["M9", 124.640, 54.889], ["M9", 124.640, 56.667], ["M9", 124.640, 58.444], ["M9", 124.640, 60.222], ["M9", 124.640, 62.000], ["M9", 119.240, 46.000], ["M9", 119.240, 47.778], ["M9", 119.240, 49.556], ["M9", 119.240, 51.333], ["M9", 119.240, 53.111], ["M9", 119.240, 54.889], ["M9", 119.240, 56.667], ["M9", 119.240, 58.444], ["M9", 119.240, 60.222], ["M9", 119.240, 62.000], ["M9", 167.840, 46.000], ["M9", 167.840, 47.778], ["M9", 167.840, 49.556], ["M9", 167.840, 51.333], ["M9", 167.840, 53.111], ["M9", 167.840, 54.889], ["M9", 167.840, 56.667], ["M9", 167.840, 58.444], ["M9", 167.840, 60.222], ["M9", 167.840, 62.000], ["M9", 162.440, 46.000], ["M9", 162.440, 47.778], ["M9", 162.440, 49.556], ["M9", 162.440, 51.333], ["M9", 162.440, 53.111], ["M9", 162.440, 54.889], ["M9", 162.440, 56.667], ["M9", 162.440, 58.444], ["M9", 162.440, 60.222], ["M9", 162.440, 62.000], ["M9", 157.040, 46.000], ["M9", 157.040, 47.778], ["M9", 157.040, 49.556], ["M9", 157.040, 51.333], ["M9", 157.040, 53.111], ["M9", 157.040, 54.889], ["M9", 157.040, 56.667], ["M9", 157.040, 58.444], ["M9", 157.040, 60.222], ["M9", 157.040, 62.000], ["M9", 22.040, 82.000], ["M9", 22.040, 83.778], ["M9", 22.040, 85.556], ["M9", 22.040, 87.333], ["M9", 22.040, 89.111], ["M9", 22.040, 90.889], ["M9", 22.040, 92.667], ["M9", 22.040, 94.444], ["M9", 22.040, 96.222], ["M9", 22.040, 98.000], ["M9", 16.640, 82.000], ["M9", 16.640, 83.778], ["M9", 16.640, 85.556], ["M9", 16.640, 87.333], ["M9", 16.640, 89.111], ["M9", 16.640, 90.889], ["M9", 16.640, 92.667], ["M9", 16.640, 94.444], ["M9", 16.640, 96.222], ["M9", 16.640, 98.000], ["M9", 11.240, 82.000], ["M9", 11.240, 83.778], ["M9", 11.240, 85.556], ["M9", 11.240, 87.333], ["M9", 11.240, 89.111], ["M9", 11.240, 90.889], ["M9", 11.240, 92.667], ["M9", 11.240, 94.444], ["M9", 11.240, 96.222], ["M9", 11.240, 98.000], ["M9", 59.840, 82.000], ["M9", 59.840, 83.778], ["M9", 59.840, 85.556], ["M9", 59.840, 87.333], ["M9", 59.840, 89.111], ["M9", 59.840, 90.889], ["M9", 59.840, 92.667], ["M9", 59.840, 94.444], ["M9", 59.840, 96.222], ["M9", 59.840, 98.000], ["M9", 54.440, 82.000], ["M9", 54.440, 83.778], ["M9", 54.440, 85.556], ["M9", 54.440, 87.333], ["M9", 54.440, 89.111], ["M9", 54.440, 90.889], ["M9", 54.440, 92.667], ["M9", 54.440, 94.444], ["M9", 54.440, 96.222], ["M9", 54.440, 98.000], ["M9", 49.040, 82.000], ["M9", 49.040, 83.778], ["M9", 49.040, 85.556], ["M9", 49.040, 87.333], ["M9", 49.040, 89.111], ["M9", 49.040, 90.889], ["M9", 49.040, 92.667], ["M9", 49.040, 94.444], ["M9", 49.040, 96.222], ["M9", 49.040, 98.000], ["M9", 97.640, 82.000], ["M9", 97.640, 83.778], ["M9", 97.640, 85.556], ["M9", 97.640, 87.333], ["M9", 97.640, 89.111], ["M9", 97.640, 90.889], ["M9", 97.640, 92.667], ["M9", 97.640, 94.444], ["M9", 97.640, 96.222], ["M9", 97.640, 98.000], ["M9", 92.240, 82.000], ["M9", 92.240, 83.778], ["M9", 92.240, 85.556], ["M9", 92.240, 87.333], ["M9", 92.240, 89.111], ["M9", 92.240, 90.889], ["M9", 92.240, 92.667], ["M9", 92.240, 94.444], ["M9", 92.240, 96.222], ["M9", 92.240, 98.000], ["M9", 86.840, 82.000], ["M9", 86.840, 83.778], ["M9", 86.840, 85.556], ["M9", 86.840, 87.333], ["M9", 86.840, 89.111], ["M9", 86.840, 90.889], ["M9", 86.840, 92.667], ["M9", 86.840, 94.444], ["M9", 86.840, 96.222], ["M9", 86.840, 98.000], ["M9", 130.040, 82.000], ["M9", 130.040, 83.778], ["M9", 130.040, 85.556], ["M9", 130.040, 87.333], ["M9", 130.040, 89.111], ["M9", 130.040, 90.889], ["M9", 130.040, 92.667], ["M9", 130.040, 94.444], ["M9", 130.040, 96.222], ["M9", 130.040, 98.000], ["M9", 124.640, 82.000], ["M9", 124.640, 83.778], ["M9", 124.640, 85.556], ["M9", 124.640, 87.333], ["M9", 124.640, 89.111], ["M9", 124.640, 90.889], ["M9", 124.640, 92.667], ["M9", 124.640, 94.444], ["M9", 124.640, 96.222], ["M9", 124.640, 98.000], ["M9", 119.240, 82.000], ["M9", 119.240, 83.778], ["M9", 119.240, 85.556], ["M9", 119.240, 87.333], ["M9", 119.240, 89.111], ["M9", 119.240, 90.889], ["M9", 119.240, 92.667], ["M9", 119.240, 94.444], ["M9", 119.240, 96.222], ["M9", 119.240, 98.000], ["M9", 167.840, 82.000], ["M9", 167.840, 83.778], ["M9", 167.840, 85.556], ["M9", 167.840, 87.333], ["M9", 167.840, 89.111], ["M9", 167.840, 90.889], ["M9", 167.840, 92.667], ["M9", 167.840, 94.444], ["M9", 167.840, 96.222], ["M9", 167.840, 98.000], ["M9", 162.440, 82.000], ["M9", 162.440, 83.778], ["M9", 162.440, 85.556], ["M9", 162.440, 87.333], ["M9", 162.440, 89.111], ["M9", 162.440, 90.889], ["M9", 162.440, 92.667], ["M9", 162.440, 94.444], ["M9", 162.440, 96.222], ["M9", 162.440, 98.000], ["M9", 157.040, 82.000], ["M9", 157.040, 83.778], ["M9", 157.040, 85.556], ["M9", 157.040, 87.333], ["M9", 157.040, 89.111], ["M9", 157.040, 90.889], ["M9", 157.040, 92.667], ["M9", 157.040, 94.444], ["M9", 157.040, 96.222], ["M9", 157.040, 98.000], ["M9", 22.040, 118.000], ["M9", 22.040, 119.778], ["M9", 22.040, 121.556], ["M9", 22.040, 123.333], ["M9", 22.040, 125.111], ["M9", 22.040, 126.889], ["M9", 22.040, 128.667], ["M9", 22.040, 130.444], ["M9", 22.040, 132.222], ["M9", 22.040, 134.000], ["M9", 16.640, 118.000], ["M9", 16.640, 119.778], ["M9", 16.640, 121.556], ["M9", 16.640, 123.333], ["M9", 16.640, 125.111], ["M9", 16.640, 126.889], ["M9", 16.640, 128.667], ["M9", 16.640, 130.444], ["M9", 16.640, 132.222], ["M9", 16.640, 134.000], ["M9", 11.240, 118.000], ["M9", 11.240, 119.778], ["M9", 11.240, 121.556], ["M9", 11.240, 123.333], ["M9", 11.240, 125.111], ["M9", 11.240, 126.889], ["M9", 11.240, 128.667], ["M9", 11.240, 130.444], ["M9", 11.240, 132.222], ["M9", 11.240, 134.000], ["M9", 59.840, 118.000], ["M9", 59.840, 119.778], ["M9", 59.840, 121.556], ["M9", 59.840, 123.333], ["M9", 59.840, 125.111], ["M9", 59.840, 126.889], ["M9", 59.840, 128.667], ["M9", 59.840, 130.444], ["M9", 59.840, 132.222], ["M9", 59.840, 134.000], ["M9", 54.440, 118.000], ["M9", 54.440, 119.778], ["M9", 54.440, 121.556], ["M9", 54.440, 123.333], ["M9", 54.440, 125.111], ["M9", 54.440, 126.889], ["M9", 54.440, 128.667], ["M9", 54.440, 130.444], ["M9", 54.440, 132.222], ["M9", 54.440, 134.000], ["M9", 49.040, 118.000], ["M9", 49.040, 119.778], ["M9", 49.040, 121.556], ["M9", 49.040, 123.333], ["M9", 49.040, 125.111], ["M9", 49.040, 126.889], ["M9", 49.040, 128.667], ["M9", 49.040, 130.444], ["M9", 49.040, 132.222], ["M9", 49.040, 134.000], ["M9", 97.640, 118.000], ["M9", 97.640, 119.778], ["M9", 97.640, 121.556], ["M9", 97.640, 123.333], ["M9", 97.640, 125.111], ["M9", 97.640, 126.889], ["M9", 97.640, 128.667], ["M9", 97.640, 130.444], ["M9", 97.640, 132.222], ["M9", 97.640, 134.000], ["M9", 92.240, 118.000], ["M9", 92.240, 119.778], ["M9", 92.240, 121.556], ["M9", 92.240, 123.333], ["M9", 92.240, 125.111], ["M9", 92.240, 126.889], ["M9", 92.240, 128.667], ["M9", 92.240, 130.444], ["M9", 92.240, 132.222], ["M9", 92.240, 134.000], ["M9", 86.840, 118.000], ["M9", 86.840, 119.778], ["M9", 86.840, 121.556], ["M9", 86.840, 123.333], ["M9", 86.840, 125.111], ["M9", 86.840, 126.889], ["M9", 86.840, 128.667], ["M9", 86.840, 130.444], ["M9", 86.840, 132.222], ["M9", 86.840, 134.000], ["M9", 130.040, 118.000], ["M9", 130.040, 119.778], ["M9", 130.040, 121.556], ["M9", 130.040, 123.333], ["M9", 130.040, 125.111], ["M9", 130.040, 126.889], ["M9", 130.040, 128.667], ["M9", 130.040, 130.444], ["M9", 130.040, 132.222], ["M9", 130.040, 134.000], ["M9", 124.640, 118.000], ["M9", 124.640, 119.778], ["M9", 124.640, 121.556], ["M9", 124.640, 123.333], ["M9", 124.640, 125.111], ["M9", 124.640, 126.889], ["M9", 124.640, 128.667], ["M9", 124.640, 130.444], ["M9", 124.640, 132.222], ["M9", 124.640, 134.000], ["M9", 119.240, 118.000], ["M9", 119.240, 119.778], ["M9", 119.240, 121.556], ["M9", 119.240, 123.333], ["M9", 119.240, 125.111], ["M9", 119.240, 126.889], ["M9", 119.240, 128.667], ["M9", 119.240, 130.444], ["M9", 119.240, 132.222], ["M9", 119.240, 134.000], ["M9", 167.840, 118.000], ["M9", 167.840, 119.778], ["M9", 167.840, 121.556], ["M9", 167.840, 123.333], ["M9", 167.840, 125.111], ["M9", 167.840, 126.889], ["M9", 167.840, 128.667], ["M9", 167.840, 130.444], ["M9", 167.840, 132.222], ["M9", 167.840, 134.000], ["M9", 162.440, 118.000], ["M9", 162.440, 119.778], ["M9", 162.440, 121.556], ["M9", 162.440, 123.333], ["M9", 162.440, 125.111], ["M9", 162.440, 126.889], ["M9", 162.440, 128.667], ["M9", 162.440, 130.444], ["M9", 162.440, 132.222], ["M9", 162.440, 134.000], ["M9", 157.040, 118.000], ["M9", 157.040, 119.778], ["M9", 157.040, 121.556], ["M9", 157.040, 123.333], ["M9", 157.040, 125.111], ["M9", 157.040, 126.889], ["M9", 157.040, 128.667], ["M9", 157.040, 130.444], ["M9", 157.040, 132.222], ["M9", 157.040, 134.000], ["M9", 22.040, 154.000], ["M9", 22.040, 155.778], ["M9", 22.040, 157.556], ["M9", 22.040, 159.333], ["M9", 22.040, 161.111], ["M9", 22.040, 162.889], ["M9", 22.040, 164.667], ["M9", 22.040, 166.444], ["M9", 22.040, 168.222], ["M9", 22.040, 170.000], ["M9", 16.640, 154.000], ["M9", 16.640, 155.778], ["M9", 16.640, 157.556], ["M9", 16.640, 159.333], ["M9", 16.640, 161.111], ["M9", 16.640, 162.889], ["M9", 16.640, 164.667], ["M9", 16.640, 166.444], ["M9", 16.640, 168.222], ["M9", 16.640, 170.000], ["M9", 11.240, 154.000], ["M9", 11.240, 155.778], ["M9", 11.240, 157.556], ["M9", 11.240, 159.333], ["M9", 11.240, 161.111], ["M9", 11.240, 162.889], ["M9", 11.240, 164.667], ["M9", 11.240, 166.444], ["M9", 11.240, 168.222], ["M9", 11.240, 170.000], ["M9", 59.840, 154.000], ["M9", 59.840, 155.778], ["M9", 59.840, 157.556], ["M9", 59.840, 159.333], ["M9", 59.840, 161.111], ["M9", 59.840, 162.889], ["M9", 59.840, 164.667], ["M9", 59.840, 166.444], ["M9", 59.840, 168.222], ["M9", 59.840, 170.000], ["M9", 54.440, 154.000], ["M9", 54.440, 155.778], ["M9", 54.440, 157.556], ["M9", 54.440, 159.333], ["M9", 54.440, 161.111], ["M9", 54.440, 162.889], ["M9", 54.440, 164.667], ["M9", 54.440, 166.444], ["M9", 54.440, 168.222], ["M9", 54.440, 170.000], ["M9", 49.040, 154.000], ["M9", 49.040, 155.778], ["M9", 49.040, 157.556], ["M9", 49.040, 159.333], ["M9", 49.040, 161.111], ["M9", 49.040, 162.889], ["M9", 49.040, 164.667], ["M9", 49.040, 166.444], ["M9", 49.040, 168.222], ["M9", 49.040, 170.000], ["M9", 97.640, 154.000], ["M9", 97.640, 155.778], ["M9", 97.640, 157.556], ["M9", 97.640, 159.333], ["M9", 97.640, 161.111], ["M9", 97.640, 162.889], ["M9", 97.640, 164.667], ["M9", 97.640, 166.444], ["M9", 97.640, 168.222], ["M9", 97.640, 170.000], ["M9", 92.240, 154.000], ["M9", 92.240, 155.778], ["M9", 92.240, 157.556], ["M9", 92.240, 159.333], ["M9", 92.240, 161.111], ["M9", 92.240, 162.889], ["M9", 92.240, 164.667], ["M9", 92.240, 166.444], ["M9", 92.240, 168.222], ["M9", 92.240, 170.000], ["M9", 86.840, 154.000], ["M9", 86.840, 155.778], ["M9", 86.840, 157.556], ["M9", 86.840, 159.333], ["M9", 86.840, 161.111], ["M9", 86.840, 162.889], ["M9", 86.840, 164.667], ["M9", 86.840, 166.444], ["M9", 86.840, 168.222], ["M9", 86.840, 170.000], ["M9", 130.040, 154.000], ["M9", 130.040, 155.778], ["M9", 130.040, 157.556], ["M9", 130.040, 159.333], ["M9", 130.040, 161.111], ["M9", 130.040, 162.889], ["M9", 130.040, 164.667], ["M9", 130.040, 166.444], ["M9", 130.040, 168.222], ["M9", 130.040, 170.000], ["M9", 124.640, 154.000], ["M9", 124.640, 155.778], ["M9", 124.640, 157.556], ["M9", 124.640, 159.333], ["M9", 124.640, 161.111], ["M9", 124.640, 162.889], ["M9", 124.640, 164.667], ["M9", 124.640, 166.444], ["M9", 124.640, 168.222], ["M9", 124.640, 170.000], ["M9", 119.240, 154.000], ["M9", 119.240, 155.778], ["M9", 119.240, 157.556], ["M9", 119.240, 159.333], ["M9", 119.240, 161.111], ["M9", 119.240, 162.889], ["M9", 119.240, 164.667], ["M9", 119.240, 166.444], ["M9", 119.240, 168.222], ["M9", 119.240, 170.000], ["M9", 167.840, 154.000], ["M9", 167.840, 155.778], ["M9", 167.840, 157.556], ["M9", 167.840, 159.333], ["M9", 167.840, 161.111], ["M9", 167.840, 162.889], ["M9", 167.840, 164.667], ["M9", 167.840, 166.444], ["M9", 167.840, 168.222], ["M9", 167.840, 170.000], ["M9", 162.440, 154.000], ["M9", 162.440, 155.778], ["M9", 162.440, 157.556], ["M9", 162.440, 159.333], ["M9", 162.440, 161.111], ["M9", 162.440, 162.889], ["M9", 162.440, 164.667], ["M9", 162.440, 166.444], ["M9", 162.440, 168.222], ["M9", 162.440, 170.000], ["M9", 157.040, 154.000], ["M9", 157.040, 155.778], ["M9", 157.040, 157.556], ["M9", 157.040, 159.333], ["M9", 157.040, 161.111], ["M9", 157.040, 162.889], ["M9", 157.040, 164.667], ["M9", 157.040, 166.444], ["M9", 157.040, 168.222], ["M9", 157.040, 170.000]]
sources.VSS = [["M9", 41.040, 28.000], ["M9", 41.040, 29.778], ["M9", 41.040, 31.556], ["M9", 41.040, 33.333], ["M9", 41.040, 35.111], ["M9", 41.040, 36.889], ["M9", 41.040, 38.667], ["M9", 41.040, 40.444], ["M9", 41.040, 42.222], ["M9", 41.040, 44.000], ["M9", 35.640, 28.000], ["M9", 35.640, 29.778], ["M9", 35.640, 31.556], ["M9", 35.640, 33.333], ["M9", 35.640, 35.111], ["M9", 35.640, 36.889], ["M9", 35.640, 38.667], ["M9", 35.640, 40.444], ["M9", 35.640, 42.222], ["M9", 35.640, 44.000], ["M9", 30.240, 28.000], ["M9", 30.240, 29.778], ["M9", 30.240, 31.556], ["M9", 30.240, 33.333], ["M9", 30.240, 35.111], ["M9", 30.240, 36.889], ["M9", 30.240, 38.667], ["M9", 30.240, 40.444], ["M9", 30.240, 42.222], ["M9", 30.240, 44.000], ["M9", 78.840, 28.000], ["M9", 78.840, 29.778], ["M9", 78.840, 31.556], ["M9", 78.840, 33.333], ["M9", 78.840, 35.111], ["M9", 78.840, 36.889], ["M9", 78.840, 38.667], ["M9", 78.840, 40.444], ["M9", 78.840, 42.222], ["M9", 78.840, 44.000], ["M9", 73.440, 28.000], ["M9", 73.440, 29.778], ["M9", 73.440, 31.556], ["M9", 73.440, 33.333], ["M9", 73.440, 35.111], ["M9", 73.440, 36.889], ["M9", 73.440, 38.667], ["M9", 73.440, 40.444], ["M9", 73.440, 42.222], ["M9", 73.440, 44.000], ["M9", 68.040, 28.000], ["M9", 68.040, 29.778], ["M9", 68.040, 31.556], ["M9", 68.040, 33.333], ["M9", 68.040, 35.111], ["M9", 68.040, 36.889], ["M9", 68.040, 38.667], ["M9", 68.040, 40.444], ["M9", 68.040, 42.222], ["M9", 68.040, 44.000], ["M9", 111.240, 28.000], ["M9", 111.240, 29.778], ["M9", 111.240, 31.556], ["M9", 111.240, 33.333], ["M9", 111.240, 35.111], ["M9", 111.240, 36.889], ["M9", 111.240, 38.667], ["M9", 111.240, 40.444], ["M9", 111.240, 42.222], ["M9", 111.240, 44.000], ["M9", 105.840, 28.000], ["M9", 105.840, 29.778], ["M9", 105.840, 31.556], ["M9", 105.840, 33.333], ["M9", 105.840, 35.111], ["M9", 105.840, 36.889], ["M9", 105.840, 38.667], ["M9", 105.840, 40.444], ["M9", 105.840, 42.222], ["M9", 105.840, 44.000], ["M9", 100.440, 28.000], ["M9", 100.440, 29.778], ["M9", 100.440, 31.556], ["M9", 100.440, 33.333], ["M9", 100.440, 35.111], ["M9", 100.440, 36.889], ["M9", 100.440, 38.667], ["M9", 100.440, 40.444], ["M9", 100.440, 42.222], ["M9", 100.440, 44.000], ["M9", 149.040, 28.000], ["M9", 149.040, 29.778], ["M9", 149.040, 31.556], ["M9", 149.040, 33.333], ["M9", 149.040, 35.111], ["M9", 149.040, 36.889], ["M9", 149.040, 38.667], ["M9", 149.040, 40.444], ["M9", 149.040, 42.222], ["M9", 149.040, 44.000], ["M9", 143.640, 28.000], ["M9", 143.640, 29.778], ["M9", 143.640, 31.556], ["M9", 143.640, 33.333], ["M9", 143.640, 35.111], ["M9", 143.640, 36.889], ["M9", 143.640, 38.667], ["M9", 143.640, 40.444], ["M9", 143.640, 42.222], ["M9", 143.640, 44.000], ["M9", 138.240, 28.000], ["M9", 138.240, 29.778], ["M9", 138.240, 31.556], ["M9", 138.240, 33.333], ["M9", 138.240, 35.111], ["M9", 138.240, 36.889], ["M9", 138.240, 38.667], ["M9", 138.240, 40.444], ["M9", 138.240, 42.222], ["M9", 138.240, 44.000], ["M9", 186.840, 28.000], ["M9", 186.840, 29.778], ["M9", 186.840, 31.556], ["M9", 186.840, 33.333], ["M9", 186.840, 35.111], ["M9", 186.840, 36.889], ["M9", 186.840, 38.667], ["M9", 186.840, 40.444], ["M9", 186.840, 42.222], ["M9", 186.840, 44.000], ["M9", 181.440, 28.000], ["M9", 181.440, 29.778], ["M9", 181.440, 31.556], ["M9", 181.440, 33.333], ["M9", 181.440, 35.111], ["M9", 181.440, 36.889], ["M9", 181.440, 38.667], ["M9", 181.440, 40.444], ["M9", 181.440, 42.222], ["M9", 181.440, 44.000], ["M9", 176.040, 28.000], ["M9", 176.040, 29.778], ["M9", 176.040, 31.556], ["M9", 176.040, 33.333], ["M9", 176.040, 35.111], ["M9", 176.040, 36.889], ["M9", 176.040, 38.667], ["M9", 176.040, 40.444], ["M9", 176.040, 42.222], ["M9", 176.040, 44.000], ["M9", 41.040, 64.000], ["M9", 41.040, 65.778], ["M9", 41.040, 67.556], ["M9", 41.040, 69.333], ["M9", 41.040, 71.111], ["M9", 41.040, 72.889], ["M9", 41.040, 74.667], ["M9", 41.040, 76.444], ["M9", 41.040, 78.222], ["M9", 41.040, 80.000], ["M9", 35.640, 64.000], ["M9", 35.640, 65.778], ["M9", 35.640, 67.556], ["M9", 35.640, 69.333], ["M9", 35.640, 71.111], ["M9", 35.640, 72.889], ["M9", 35.640, 74.667], ["M9", 35.640, 76.444], ["M9", 35.640, 78.222], ["M9", 35.640, 80.000], ["M9", 30.240, 64.000], ["M9", 30.240, 65.778], ["M9", 30.240, 67.556], ["M9", 30.240, 69.333], ["M9", 30.240, 71.111], ["M9", 30.240, 72.889], ["M9", 30.240, 74.667], ["M9", 30.240, 76.444], ["M9", 30.240, 78.222], ["M9", 30.240, 80.000], ["M9", 78.840, 64.000], ["M9", 78.840, 65.778], ["M9", 78.840, 67.556], ["M9", 78.840, 69.333], ["M9", 78.840, 71.111], ["M9", 78.840, 72.889], ["M9", 78.840, 74.667], ["M9", 78.840, 76.444], ["M9", 78.840, 78.222], ["M9", 78.840, 80.000], ["M9", 73.440, 64.000], ["M9", 73.440, 65.778], ["M9", 73.440, 67.556], ["M9", 73.440, 69.333], ["M9", 73.440, 71.111], ["M9", 73.440, 72.889], ["M9", 73.440, 74.667], ["M9", 73.440, 76.444], ["M9", 73.440, 78.222], ["M9", 73.440, 80.000], ["M9", 68.040, 64.000], ["M9", 68.040, 65.778], ["M9", 68.040, 67.556], ["M9", 68.040, 69.333], ["M9", 68.040, 71.111], ["M9", 68.040, 72.889], ["M9", 68.040, 74.667], ["M9", 68.040, 76.444], ["M9", 68.040, 78.222], ["M9", 68.040, 80.000], ["M9", 111.240, 64.000], ["M9", 111.240, 65.778], ["M9", 111.240, 67.556], ["M9", 111.240, 69.333], ["M9", 111.240, 71.111], ["M9", 111.240, 72.889], ["M9", 111.240, 74.667], ["M9", 111.240, 76.444], ["M9", 111.240, 78.222], ["M9", 111.240, 80.000], ["M9", 105.840, 64.000], ["M9", 105.840, 65.778], ["M9", 105.840, 67.556], ["M9", 105.840, 69.333], ["M9", 105.840, 71.111], ["M9", 105.840, 72.889], ["M9", 105.840, 74.667], ["M9", 105.840, 76.444], ["M9", 105.840, 78.222], ["M9", 105.840, 80.000], ["M9", 100.440, 64.000], ["M9", 100.440, 65.778], ["M9", 100.440, 67.556], ["M9", 100.440, 69.333], ["M9", 100.440, 71.111], ["M9", 100.440, 72.889], ["M9", 100.440, 74.667], ["M9", 100.440, 76.444], ["M9", 100.440, 78.222], ["M9", 100.440, 80.000], ["M9", 149.040, 64.000], ["M9", 149.040, 65.778], ["M9", 149.040, 67.556], ["M9", 149.040, 69.333], ["M9", 149.040, 71.111], ["M9", 149.040, 72.889], ["M9", 149.040, 74.667], ["M9", 149.040, 76.444], ["M9", 149.040, 78.222], ["M9", 149.040, 80.000], ["M9", 143.640, 64.000], ["M9", 143.640, 65.778], ["M9", 143.640, 67.556], ["M9", 143.640, 69.333], ["M9", 143.640, 71.111], ["M9", 143.640, 72.889], ["M9", 143.640, 74.667], ["M9", 143.640, 76.444], ["M9", 143.640, 78.222], ["M9", 143.640, 80.000], ["M9", 138.240, 64.000], ["M9", 138.240, 65.778], ["M9", 138.240, 67.556], ["M9", 138.240, 69.333], ["M9", 138.240, 71.111], ["M9", 138.240, 72.889], ["M9", 138.240, 74.667], ["M9", 138.240, 76.444], ["M9", 138.240, 78.222], ["M9", 138.240, 80.000], ["M9", 186.840, 64.000], ["M9", 186.840, 65.778], ["M9", 186.840, 67.556], ["M9", 186.840, 69.333], ["M9", 186.840, 71.111], ["M9", 186.840, 72.889], ["M9", 186.840, 74.667], ["M9", 186.840, 76.444], ["M9", 186.840, 78.222], ["M9", 186.840, 80.000], ["M9", 181.440, 64.000], ["M9", 181.440, 65.778], ["M9", 181.440, 67.556], ["M9", 181.440, 69.333], ["M9", 181.440, 71.111], ["M9", 181.440, 72.889], ["M9", 181.440, 74.667], ["M9", 181.440, 76.444], ["M9", 181.440, 78.222], ["M9", 181.440, 80.000], ["M9", 176.040, 64.000], ["M9", 176.040, 65.778], ["M9", 176.040, 67.556], ["M9", 176.040, 69.333], ["M9", 176.040, 71.111], ["M9", 176.040, 72.889], ["M9", 176.040, 74.667], ["M9", 176.040, 76.444], ["M9", 176.040, 78.222], ["M9", 176.040, 80.000], ["M9", 41.040, 100.000], ["M9", 41.040, 101.778], ["M9", 41.040, 103.556], ["M9", 41.040, 105.333], ["M9", 41.040, 107.111], ["M9", 41.040, 108.889], ["M9", 41.040, 110.667], ["M9", 41.040, 112.444], ["M9", 41.040, 114.222], ["M9", 41.040, 116.000], ["M9", 35.640, 100.000], ["M9", 35.640, 101.778], ["M9", 35.640, 103.556], ["M9", 35.640, 105.333], ["M9", 35.640, 107.111], ["M9", 35.640, 108.889], ["M9", 35.640, 110.667], ["M9", 35.640, 112.444], ["M9", 35.640, 114.222], ["M9", 35.640, 116.000], ["M9", 30.240, 100.000], ["M9", 30.240, 101.778], ["M9", 30.240, 103.556], ["M9", 30.240, 105.333], ["M9", 30.240, 107.111], ["M9", 30.240, 108.889], ["M9", 30.240, 110.667], ["M9", 30.240, 112.444], ["M9", 30.240, 114.222], ["M9", 30.240, 116.000], ["M9", 78.840, 100.000], ["M9", 78.840, 101.778], ["M9", 78.840, 103.556], ["M9", 78.840, 105.333], ["M9", 78.840, 107.111], ["M9", 78.840, 108.889], ["M9", 78.840, 110.667], ["M9", 78.840, 112.444], ["M9", 78.840, 114.222], ["M9", 78.840, 116.000], ["M9", 73.440, 100.000], ["M9", 73.440, 101.778], ["M9", 73.440, 103.556], ["M9", 73.440, 105.333], ["M9", 73.440, 107.111], ["M9", 73.440, 108.889], ["M9", 73.440, 110.667], ["M9", 73.440, 112.444], ["M9", 73.440, 114.222], ["M9", 73.440, 116.000], ["M9", 68.040, 100.000], ["M9", 68.040, 101.778], ["M9", 68.040, 103.556], ["M9", 68.040, 105.333], ["M9", 68.040, 107.111], ["M9", 68.040, 108.889], ["M9", 68.040, 110.667], ["M9", 68.040, 112.444], ["M9", 68.040, 114.222], ["M9", 68.040, 116.000], ["M9", 111.240, 100.000], ["M9", 111.240, 101.778], ["M9", 111.240, 103.556], ["M9", 111.240, 105.333], ["M9", 111.240, 107.111], ["M9", 111.240, 108.889], ["M9", 111.240, 110.667], ["M9", 111.240, 112.444], ["M9", 111.240, 114.222], ["M9", 111.240, 116.000], ["M9", 105.840, 100.000], ["M9", 105.840, 101.778], ["M9", 105.840, 103.556], ["M9", 105.840, 105.333], ["M9", 105.840, 107.111], ["M9", 105.840, 108.889], ["M9", 105.840, 110.667], ["M9", 105.840, 112.444], ["M9", 105.840, 114.222], ["M9", 105.840, 116.000], ["M9", 100.440, 100.000], ["M9", 100.440, 101.778], ["M9", 100.440, 103.556], ["M9", 100.440, 105.333], ["M9", 100.440, 107.111], ["M9", 100.440, 108.889], ["M9", 100.440, 110.667], ["M9", 100.440, 112.444], ["M9", 100.440, 114.222], ["M9", 100.440, 116.000], ["M9", 149.040, 100.000], ["M9", 149.040, 101.778], ["M9", 149.040, 103.556], ["M9", 149.040, 105.333], ["M9", 149.040, 107.111], ["M9", 149.040, 108.889], ["M9", 149.040, 110.667], ["M9", 149.040, 112.444], ["M9", 149.040, 114.222], ["M9", 149.040, 116.000], ["M9", 143.640, 100.000], ["M9", 143.640, 101.778], ["M9", 143.640, 103.556], ["M9", 143.640, 105.333], ["M9", 143.640, 107.111], ["M9", 143.640, 108.889], ["M9", 143.640, 110.667], ["M9", 143.640, 112.444], ["M9", 143.640, 114.222], ["M9", 143.640, 116.000], ["M9", 138.240, 100.000], ["M9", 138.240, 101.778], ["M9", 138.240, 103.556], ["M9", 138.240, 105.333], ["M9", 138.240, 107.111], ["M9", 138.240, 108.889], ["M9", 138.240, 110.667], ["M9", 138.240, 112.444], ["M9", 138.240, 114.222], ["M9", 138.240, 116.000], ["M9", 186.840, 100.000], ["M9", 186.840, 101.778], ["M9", 186.840, 103.556], ["M9", 186.840, 105.333], ["M9", 186.840, 107.111], ["M9", 186.840, 108.889], ["M9", 186.840, 110.667], ["M9", 186.840, 112.444], ["M9", 186.840, 114.222], ["M9", 186.840, 116.000], ["M9", 181.440, 100.000], ["M9", 181.440, 101.778], ["M9", 181.440, 103.556], ["M9", 181.440, 105.333], ["M9", 181.440, 107.111], ["M9", 181.440, 108.889], ["M9", 181.440, 110.667], ["M9", 181.440, 112.444], ["M9", 181.440, 114.222], ["M9", 181.440, 116.000], ["M9", 176.040, 100.000], ["M9", 176.040, 101.778], ["M9", 176.040, 103.556], ["M9", 176.040, 105.333], ["M9", 176.040, 107.111], ["M9", 176.040, 108.889], ["M9", 176.040, 110.667], ["M9", 176.040, 112.444], ["M9", 176.040, 114.222], ["M9", 176.040, 116.000], ["M9", 41.040, 136.000], ["M9", 41.040, 137.778], ["M9", 41.040, 139.556], ["M9", 41.040, 141.333], ["M9", 41.040, 143.111], ["M9", 41.040, 144.889], ["M9", 41.040, 146.667], ["M9", 41.040, 148.444], ["M9", 41.040, 150.222], ["M9", 41.040, 152.000], ["M9", 35.640, 136.000], ["M9", 35.640, 137.778], ["M9", 35.640, 139.556], ["M9", 35.640, 141.333], ["M9", 35.640, 143.111], ["M9", 35.640, 144.889], ["M9", 35.640, 146.667], ["M9", 35.640, 148.444], ["M9", 35.640, 150.222], ["M9", 35.640, 152.000], ["M9", 30.240, 136.000], ["M9", 30.240, 137.778], ["M9", 30.240, 139.556], ["M9", 30.240, 141.333], ["M9", 30.240, 143.111], ["M9", 30.240, 144.889], ["M9", 30.240, 146.667], ["M9", 30.240, 148.444], ["M9", 30.240, 150.222], ["M9", 30.240, 152.000], ["M9", 78.840, 136.000], ["M9", 78.840, 137.778], ["M9", 78.840, 139.556], ["M9", 78.840, 141.333], ["M9", 78.840, 143.111], ["M9", 78.840, 144.889], ["M9", 78.840, 146.667], ["M9", 78.840, 148.444], ["M9", 78.840, 150.222], ["M9", 78.840, 152.000], ["M9", 73.440, 136.000], ["M9", 73.440, 137.778], ["M9", 73.440, 139.556], ["M9", 73.440, 141.333], ["M9", 73.440, 143.111], ["M9", 73.440, 144.889], ["M9", 73.440, 146.667], ["M9", 73.440, 148.444], ["M9", 73.440, 150.222], ["M9", 73.440, 152.000], ["M9", 68.040, 136.000], ["M9", 68.040, 137.778], ["M9", 68.040, 139.556], ["M9", 68.040, 141.333], ["M9", 68.040, 143.111], ["M9", 68.040, 144.889], ["M9", 68.040, 146.667], ["M9", 68.040, 148.444], ["M9", 68.040, 150.222], ["M9", 68.040, 152.000], ["M9", 111.240, 136.000], ["M9", 111.240, 137.778], ["M9", 111.240, 139.556], ["M9", 111.240, 141.333], ["M9", 111.240, 143.111], ["M9", 111.240, 144.889], ["M9", 111.240, 146.667], ["M9", 111.240, 148.444], ["M9", 111.240, 150.222], ["M9", 111.240, 152.000], ["M9", 105.840, 136.000], ["M9", 105.840, 137.778], ["M9", 105.840, 139.556], ["M9", 105.840, 141.333], ["M9", 105.840, 143.111], ["M9", 105.840, 144.889], ["M9", 105.840, 146.667], ["M9", 105.840, 148.444], ["M9", 105.840, 150.222], ["M9", 105.840, 152.000], ["M9", 100.440, 136.000], ["M9", 100.440, 137.778], ["M9", 100.440, 139.556], ["M9", 100.440, 141.333], ["M9", 100.440, 143.111], ["M9", 100.440, 144.889], ["M9", 100.440, 146.667], ["M9", 100.440, 148.444], ["M9", 100.440, 150.222], ["M9", 100.440, 152.000], ["M9", 149.040, 136.000], ["M9", 149.040, 137.778], ["M9", 149.040, 139.556], ["M9", 149.040, 141.333], ["M9", 149.040, 143.111], ["M9", 149.040, 144.889], ["M9", 149.040, 146.667], ["M9", 149.040, 148.444], ["M9", 149.040, 150.222], ["M9", 149.040, 152.000], ["M9", 143.640, 136.000], ["M9", 143.640, 137.778], ["M9", 143.640, 139.556], ["M9", 143.640, 141.333], ["M9", 143.640, 143.111], ["M9", 143.640, 144.889], ["M9", 143.640, 146.667], ["M9", 143.640, 148.444], ["M9", 143.640, 150.222], ["M9", 143.640, 152.000], ["M9", 138.240, 136.000], ["M9", 138.240, 137.778], ["M9", 138.240, 139.556], ["M9", 138.240, 141.333], ["M9", 138.240, 143.111], ["M9", 138.240, 144.889], ["M9", 138.240, 146.667], ["M9", 138.240, 148.444], ["M9", 138.240, 150.222], ["M9", 138.240, 152.000], ["M9", 186.840, 136.000], ["M9", 186.840, 137.778], ["M9", 186.840, 139.556], ["M9", 186.840, 141.333], ["M9", 186.840, 143.111], ["M9", 186.840, 144.889], ["M9", 186.840, 146.667], ["M9", 186.840, 148.444], ["M9", 186.840, 150.222], ["M9", 186.840, 152.000], ["M9", 181.440, 136.000], ["M9", 181.440, 137.778], ["M9", 181.440, 139.556], ["M9", 181.440, 141.333], ["M9", 181.440, 143.111], ["M9", 181.440, 144.889], ["M9", 181.440, 146.667], ["M9", 181.440, 148.444], ["M9", 181.440, 150.222], ["M9", 181.440, 152.000], ["M9", 176.040, 136.000], ["M9", 176.040, 137.778], ["M9", 176.040, 139.556], ["M9", 176.040, 141.333], ["M9", 176.040, 143.111], ["M9", 176.040, 144.889], ["M9", 176.040, 146.667], ["M9", 176.040, 148.444], ["M9", 176.040, 150.222], ["M9", 176.040, 152.000]]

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
