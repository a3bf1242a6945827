include = "signoff/hpt_top_s256.limits.toml"
design = "designs/hpt_top_s256.json"

[files]
synth = "build/s256/synth/hpt_top/hpt_top.v"
def = "build/s256/flow/hpt_top/6_final.def"
gds = "build/s256/flow/hpt_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/s256/hpt_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/s256/hpt_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/s256/hpt_top.shift.sdc"]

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
name = "fakeram7_256x256"
model = ["build/s256/src/rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/s256/src/rtl/models/fakeregfile_128x64.sv"]

# The released slice, placed four times, with the views of its routed layout.
[[macro]]
name = "hpt_slice"
lef = "build/flow/hpt_slice/views/hpt_slice.lef"
gds = "build/flow/hpt_slice/6_final.gds"
lib = { slow = "build/flow/hpt_slice/views/hpt_slice_ss.lib", typical = "build/flow/hpt_slice/views/hpt_slice_tt.lib", fast = "build/flow/hpt_slice/views/hpt_slice_ff.lib" }

# POWER
# Bump feed points on M9, as S256's layout flow prints them (make VARIANT=s256 top_power_sources).
[power]
sources.VDD = [["M9", 22.040, 3.610], ["M9", 22.040, 5.388], ["M9", 22.040, 7.166], ["M9", 22.040, 8.943], ["M9", 22.040, 10.721], ["M9", 22.040, 12.499], ["M9", 22.040, 14.277], ["M9", 22.040, 16.054], ["M9", 22.040, 17.832], ["M9", 22.040, 19.610], ["M9", 16.640, 3.610], ["M9", 16.640, 5.388], ["M9", 16.640, 7.166], ["M9", 16.640, 8.943], ["M9", 16.640, 10.721], ["M9", 16.640, 12.499], ["M9", 16.640, 14.277], ["M9", 16.640, 16.054], ["M9", 16.640, 17.832], ["M9", 16.640, 19.610], ["M9", 11.240, 3.610], ["M9", 11.240, 5.388], ["M9", 11.240, 7.166], ["M9", 11.240, 8.943], ["M9", 11.240, 10.721], ["M9", 11.240, 12.499], ["M9", 11.240, 14.277], ["M9", 11.240, 16.054], ["M9", 11.240, 17.832], ["M9", 11.240, 19.610], ["M9", 59.840, 3.610], ["M9", 59.840, 5.388], ["M9", 59.840, 7.166], ["M9", 59.840, 8.943], ["M9", 59.840, 10.721], ["M9", 59.840, 12.499], ["M9", 59.840, 14.277], ["M9", 59.840, 16.054], ["M9", 59.840, 17.832], ["M9", 59.840, 19.610], ["M9", 54.440, 3.610], ["M9", 54.440, 5.388], ["M9", 54.440, 7.166], ["M9", 54.440, 8.943], ["M9", 54.440, 10.721], ["M9", 54.440, 12.499], ["M9", 54.440, 14.277], ["M9", 54.440, 16.054], ["M9", 54.440, 17.832], ["M9", 54.440, 19.610], ["M9", 49.040, 3.610], ["M9", 49.040, 5.388], ["M9", 49.040, 7.166], ["M9", 49.040, 8.943], ["M9", 49.040, 10.721], ["M9", 49.040, 12.499], ["M9", 49.040, 14.277], ["M9", 49.040, 16.054], ["M9", 49.040, 17.832], ["M9", 49.040, 19.610], ["M9", 92.240, 3.610], ["M9", 92.240, 5.388], ["M9", 92.240, 7.166], ["M9", 92.240, 8.943], ["M9", 92.240, 10.721], ["M9", 92.240, 12.499], ["M9", 92.240, 14.277], ["M9", 92.240, 16.054], ["M9", 92.240, 17.832], ["M9", 92.240, 19.610], ["M9", 86.840, 3.610], ["M9", 86.840, 5.388], ["M9", 86.840, 7.166], ["M9", 86.840, 8.943], ["M9", 86.840, 10.721], ["M9", 86.840, 12.499], ["M9", 86.840, 14.277], ["M9", 86.840, 16.054], ["M9", 86.840, 17.832], ["M9", 86.840, 19.610], ["M9", 81.440, 3.610], ["M9", 81.440, 5.388], ["M9", 81.440, 7.166], ["M9", 81.440, 8.943], ["M9", 81.440, 10.721], ["M9", 81.440, 12.499], ["M9", 81.440, 14.277], ["M9", 81.440, 16.054], ["M9", 81.440, 17.832], ["M9", 81.440, 19.610], ["M9", 130.040, 3.610], ["M9", 130.040, 5.388], ["M9", 130.040, 7.166], ["M9", 130.040, 8.943], ["M9", 130.040, 10.721], ["M9", 130.040, 12.499], ["M9", 130.040, 14.277], ["M9", 130.040, 16.054], ["M9", 130.040, 17.832], ["M9", 130.040, 19.610], ["M9", 124.640, 3.610], ["M9", 124.640, 5.388], ["M9", 124.640, 7.166], ["M9", 124.640, 8.943], ["M9", 124.640, 10.721], ["M9", 124.640, 12.499], ["M9", 124.640, 14.277], ["M9", 124.640, 16.054], ["M9", 124.640, 17.832], ["M9", 124.640, 19.610], ["M9", 119.240, 3.610], ["M9", 119.240, 5.388], ["M9", 119.240, 7.166], ["M9", 119.240, 8.943], ["M9", 119.240, 10.721], ["M9", 119.240, 12.499], ["M9", 119.240, 14.277], ["M9", 119.240, 16.054], ["M9", 119.240, 17.832], ["M9", 119.240, 19.610], ["M9", 167.840, 3.610], ["M9", 167.840, 5.388], ["M9", 167.840, 7.166], ["M9", 167.840, 8.943], ["M9", 167.840, 10.721], ["M9", 167.840, 12.499], ["M9", 167.840, 14.277], ["M9", 167.840, 16.054], ["M9", 167.840, 17.832], ["M9", 167.840, 19.610], ["M9", 162.440, 3.610], ["M9", 162.440, 5.388], ["M9", 162.440, 7.166], ["M9", 162.440, 8.943], ["M9", 162.440, 10.721], ["M9", 162.440, 12.499], ["M9", 162.440, 14.277], ["M9", 162.440, 16.054], ["M9", 162.440, 17.832], ["M9", 162.440, 19.610], ["M9", 157.040, 3.610], ["M9", 157.040, 5.388], ["M9", 157.040, 7.166], ["M9", 157.040, 8.943], ["M9", 157.040, 10.721], ["M9", 157.040, 12.499], ["M9", 157.040, 14.277], ["M9", 157.040, 16.054], ["M9", 157.040, 17.832], ["M9", 157.040, 19.610], ["M9", 200.240, 3.610], ["M9", 200.240, 5.388], ["M9", 200.240, 7.166], ["M9", 200.240, 8.943], ["M9", 200.240, 10.721], ["M9", 200.240, 12.499], ["M9", 200.240, 14.277], ["M9", 200.240, 16.054], ["M9", 200.240, 17.832], ["M9", 200.240, 19.610], ["M9", 194.840, 3.610], ["M9", 194.840, 5.388], ["M9", 194.840, 7.166], ["M9", 194.840, 8.943], ["M9", 194.840, 10.721], ["M9", 194.840, 12.499], ["M9", 194.840, 14.277], ["M9", 194.840, 16.054], ["M9", 194.840, 17.832], ["M9", 194.840, 19.610], ["M9", 189.440, 3.610], ["M9", 189.440, 5.388], ["M9", 189.440, 7.166], ["M9", 189.440, 8.943], ["M9", 189.440, 10.721], ["M9", 189.440, 12.499], ["M9", 189.440, 14.277], ["M9", 189.440, 16.054], ["M9", 189.440, 17.832], ["M9", 189.440, 19.610], ["M9", 22.040, 39.610], ["M9", 22.040, 41.388], ["M9", 22.040, 43.166], ["M9", 22.040, 44.943], ["M9", 22.040, 46.721], ["M9", 22.040, 48.499], ["M9", 22.040, 50.277], ["M9", 22.040, 52.054], ["M9", 22.040, 53.832], ["M9", 22.040, 55.610], ["M9", 16.640, 39.610], ["M9", 16.640, 41.388], ["M9", 16.640, 43.166], ["M9", 16.640, 44.943], ["M9", 16.640, 46.721], ["M9", 16.640, 48.499], ["M9", 16.640, 50.277], ["M9", 16.640, 52.054], ["M9", 16.640, 53.832], ["M9", 16.640, 55.610], ["M9", 11.240, 39.610], ["M9", 11.240, 41.388], ["M9", 11.240, 43.166], ["M9", 11.240, 44.943], ["M9", 11.240, 46.721], ["M9", 11.240, 48.499], ["M9", 11.240, 50.277], ["M9", 11.240, 52.054], ["M9", 11.240, 53.832], ["M9", 11.240, 55.610], ["M9", 59.840, 39.610], ["M9", 59.840, 41.388], ["M9", 59.840, 43.166], ["M9", 59.840, 44.943], ["M9", 59.840, 46.721], ["M9", 59.840, 48.499], ["M9", 59.840, 50.277], ["M9", 59.840, 52.054], ["M9", 59.840, 53.832], ["M9", 59.840, 55.610], ["M9", 54.440, 39.610], ["M9", 54.440, 41.388], ["M9", 54.440, 43.166], ["M9", 54.440, 44.943], ["M9", 54.440, 46.721], ["M9", 54.440, 48.499], ["M9", 54.440, 50.277], ["M9", 54.440, 52.054], ["M9", 54.440, 53.832], ["M9", 54.440, 55.610], ["M9", 49.040, 39.610], ["M9", 49.040, 41.388], ["M9", 49.040, 43.166], ["M9", 49.040, 44.943], ["M9", 49.040, 46.721], ["M9", 49.040, 48.499], ["M9", 49.040, 50.277], ["M9", 49.040, 52.054], ["M9", 49.040, 53.832], ["M9", 49.040, 55.610], ["M9", 92.240, 39.610], ["M9", 92.240, 41.388], ["M9", 92.240, 43.166], ["M9", 92.240, 44.943], ["M9", 92.240, 46.721], ["M9", 92.240, 48.499], ["M9", 92.240, 50.277], ["M9", 92.240, 52.054], ["M9", 92.240, 53.832], ["M9", 92.240, 55.610], ["M9", 86.840, 39.610], ["M9", 86.840, 41.388], ["M9", 86.840, 43.166], ["M9", 86.840, 44.943], ["M9", 86.840, 46.721], ["M9", 86.840, 48.499], ["M9", 86.840, 50.277], ["M9", 86.840, 52.054], ["M9", 86.840, 53.832], ["M9", 86.840, 55.610], ["M9", 81.440, 39.610], ["M9", 81.440, 41.388], ["M9", 81.440, 43.166], ["M9", 81.440, 44.943], ["M9", 81.440, 46.721], ["M9", 81.440, 48.499], ["M9", 81.440, 50.277], ["M9", 81.440, 52.054], ["M9", 81.440, 53.832], ["M9", 81.440, 55.610], ["M9", 130.040, 39.610], ["M9", 130.040, 41.388], ["M9", 130.040, 43.166], ["M9", 130.040, 44.943], ["M9", 130.040, 46.721], ["M9", 130.040, 48.499], ["M9", 130.040, 50.277], ["M9", 130.040, 52.054], ["M9", 130.040, 53.832], ["M9", 130.040, 55.610], ["M9", 124.640, 39.610], ["M9", 124.640, 41.388], ["M9", 124.640, 43.166], ["M9", 124.640, 44.943], ["M9", 124.640, 46.721], ["M9", 124.640, 48.499], ["M9", 124.640, 50.277], ["M9", 124.640, 52.054], ["M9", 124.640, 53.832], ["M9", 124.640, 55.610], ["M9", 119.240, 39.610], ["M9", 119.240, 41.388], ["M9", 119.240, 43.166], ["M9", 119.240, 44.943], ["M9", 119.240, 46.721], ["M9", 119.240, 48.499], ["M9", 119.240, 50.277], ["M9", 119.240, 52.054], ["M9", 119.240, 53.832], ["M9", 119.240, 55.610], ["M9", 167.840, 39.610], ["M9", 167.840, 41.388], ["M9", 167.840, 43.166], ["M9", 167.840, 44.943], ["M9", 167.840, 46.721], ["M9", 167.840, 48.499], ["M9", 167.840, 50.277], ["M9", 167.840, 52.054], ["M9", 167.840, 53.832], ["M9", 167.840, 55.610], ["M9", 162.440, 39.610], ["M9", 162.440, 41.388], ["M9", 162.440, 43.166], ["M9", 162.440, 44.943], ["M9", 162.440, 46.721], ["M9", 162.440, 48.499], ["M9", 162.440, 50.277], ["M9", 162.440, 52.054], ["M9", 162.440, 53.832], ["M9", 162.440, 55.610], ["M9", 157.040, 39.610], ["M9", 157.040, 41.388], ["M9", 157.040, 43.166], ["M9", 157.040, 44.943], ["M9", 157.040, 46.721], ["M9", 157.040, 48.499], ["M9", 157.040, 50.277], ["M9", 157.040, 52.054], ["M9", 157.040, 53.832], ["M9", 157.040, 55.610], ["M9", 200.240, 39.610], ["M9", 200.240, 41.388], ["M9", 200.240, 43.166], ["M9", 200.240, 44.943], ["M9", 200.240, 46.721], ["M9", 200.240, 48.499], ["M9", 200.240, 50.277], ["M9", 200.240, 52.054], ["M9", 200.240, 53.832], ["M9", 200.240, 55.610], ["M9", 194.840, 39.610], ["M9", 194.840, 41.388], ["M9", 194.840, 43.166], ["M9", 194.840, 44.943], ["M9", 194.840, 46.721], ["M9", 194.840, 48.499], ["M9", 194.840, 50.277], ["M9", 194.840, 52.054], ["M9", 194.840, 53.832], ["M9", 194.840, 55.610], ["M9", 189.440, 39.610], ["M9", 189.440, 41.388], ["M9", 189.440, 43.166], ["M9", 189.440, 44.943], ["M9", 189.440, 46.721], ["M9", 189.440, 48.499], ["M9", 189.440, 50.277], ["M9", 189.440, 52.054], ["M9", 189.440, 53.832], ["M9", 189.440, 55.610], ["M9", 22.040, 75.610], ["M9", 22.040, 77.388], ["M9", 22.040, 79.166], ["M9", 22.040, 80.943], ["M9", 22.040, 82.721], ["M9", 22.040, 84.499], ["M9", 22.040, 86.277], ["M9", 22.040, 88.054], ["M9", 22.040, 89.832], ["M9", 22.040, 91.610], ["M9", 16.640, 75.610], ["M9", 16.640, 77.388], ["M9", 16.640, 79.166], ["M9", 16.640, 80.943], ["M9", 16.640, 82.721], ["M9", 16.640, 84.499], ["M9", 16.640, 86.277], ["M9", 16.640, 88.054], ["M9", 16.640, 89.832], ["M9", 16.640, 91.610], ["M9", 11.240, 75.610], ["M9", 11.240, 77.388], ["M9", 11.240, 79.166], ["M9", 11.240, 80.943], ["M9", 11.240, 82.721], ["M9", 11.240, 84.499], ["M9", 11.240, 86.277], ["M9", 11.240, 88.054], ["M9", 11.240, 89.832], ["M9", 11.240, 91.610], ["M9", 59.840, 75.610], ["M9", 59.840, 77.388], ["M9", 59.840, 79.166], ["M9", 59.840, 80.943], ["M9", 59.840, 82.721], ["M9", 59.840, 84.499], ["M9", 59.840, 86.277], ["M9", 59.840, 88.054], ["M9", 59.840, 89.832], ["M9", 59.840, 91.610], ["M9", 54.440, 75.610], ["M9", 54.440, 77.388], ["M9", 54.440, 79.166], ["M9", 54.440, 80.943], ["M9", 54.440, 82.721], ["M9", 54.440, 84.499], ["M9", 54.440, 86.277], ["M9", 54.440, 88.054], ["M9", 54.440, 89.832], ["M9", 54.440, 91.610], ["M9", 49.040, 75.610], ["M9", 49.040, 77.388], ["M9", 49.040, 79.166], ["M9", 49.040, 80.943], ["M9", 49.040, 82.721], ["M9", 49.040, 84.499], ["M9", 49.040, 86.277], ["M9", 49.040, 88.054], ["M9", 49.040, 89.832], ["M9", 49.040, 91.610], ["M9", 92.240, 75.610], ["M9", 92.240, 77.388], ["M9", 92.240, 79.166], ["M9", 92.240, 80.943], ["M9", 92.240, 82.721], ["M9", 92.240, 84.499], ["M9", 92.240, 86.277], ["M9", 92.240, 88.054], ["M9", 92.240, 89.832], ["M9", 92.240, 91.610], ["M9", 86.840, 75.610], ["M9", 86.840, 77.388], ["M9", 86.840, 79.166], ["M9", 86.840, 80.943], ["M9", 86.840, 82.721], ["M9", 86.840, 84.499], ["M9", 86.840, 86.277], ["M9", 86.840, 88.054], ["M9", 86.840, 89.832], ["M9", 86.840, 91.610], ["M9", 81.440, 75.610], ["M9", 81.440, 77.388], ["M9", 81.440, 79.166], ["M9", 81.440, 80.943], ["M9", 81.440, 82.721], ["M9", 81.440, 84.499], ["M9", 81.440, 86.277], ["M9", 81.440, 88.054], ["M9", 81.440, 89.832], ["M9", 81.440, 91.610], ["M9", 130.040, 75.610], ["M9", 130.040, 77.388], ["M9", 130.040, 79.166], ["M9", 130.040, 80.943], ["M9", 130.040, 82.721], ["M9", 130.040, 84.499], ["M9", 130.040, 86.277], ["M9", 130.040, 88.054], ["M9", 130.040, 89.832], ["M9", 130.040, 91.610], ["M9", 124.640, 75.610], ["M9", 124.640, 77.388], ["M9", 124.640, 79.166], ["M9", 124.640, 80.943], ["M9", 124.640, 82.721], ["M9", 124.640, 84.499], ["M9", 124.640, 86.277], ["M9", 124.640, 88.054], ["M9", 124.640, 89.832], ["M9", 124.640, 91.610], ["M9", 119.240, 75.610], ["M9", 119.240, 77.388], ["M9", 119.240, 79.166], ["M9", 119.240, 80.943], ["M9", 119.240, 82.721], ["M9", 119.240, 84.499], ["M9", 119.240, 86.277], ["M9", 119.240, 88.054], ["M9", 119.240, 89.832], ["M9", 119.240, 91.610], ["M9", 167.840, 75.610], ["M9", 167.840, 77.388], ["M9", 167.840, 79.166], ["M9", 167.840, 80.943], ["M9", 167.840, 82.721], ["M9", 167.840, 84.499], ["M9", 167.840, 86.277], ["M9", 167.840, 88.054], ["M9", 167.840, 89.832], ["M9", 167.840, 91.610], ["M9", 162.440, 75.610], ["M9", 162.440, 77.388], ["M9", 162.440, 79.166], ["M9", 162.440, 80.943], ["M9", 162.440, 82.721], ["M9", 162.440, 84.499], ["M9", 162.440, 86.277], ["M9", 162.440, 88.054], ["M9", 162.440, 89.832], ["M9", 162.440, 91.610], ["M9", 157.040, 75.610], ["M9", 157.040, 77.388], ["M9", 157.040, 79.166], ["M9", 157.040, 80.943], ["M9", 157.040, 82.721], ["M9", 157.040, 84.499], ["M9", 157.040, 86.277], ["M9", 157.040, 88.054], ["M9", 157.040, 89.832], ["M9", 157.040, 91.610], ["M9", 200.240, 75.610], ["M9", 200.240, 77.388], ["M9", 200.240, 79.166], ["M9", 200.240, 80.943], ["M9", 200.240, 82.721], ["M9", 200.240, 84.499], ["M9", 200.240, 86.277], ["M9", 200.240, 88.054], ["M9", 200.240, 89.832], ["M9", 200.240, 91.610], ["M9", 194.840, 75.610], ["M9", 194.840, 77.388], ["M9", 194.840, 79.166], ["M9", 194.840, 80.943], ["M9", 194.840, 82.721], ["M9", 194.840, 84.499], ["M9", 194.840, 86.277], ["M9", 194.840, 88.054], ["M9", 194.840, 89.832], ["M9", 194.840, 91.610], ["M9", 189.440, 75.610], ["M9", 189.440, 77.388], ["M9", 189.440, 79.166], ["M9", 189.440, 80.943], ["M9", 189.440, 82.721], ["M9", 189.440, 84.499], ["M9", 189.440, 86.277], ["M9", 189.440, 88.054], ["M9", 189.440, 89.832], ["M9", 189.440, 91.610], ["M9", 22.040, 111.610], ["M9", 22.040, 113.388], ["M9", 22.040, 115.166], ["M9", 22.040, 116.943], ["M9", 22.040, 118.721], ["M9", 22.040, 120.499], ["M9", 22.040, 122.277], ["M9", 22.040, 124.054], ["M9", 22.040, 125.832], ["M9", 22.040, 127.610], ["M9", 16.640, 111.610], ["M9", 16.640, 113.388], ["M9", 16.640, 115.166], ["M9", 16.640, 116.943], ["M9", 16.640, 118.721], ["M9", 16.640, 120.499], ["M9", 16.640, 122.277], ["M9", 16.640, 124.054], ["M9", 16.640, 125.832], ["M9", 16.640, 127.610], ["M9", 11.240, 111.610], ["M9", 11.240, 113.388], ["M9", 11.240, 115.166], ["M9", 11.240, 116.943], ["M9", 11.240, 118.721], ["M9", 11.240, 120.499], ["M9", 11.240, 122.277], ["M9", 11.240, 124.054], ["M9", 11.240, 125.832], ["M9", 11.240, 127.610], ["M9", 59.840, 111.610], ["M9", 59.840, 113.388], ["M9", 59.840, 115.166], ["M9", 59.840, 116.943], ["M9", 59.840, 118.721], ["M9", 59.840, 120.499], ["M9", 59.840, 122.277], ["M9", 59.840, 124.054], ["M9", 59.840, 125.832], ["M9", 59.840, 127.610], ["M9", 54.440, 111.610], ["M9", 54.440, 113.388], ["M9", 54.440, 115.166], ["M9", 54.440, 116.943], ["M9", 54.440, 118.721], ["M9", 54.440, 120.499], ["M9", 54.440, 122.277], ["M9", 54.440, 124.054], ["M9", 54.440, 125.832], ["M9", 54.440, 127.610], ["M9", 49.040, 111.610], ["M9", 49.040, 113.388], ["M9", 49.040, 115.166], ["M9", 49.040, 116.943], ["M9", 49.040, 118.721], ["M9", 49.040, 120.499], ["M9", 49.040, 122.277], ["M9", 49.040, 124.054], ["M9", 49.040, 125.832], ["M9", 49.040, 127.610], ["M9", 92.240, 111.610], ["M9", 92.240, 113.388], ["M9", 92.240, 115.166], ["M9", 92.240, 116.943], ["M9", 92.240, 118.721], ["M9", 92.240, 120.499], ["M9", 92.240, 122.277], ["M9", 92.240, 124.054], ["M9", 92.240, 125.832], ["M9", 92.240, 127.610], ["M9", 86.840, 111.610], ["M9", 86.840, 113.388], ["M9", 86.840, 115.166], ["M9", 86.840, 116.943], ["M9", 86.840, 118.721], ["M9", 86.840, 120.499], ["M9", 86.840, 122.277], ["M9", 86.840, 124.054], ["M9", 86.840, 125.832], ["M9", 86.840, 127.610], ["M9", 81.440, 111.610], ["M9", 81.440, 113.388], ["M9", 81.440, 115.166], ["M9", 81.440, 116.943], ["M9", 81.440, 118.721], ["M9", 81.440, 120.499], ["M9", 81.440, 122.277], ["M9", 81.440, 124.054], ["M9", 81.440, 125.832], ["M9", 81.440, 127.610], ["M9", 130.040, 111.610], ["M9", 130.040, 113.388], ["M9", 130.040, 115.166], ["M9", 130.040, 116.943], ["M9", 130.040, 118.721], ["M9", 130.040, 120.499], ["M9", 130.040, 122.277], ["M9", 130.040, 124.054], ["M9", 130.040, 125.832], ["M9", 130.040, 127.610], ["M9", 124.640, 111.610], ["M9", 124.640, 113.388], ["M9", 124.640, 115.166], ["M9", 124.640, 116.943], ["M9", 124.640, 118.721], ["M9", 124.640, 120.499], ["M9", 124.640, 122.277], ["M9", 124.640, 124.054], ["M9", 124.640, 125.832], ["M9", 124.640, 127.610], ["M9", 119.240, 111.610], ["M9", 119.240, 113.388], ["M9", 119.240, 115.166], ["M9", 119.240, 116.943], ["M9", 119.240, 118.721], ["M9", 119.240, 120.499], ["M9", 119.240, 122.277], ["M9", 119.240, 124.054], ["M9", 119.240, 125.832], ["M9", 119.240, 127.610], ["M9", 167.840, 111.610], ["M9", 167.840, 113.388], ["M9", 167.840, 115.166], ["M9", 167.840, 116.943], ["M9", 167.840, 118.721], ["M9", 167.840, 120.499], ["M9", 167.840, 122.277], ["M9", 167.840, 124.054], ["M9", 167.840, 125.832], ["M9", 167.840, 127.610], ["M9", 162.440, 111.610], ["M9", 162.440, 113.388], ["M9", 162.440, 115.166], ["M9", 162.440, 116.943], ["M9", 162.440, 118.721], ["M9", 162.440, 120.499], ["M9", 162.440, 122.277], ["M9", 162.440, 124.054], ["M9", 162.440, 125.832], ["M9", 162.440, 127.610], ["M9", 157.040, 111.610], ["M9", 157.040, 113.388], ["M9", 157.040, 115.166], ["M9", 157.040, 116.943], ["M9", 157.040, 118.721], ["M9", 157.040, 120.499], ["M9", 157.040, 122.277], ["M9", 157.040, 124.054], ["M9", 157.040, 125.832], ["M9", 157.040, 127.610], ["M9", 200.240, 111.610], ["M9", 200.240, 113.388], ["M9", 200.240, 115.166], ["M9", 200.240, 116.943], ["M9", 200.240, 118.721], ["M9", 200.240, 120.499], ["M9", 200.240, 122.277], ["M9", 200.240, 124.054], ["M9", 200.240, 125.832], ["M9", 200.240, 127.610], ["M9", 194.840, 111.610], ["M9", 194.840, 113.388], ["M9", 194.840, 115.166], ["M9", 194.840, 116.943], ["M9", 194.840, 118.721], ["M9", 194.840, 120.499], ["M9", 194.840, 122.277], ["M9", 194.840, 124.054], ["M9", 194.840, 125.832], ["M9", 194.840, 127.610], ["M9", 189.440, 111.610], ["M9", 189.440, 113.388], ["M9", 189.440, 115.166], ["M9", 189.440, 116.943], ["M9", 189.440, 118.721], ["M9", 189.440, 120.499], ["M9", 189.440, 122.277], ["M9", 189.440, 124.054], ["M9", 189.440, 125.832], ["M9", 189.440, 127.610], ["M9", 22.040, 147.610], ["M9", 22.040, 149.388], ["M9", 22.040, 151.166], ["M9", 22.040, 152.943], ["M9", 22.040, 154.721], ["M9", 22.040, 156.499], ["M9", 22.040, 158.277], ["M9", 22.040, 160.054], ["M9", 22.040, 161.832], ["M9", 22.040, 163.610], ["M9", 16.640, 147.610], ["M9", 16.640, 149.388], ["M9", 16.640, 151.166], ["M9", 16.640, 152.943], ["M9", 16.640, 154.721], ["M9", 16.640, 156.499], ["M9", 16.640, 158.277], ["M9", 16.640, 160.054], ["M9", 16.640, 161.832], ["M9", 16.640, 163.610], ["M9", 11.240, 147.610], ["M9", 11.240, 149.388], ["M9", 11.240, 151.166], ["M9", 11.240, 152.943], ["M9", 11.240, 154.721], ["M9", 11.240, 156.499], ["M9", 11.240, 158.277], ["M9", 11.240, 160.054], ["M9", 11.240, 161.832], ["M9", 11.240, 163.610], ["M9", 59.840, 147.610], ["M9", 59.840, 149.388], ["M9", 59.840, 151.166], ["M9", 59.840, 152.943], ["M9", 59.840, 154.721], ["M9", 59.840, 156.499], ["M9", 59.840, 158.277], ["M9", 59.840, 160.054], ["M9", 59.840, 161.832], ["M9", 59.840, 163.610], ["M9", 54.440, 147.610], ["M9", 54.440, 149.388], ["M9", 54.440, 151.166], ["M9", 54.440, 152.943], ["M9", 54.440, 154.721], ["M9", 54.440, 156.499], ["M9", 54.440, 158.277], ["M9", 54.440, 160.054], ["M9", 54.440, 161.832], ["M9", 54.440, 163.610], ["M9", 49.040, 147.610], ["M9", 49.040, 149.388], ["M9", 49.040, 151.166], ["M9", 49.040, 152.943], ["M9", 49.040, 154.721], ["M9", 49.040, 156.499], ["M9", 49.040, 158.277], ["M9", 49.040, 160.054], ["M9", 49.040, 161.832], ["M9", 49.040, 163.610], ["M9", 92.240, 147.610], ["M9", 92.240, 149.388], ["M9", 92.240, 151.166], ["M9", 92.240, 152.943], ["M9", 92.240, 154.721], ["M9", 92.240, 156.499], ["M9", 92.240, 158.277], ["M9", 92.240, 160.054], ["M9", 92.240, 161.832], ["M9", 92.240, 163.610], ["M9", 86.840, 147.610], ["M9", 86.840, 149.388], ["M9", 86.840, 151.166], ["M9", 86.840, 152.943], ["M9", 86.840, 154.721], ["M9", 86.840, 156.499], ["M9", 86.840, 158.277], ["M9", 86.840, 160.054], ["M9", 86.840, 161.832], ["M9", 86.840, 163.610], ["M9", 81.440, 147.610], ["M9", 81.440, 149.388], ["M9", 81.440, 151.166], ["M9", 81.440, 152.943], ["M9", 81.440, 154.721], ["M9", 81.440, 156.499], ["M9", 81.440, 158.277], ["M9", 81.440, 160.054], ["M9", 81.440, 161.832], ["M9", 81.440, 163.610], ["M9", 130.040, 147.610], ["M9", 130.040, 149.388], ["M9", 130.040, 151.166], ["M9", 130.040, 152.943], ["M9", 130.040, 154.721], ["M9", 130.040, 156.499], ["M9", 130.040, 158.277], ["M9", 130.040, 160.054], ["M9", 130.040, 161.832], ["M9", 130.040, 163.610], ["M9", 124.640, 147.610], ["M9", 124.640, 149.388], ["M9", 124.640, 151.166], ["M9", 124.640, 152.943], ["M9", 124.640, 154.721], ["M9", 124.640, 156.499], ["M9", 124.640, 158.277], ["M9", 124.640, 160.054], ["M9", 124.640, 161.832], ["M9", 124.640, 163.610], ["M9", 119.240, 147.610], ["M9", 119.240, 149.388], ["M9", 119.240, 151.166], ["M9", 119.240, 152.943], ["M9", 119.240, 154.721], ["M9", 119.240, 156.499], ["M9", 119.240, 158.277], ["M9", 119.240, 160.054], ["M9", 119.240, 161.832], ["M9", 119.240, 163.610], ["M9", 167.840, 147.610], ["M9", 167.840, 149.388], ["M9", 167.840, 151.166], ["M9", 167.840, 152.943], ["M9", 167.840, 154.721], ["M9", 167.840, 156.499], ["M9", 167.840, 158.277], ["M9", 167.840, 160.054], ["M9", 167.840, 161.832], ["M9", 167.840, 163.610], ["M9", 162.440, 147.610], ["M9", 162.440, 149.388], ["M9", 162.440, 151.166], ["M9", 162.440, 152.943], ["M9", 162.440, 154.721], ["M9", 162.440, 156.499], ["M9", 162.440, 158.277], ["M9", 162.440, 160.054], ["M9", 162.440, 161.832], ["M9", 162.440, 163.610], ["M9", 157.040, 147.610], ["M9", 157.040, 149.388], ["M9", 157.040, 151.166], ["M9", 157.040, 152.943], ["M9", 157.040, 154.721], ["M9", 157.040, 156.499], ["M9", 157.040, 158.277], ["M9", 157.040, 160.054], ["M9", 157.040, 161.832], ["M9", 157.040, 163.610], ["M9", 200.240, 147.610], ["M9", 200.240, 149.388], ["M9", 200.240, 151.166], ["M9", 200.240, 152.943], ["M9", 200.240, 154.721], ["M9", 200.240, 156.499], ["M9", 200.240, 158.277], ["M9", 200.240, 160.054], ["M9", 200.240, 161.832], ["M9", 200.240, 163.610], ["M9", 194.840, 147.610], ["M9", 194.840, 149.388], ["M9", 194.840, 151.166], ["M9", 194.840, 152.943], ["M9", 194.840, 154.721], ["M9", 194.840, 156.499], ["M9", 194.840, 158.277], ["M9", 194.840, 160.054], ["M9", 194.840, 161.832], ["M9", 194.840, 163.610], ["M9", 189.440, 147.610], ["M9", 189.440, 149.388], ["M9", 189.440, 151.166], ["M9", 189.440, 152.943], ["M9", 189.440, 154.721], ["M9", 189.440, 156.499], ["M9", 189.440, 158.277], ["M9", 189.440, 160.054], ["M9", 189.440, 161.832], ["M9", 189.440, 163.610]]
sources.VSS = [["M9", 41.040, 21.610], ["M9", 41.040, 23.388], ["M9", 41.040, 25.166], ["M9", 41.040, 26.943], ["M9", 41.040, 28.721], ["M9", 41.040, 30.499], ["M9", 41.040, 32.277], ["M9", 41.040, 34.054], ["M9", 41.040, 35.832], ["M9", 41.040, 37.610], ["M9", 35.640, 21.610], ["M9", 35.640, 23.388], ["M9", 35.640, 25.166], ["M9", 35.640, 26.943], ["M9", 35.640, 28.721], ["M9", 35.640, 30.499], ["M9", 35.640, 32.277], ["M9", 35.640, 34.054], ["M9", 35.640, 35.832], ["M9", 35.640, 37.610], ["M9", 30.240, 21.610], ["M9", 30.240, 23.388], ["M9", 30.240, 25.166], ["M9", 30.240, 26.943], ["M9", 30.240, 28.721], ["M9", 30.240, 30.499], ["M9", 30.240, 32.277], ["M9", 30.240, 34.054], ["M9", 30.240, 35.832], ["M9", 30.240, 37.610], ["M9", 73.440, 21.610], ["M9", 73.440, 23.388], ["M9", 73.440, 25.166], ["M9", 73.440, 26.943], ["M9", 73.440, 28.721], ["M9", 73.440, 30.499], ["M9", 73.440, 32.277], ["M9", 73.440, 34.054], ["M9", 73.440, 35.832], ["M9", 73.440, 37.610], ["M9", 68.040, 21.610], ["M9", 68.040, 23.388], ["M9", 68.040, 25.166], ["M9", 68.040, 26.943], ["M9", 68.040, 28.721], ["M9", 68.040, 30.499], ["M9", 68.040, 32.277], ["M9", 68.040, 34.054], ["M9", 68.040, 35.832], ["M9", 68.040, 37.610], ["M9", 62.640, 21.610], ["M9", 62.640, 23.388], ["M9", 62.640, 25.166], ["M9", 62.640, 26.943], ["M9", 62.640, 28.721], ["M9", 62.640, 30.499], ["M9", 62.640, 32.277], ["M9", 62.640, 34.054], ["M9", 62.640, 35.832], ["M9", 62.640, 37.610], ["M9", 111.240, 21.610], ["M9", 111.240, 23.388], ["M9", 111.240, 25.166], ["M9", 111.240, 26.943], ["M9", 111.240, 28.721], ["M9", 111.240, 30.499], ["M9", 111.240, 32.277], ["M9", 111.240, 34.054], ["M9", 111.240, 35.832], ["M9", 111.240, 37.610], ["M9", 105.840, 21.610], ["M9", 105.840, 23.388], ["M9", 105.840, 25.166], ["M9", 105.840, 26.943], ["M9", 105.840, 28.721], ["M9", 105.840, 30.499], ["M9", 105.840, 32.277], ["M9", 105.840, 34.054], ["M9", 105.840, 35.832], ["M9", 105.840, 37.610], ["M9", 100.440, 21.610], ["M9", 100.440, 23.388], ["M9", 100.440, 25.166], ["M9", 100.440, 26.943], ["M9", 100.440, 28.721], ["M9", 100.440, 30.499], ["M9", 100.440, 32.277], ["M9", 100.440, 34.054], ["M9", 100.440, 35.832], ["M9", 100.440, 37.610], ["M9", 149.040, 21.610], ["M9", 149.040, 23.388], ["M9", 149.040, 25.166], ["M9", 149.040, 26.943], ["M9", 149.040, 28.721], ["M9", 149.040, 30.499], ["M9", 149.040, 32.277], ["M9", 149.040, 34.054], ["M9", 149.040, 35.832], ["M9", 149.040, 37.610], ["M9", 143.640, 21.610], ["M9", 143.640, 23.388], ["M9", 143.640, 25.166], ["M9", 143.640, 26.943], ["M9", 143.640, 28.721], ["M9", 143.640, 30.499], ["M9", 143.640, 32.277], ["M9", 143.640, 34.054], ["M9", 143.640, 35.832], ["M9", 143.640, 37.610], ["M9", 138.240, 21.610], ["M9", 138.240, 23.388], ["M9", 138.240, 25.166], ["M9", 138.240, 26.943], ["M9", 138.240, 28.721], ["M9", 138.240, 30.499], ["M9", 138.240, 32.277], ["M9", 138.240, 34.054], ["M9", 138.240, 35.832], ["M9", 138.240, 37.610], ["M9", 181.440, 21.610], ["M9", 181.440, 23.388], ["M9", 181.440, 25.166], ["M9", 181.440, 26.943], ["M9", 181.440, 28.721], ["M9", 181.440, 30.499], ["M9", 181.440, 32.277], ["M9", 181.440, 34.054], ["M9", 181.440, 35.832], ["M9", 181.440, 37.610], ["M9", 176.040, 21.610], ["M9", 176.040, 23.388], ["M9", 176.040, 25.166], ["M9", 176.040, 26.943], ["M9", 176.040, 28.721], ["M9", 176.040, 30.499], ["M9", 176.040, 32.277], ["M9", 176.040, 34.054], ["M9", 176.040, 35.832], ["M9", 176.040, 37.610], ["M9", 170.640, 21.610], ["M9", 170.640, 23.388], ["M9", 170.640, 25.166], ["M9", 170.640, 26.943], ["M9", 170.640, 28.721], ["M9", 170.640, 30.499], ["M9", 170.640, 32.277], ["M9", 170.640, 34.054], ["M9", 170.640, 35.832], ["M9", 170.640, 37.610], ["M9", 41.040, 57.610], ["M9", 41.040, 59.388], ["M9", 41.040, 61.166], ["M9", 41.040, 62.943], ["M9", 41.040, 64.721], ["M9", 41.040, 66.499], ["M9", 41.040, 68.277], ["M9", 41.040, 70.054], ["M9", 41.040, 71.832], ["M9", 41.040, 73.610], ["M9", 35.640, 57.610], ["M9", 35.640, 59.388], ["M9", 35.640, 61.166], ["M9", 35.640, 62.943], ["M9", 35.640, 64.721], ["M9", 35.640, 66.499], ["M9", 35.640, 68.277], ["M9", 35.640, 70.054], ["M9", 35.640, 71.832], ["M9", 35.640, 73.610], ["M9", 30.240, 57.610], ["M9", 30.240, 59.388], ["M9", 30.240, 61.166], ["M9", 30.240, 62.943], ["M9", 30.240, 64.721], ["M9", 30.240, 66.499], ["M9", 30.240, 68.277], ["M9", 30.240, 70.054], ["M9", 30.240, 71.832], ["M9", 30.240, 73.610], ["M9", 73.440, 57.610], ["M9", 73.440, 59.388], ["M9", 73.440, 61.166], ["M9", 73.440, 62.943], ["M9", 73.440, 64.721], ["M9", 73.440, 66.499], ["M9", 73.440, 68.277], ["M9", 73.440, 70.054], ["M9", 73.440, 71.832], ["M9", 73.440, 73.610], ["M9", 68.040, 57.610], ["M9", 68.040, 59.388], ["M9", 68.040, 61.166], ["M9", 68.040, 62.943], ["M9", 68.040, 64.721], ["M9", 68.040, 66.499], ["M9", 68.040, 68.277], ["M9", 68.040, 70.054], ["M9", 68.040, 71.832], ["M9", 68.040, 73.610], ["M9", 62.640, 57.610], ["M9", 62.640, 59.388], ["M9", 62.640, 61.166], ["M9", 62.640, 62.943], ["M9", 62.640, 64.721], ["M9", 62.640, 66.499], ["M9", 62.640, 68.277], ["M9", 62.640, 70.054], ["M9", 62.640, 71.832], ["M9", 62.640, 73.610], ["M9", 111.240, 57.610], ["M9", 111.240, 59.388], ["M9", 111.240, 61.166], ["M9", 111.240, 62.943], ["M9", 111.240, 64.721], ["M9", 111.240, 66.499], ["M9", 111.240, 68.277], ["M9", 111.240, 70.054], ["M9", 111.240, 71.832], ["M9", 111.240, 73.610], ["M9", 105.840, 57.610], ["M9", 105.840, 59.388], ["M9", 105.840, 61.166], ["M9", 105.840, 62.943], ["M9", 105.840, 64.721], ["M9", 105.840, 66.499], ["M9", 105.840, 68.277], ["M9", 105.840, 70.054], ["M9", 105.840, 71.832], ["M9", 105.840, 73.610], ["M9", 100.440, 57.610], ["M9", 100.440, 59.388], ["M9", 100.440, 61.166], ["M9", 100.440, 62.943], ["M9", 100.440, 64.721], ["M9", 100.440, 66.499], ["M9", 100.440, 68.277], ["M9", 100.440, 70.054], ["M9", 100.440, 71.832], ["M9", 100.440, 73.610], ["M9", 149.040, 57.610], ["M9", 149.040, 59.388], ["M9", 149.040, 61.166], ["M9", 149.040, 62.943], ["M9", 149.040, 64.721], ["M9", 149.040, 66.499], ["M9", 149.040, 68.277], ["M9", 149.040, 70.054], ["M9", 149.040, 71.832], ["M9", 149.040, 73.610], ["M9", 143.640, 57.610], ["M9", 143.640, 59.388], ["M9", 143.640, 61.166], ["M9", 143.640, 62.943], ["M9", 143.640, 64.721], ["M9", 143.640, 66.499], ["M9", 143.640, 68.277], ["M9", 143.640, 70.054], ["M9", 143.640, 71.832], ["M9", 143.640, 73.610], ["M9", 138.240, 57.610], ["M9", 138.240, 59.388], ["M9", 138.240, 61.166], ["M9", 138.240, 62.943], ["M9", 138.240, 64.721], ["M9", 138.240, 66.499], ["M9", 138.240, 68.277], ["M9", 138.240, 70.054], ["M9", 138.240, 71.832], ["M9", 138.240, 73.610], ["M9", 181.440, 57.610], ["M9", 181.440, 59.388], ["M9", 181.440, 61.166], ["M9", 181.440, 62.943], ["M9", 181.440, 64.721], ["M9", 181.440, 66.499], ["M9", 181.440, 68.277], ["M9", 181.440, 70.054], ["M9", 181.440, 71.832], ["M9", 181.440, 73.610], ["M9", 176.040, 57.610], ["M9", 176.040, 59.388], ["M9", 176.040, 61.166], ["M9", 176.040, 62.943], ["M9", 176.040, 64.721], ["M9", 176.040, 66.499], ["M9", 176.040, 68.277], ["M9", 176.040, 70.054], ["M9", 176.040, 71.832], ["M9", 176.040, 73.610], ["M9", 170.640, 57.610], ["M9", 170.640, 59.388], ["M9", 170.640, 61.166], ["M9", 170.640, 62.943], ["M9", 170.640, 64.721], ["M9", 170.640, 66.499], ["M9", 170.640, 68.277], ["M9", 170.640, 70.054], ["M9", 170.640, 71.832], ["M9", 170.640, 73.610], ["M9", 41.040, 93.610], ["M9", 41.040, 95.388], ["M9", 41.040, 97.166], ["M9", 41.040, 98.943], ["M9", 41.040, 100.721], ["M9", 41.040, 102.499], ["M9", 41.040, 104.277], ["M9", 41.040, 106.054], ["M9", 41.040, 107.832], ["M9", 41.040, 109.610], ["M9", 35.640, 93.610], ["M9", 35.640, 95.388], ["M9", 35.640, 97.166], ["M9", 35.640, 98.943], ["M9", 35.640, 100.721], ["M9", 35.640, 102.499], ["M9", 35.640, 104.277], ["M9", 35.640, 106.054], ["M9", 35.640, 107.832], ["M9", 35.640, 109.610], ["M9", 30.240, 93.610], ["M9", 30.240, 95.388], ["M9", 30.240, 97.166], ["M9", 30.240, 98.943], ["M9", 30.240, 100.721], ["M9", 30.240, 102.499], ["M9", 30.240, 104.277], ["M9", 30.240, 106.054], ["M9", 30.240, 107.832], ["M9", 30.240, 109.610], ["M9", 73.440, 93.610], ["M9", 73.440, 95.388], ["M9", 73.440, 97.166], ["M9", 73.440, 98.943], ["M9", 73.440, 100.721], ["M9", 73.440, 102.499], ["M9", 73.440, 104.277], ["M9", 73.440, 106.054], ["M9", 73.440, 107.832], ["M9", 73.440, 109.610], ["M9", 68.040, 93.610], ["M9", 68.040, 95.388], ["M9", 68.040, 97.166], ["M9", 68.040, 98.943], ["M9", 68.040, 100.721], ["M9", 68.040, 102.499], ["M9", 68.040, 104.277], ["M9", 68.040, 106.054], ["M9", 68.040, 107.832], ["M9", 68.040, 109.610], ["M9", 62.640, 93.610], ["M9", 62.640, 95.388], ["M9", 62.640, 97.166], ["M9", 62.640, 98.943], ["M9", 62.640, 100.721], ["M9", 62.640, 102.499], ["M9", 62.640, 104.277], ["M9", 62.640, 106.054], ["M9", 62.640, 107.832], ["M9", 62.640, 109.610], ["M9", 111.240, 93.610], ["M9", 111.240, 95.388], ["M9", 111.240, 97.166], ["M9", 111.240, 98.943], ["M9", 111.240, 100.721], ["M9", 111.240, 102.499], ["M9", 111.240, 104.277], ["M9", 111.240, 106.054], ["M9", 111.240, 107.832], ["M9", 111.240, 109.610], ["M9", 105.840, 93.610], ["M9", 105.840, 95.388], ["M9", 105.840, 97.166], ["M9", 105.840, 98.943], ["M9", 105.840, 100.721], ["M9", 105.840, 102.499], ["M9", 105.840, 104.277], ["M9", 105.840, 106.054], ["M9", 105.840, 107.832], ["M9", 105.840, 109.610], ["M9", 100.440, 93.610], ["M9", 100.440, 95.388], ["M9", 100.440, 97.166], ["M9", 100.440, 98.943], ["M9", 100.440, 100.721], ["M9", 100.440, 102.499], ["M9", 100.440, 104.277], ["M9", 100.440, 106.054], ["M9", 100.440, 107.832], ["M9", 100.440, 109.610], ["M9", 149.040, 93.610], ["M9", 149.040, 95.388], ["M9", 149.040, 97.166], ["M9", 149.040, 98.943], ["M9", 149.040, 100.721], ["M9", 149.040, 102.499], ["M9", 149.040, 104.277], ["M9", 149.040, 106.054], ["M9", 149.040, 107.832], ["M9", 149.040, 109.610], ["M9", 143.640, 93.610], ["M9", 143.640, 95.388], ["M9", 143.640, 97.166], ["M9", 143.640, 98.943], ["M9", 143.640, 100.721], ["M9", 143.640, 102.499], ["M9", 143.640, 104.277], ["M9", 143.640, 106.054], ["M9", 143.640, 107.832], ["M9", 143.640, 109.610], ["M9", 138.240, 93.610], ["M9", 138.240, 95.388], ["M9", 138.240, 97.166], ["M9", 138.240, 98.943], ["M9", 138.240, 100.721], ["M9", 138.240, 102.499], ["M9", 138.240, 104.277], ["M9", 138.240, 106.054], ["M9", 138.240, 107.832], ["M9", 138.240, 109.610], ["M9", 181.440, 93.610], ["M9", 181.440, 95.388], ["M9", 181.440, 97.166], ["M9", 181.440, 98.943], ["M9", 181.440, 100.721], ["M9", 181.440, 102.499], ["M9", 181.440, 104.277], ["M9", 181.440, 106.054], ["M9", 181.440, 107.832], ["M9", 181.440, 109.610], ["M9", 176.040, 93.610], ["M9", 176.040, 95.388], ["M9", 176.040, 97.166], ["M9", 176.040, 98.943], ["M9", 176.040, 100.721], ["M9", 176.040, 102.499], ["M9", 176.040, 104.277], ["M9", 176.040, 106.054], ["M9", 176.040, 107.832], ["M9", 176.040, 109.610], ["M9", 170.640, 93.610], ["M9", 170.640, 95.388], ["M9", 170.640, 97.166], ["M9", 170.640, 98.943], ["M9", 170.640, 100.721], ["M9", 170.640, 102.499], ["M9", 170.640, 104.277], ["M9", 170.640, 106.054], ["M9", 170.640, 107.832], ["M9", 170.640, 109.610], ["M9", 41.040, 129.610], ["M9", 41.040, 131.388], ["M9", 41.040, 133.166], ["M9", 41.040, 134.943], ["M9", 41.040, 136.721], ["M9", 41.040, 138.499], ["M9", 41.040, 140.277], ["M9", 41.040, 142.054], ["M9", 41.040, 143.832], ["M9", 41.040, 145.610], ["M9", 35.640, 129.610], ["M9", 35.640, 131.388], ["M9", 35.640, 133.166], ["M9", 35.640, 134.943], ["M9", 35.640, 136.721], ["M9", 35.640, 138.499], ["M9", 35.640, 140.277], ["M9", 35.640, 142.054], ["M9", 35.640, 143.832], ["M9", 35.640, 145.610], ["M9", 30.240, 129.610], ["M9", 30.240, 131.388], ["M9", 30.240, 133.166], ["M9", 30.240, 134.943], ["M9", 30.240, 136.721], ["M9", 30.240, 138.499], ["M9", 30.240, 140.277], ["M9", 30.240, 142.054], ["M9", 30.240, 143.832], ["M9", 30.240, 145.610], ["M9", 73.440, 129.610], ["M9", 73.440, 131.388], ["M9", 73.440, 133.166], ["M9", 73.440, 134.943], ["M9", 73.440, 136.721], ["M9", 73.440, 138.499], ["M9", 73.440, 140.277], ["M9", 73.440, 142.054], ["M9", 73.440, 143.832], ["M9", 73.440, 145.610], ["M9", 68.040, 129.610], ["M9", 68.040, 131.388], ["M9", 68.040, 133.166], ["M9", 68.040, 134.943], ["M9", 68.040, 136.721], ["M9", 68.040, 138.499], ["M9", 68.040, 140.277], ["M9", 68.040, 142.054], ["M9", 68.040, 143.832], ["M9", 68.040, 145.610], ["M9", 62.640, 129.610], ["M9", 62.640, 131.388], ["M9", 62.640, 133.166], ["M9", 62.640, 134.943], ["M9", 62.640, 136.721], ["M9", 62.640, 138.499], ["M9", 62.640, 140.277], ["M9", 62.640, 142.054], ["M9", 62.640, 143.832], ["M9", 62.640, 145.610], ["M9", 111.240, 129.610], ["M9", 111.240, 131.388], ["M9", 111.240, 133.166], ["M9", 111.240, 134.943], ["M9", 111.240, 136.721], ["M9", 111.240, 138.499], ["M9", 111.240, 140.277], ["M9", 111.240, 142.054], ["M9", 111.240, 143.832], ["M9", 111.240, 145.610], ["M9", 105.840, 129.610], ["M9", 105.840, 131.388], ["M9", 105.840, 133.166], ["M9", 105.840, 134.943], ["M9", 105.840, 136.721], ["M9", 105.840, 138.499], ["M9", 105.840, 140.277], ["M9", 105.840, 142.054], ["M9", 105.840, 143.832], ["M9", 105.840, 145.610], ["M9", 100.440, 129.610], ["M9", 100.440, 131.388], ["M9", 100.440, 133.166], ["M9", 100.440, 134.943], ["M9", 100.440, 136.721], ["M9", 100.440, 138.499], ["M9", 100.440, 140.277], ["M9", 100.440, 142.054], ["M9", 100.440, 143.832], ["M9", 100.440, 145.610], ["M9", 149.040, 129.610], ["M9", 149.040, 131.388], ["M9", 149.040, 133.166], ["M9", 149.040, 134.943], ["M9", 149.040, 136.721], ["M9", 149.040, 138.499], ["M9", 149.040, 140.277], ["M9", 149.040, 142.054], ["M9", 149.040, 143.832], ["M9", 149.040, 145.610], ["M9", 143.640, 129.610], ["M9", 143.640, 131.388], ["M9", 143.640, 133.166], ["M9", 143.640, 134.943], ["M9", 143.640, 136.721], ["M9", 143.640, 138.499], ["M9", 143.640, 140.277], ["M9", 143.640, 142.054], ["M9", 143.640, 143.832], ["M9", 143.640, 145.610], ["M9", 138.240, 129.610], ["M9", 138.240, 131.388], ["M9", 138.240, 133.166], ["M9", 138.240, 134.943], ["M9", 138.240, 136.721], ["M9", 138.240, 138.499], ["M9", 138.240, 140.277], ["M9", 138.240, 142.054], ["M9", 138.240, 143.832], ["M9", 138.240, 145.610], ["M9", 181.440, 129.610], ["M9", 181.440, 131.388], ["M9", 181.440, 133.166], ["M9", 181.440, 134.943], ["M9", 181.440, 136.721], ["M9", 181.440, 138.499], ["M9", 181.440, 140.277], ["M9", 181.440, 142.054], ["M9", 181.440, 143.832], ["M9", 181.440, 145.610], ["M9", 176.040, 129.610], ["M9", 176.040, 131.388], ["M9", 176.040, 133.166], ["M9", 176.040, 134.943], ["M9", 176.040, 136.721], ["M9", 176.040, 138.499], ["M9", 176.040, 140.277], ["M9", 176.040, 142.054], ["M9", 176.040, 143.832], ["M9", 176.040, 145.610], ["M9", 170.640, 129.610], ["M9", 170.640, 131.388], ["M9", 170.640, 133.166], ["M9", 170.640, 134.943], ["M9", 170.640, 136.721], ["M9", 170.640, 138.499], ["M9", 170.640, 140.277], ["M9", 170.640, 142.054], ["M9", 170.640, 143.832], ["M9", 170.640, 145.610], ["M9", 41.040, 165.610], ["M9", 41.040, 167.388], ["M9", 41.040, 169.166], ["M9", 41.040, 170.943], ["M9", 41.040, 172.721], ["M9", 41.040, 174.499], ["M9", 41.040, 176.277], ["M9", 41.040, 178.054], ["M9", 41.040, 179.832], ["M9", 41.040, 181.610], ["M9", 35.640, 165.610], ["M9", 35.640, 167.388], ["M9", 35.640, 169.166], ["M9", 35.640, 170.943], ["M9", 35.640, 172.721], ["M9", 35.640, 174.499], ["M9", 35.640, 176.277], ["M9", 35.640, 178.054], ["M9", 35.640, 179.832], ["M9", 35.640, 181.610], ["M9", 30.240, 165.610], ["M9", 30.240, 167.388], ["M9", 30.240, 169.166], ["M9", 30.240, 170.943], ["M9", 30.240, 172.721], ["M9", 30.240, 174.499], ["M9", 30.240, 176.277], ["M9", 30.240, 178.054], ["M9", 30.240, 179.832], ["M9", 30.240, 181.610], ["M9", 73.440, 165.610], ["M9", 73.440, 167.388], ["M9", 73.440, 169.166], ["M9", 73.440, 170.943], ["M9", 73.440, 172.721], ["M9", 73.440, 174.499], ["M9", 73.440, 176.277], ["M9", 73.440, 178.054], ["M9", 73.440, 179.832], ["M9", 73.440, 181.610], ["M9", 68.040, 165.610], ["M9", 68.040, 167.388], ["M9", 68.040, 169.166], ["M9", 68.040, 170.943], ["M9", 68.040, 172.721], ["M9", 68.040, 174.499], ["M9", 68.040, 176.277], ["M9", 68.040, 178.054], ["M9", 68.040, 179.832], ["M9", 68.040, 181.610], ["M9", 62.640, 165.610], ["M9", 62.640, 167.388], ["M9", 62.640, 169.166], ["M9", 62.640, 170.943], ["M9", 62.640, 172.721], ["M9", 62.640, 174.499], ["M9", 62.640, 176.277], ["M9", 62.640, 178.054], ["M9", 62.640, 179.832], ["M9", 62.640, 181.610], ["M9", 111.240, 165.610], ["M9", 111.240, 167.388], ["M9", 111.240, 169.166], ["M9", 111.240, 170.943], ["M9", 111.240, 172.721], ["M9", 111.240, 174.499], ["M9", 111.240, 176.277], ["M9", 111.240, 178.054], ["M9", 111.240, 179.832], ["M9", 111.240, 181.610], ["M9", 105.840, 165.610], ["M9", 105.840, 167.388], ["M9", 105.840, 169.166], ["M9", 105.840, 170.943], ["M9", 105.840, 172.721], ["M9", 105.840, 174.499], ["M9", 105.840, 176.277], ["M9", 105.840, 178.054], ["M9", 105.840, 179.832], ["M9", 105.840, 181.610], ["M9", 100.440, 165.610], ["M9", 100.440, 167.388], ["M9", 100.440, 169.166], ["M9", 100.440, 170.943], ["M9", 100.440, 172.721], ["M9", 100.440, 174.499], ["M9", 100.440, 176.277], ["M9", 100.440, 178.054], ["M9", 100.440, 179.832], ["M9", 100.440, 181.610], ["M9", 149.040, 165.610], ["M9", 149.040, 167.388], ["M9", 149.040, 169.166], ["M9", 149.040, 170.943], ["M9", 149.040, 172.721], ["M9", 149.040, 174.499], ["M9", 149.040, 176.277], ["M9", 149.040, 178.054], ["M9", 149.040, 179.832], ["M9", 149.040, 181.610], ["M9", 143.640, 165.610], ["M9", 143.640, 167.388], ["M9", 143.640, 169.166], ["M9", 143.640, 170.943], ["M9", 143.640, 172.721], ["M9", 143.640, 174.499], ["M9", 143.640, 176.277], ["M9", 143.640, 178.054], ["M9", 143.640, 179.832], ["M9", 143.640, 181.610], ["M9", 138.240, 165.610], ["M9", 138.240, 167.388], ["M9", 138.240, 169.166], ["M9", 138.240, 170.943], ["M9", 138.240, 172.721], ["M9", 138.240, 174.499], ["M9", 138.240, 176.277], ["M9", 138.240, 178.054], ["M9", 138.240, 179.832], ["M9", 138.240, 181.610], ["M9", 181.440, 165.610], ["M9", 181.440, 167.388], ["M9", 181.440, 169.166], ["M9", 181.440, 170.943], ["M9", 181.440, 172.721], ["M9", 181.440, 174.499], ["M9", 181.440, 176.277], ["M9", 181.440, 178.054], ["M9", 181.440, 179.832], ["M9", 181.440, 181.610], ["M9", 176.040, 165.610], ["M9", 176.040, 167.388], ["M9", 176.040, 169.166], ["M9", 176.040, 170.943], ["M9", 176.040, 172.721], ["M9", 176.040, 174.499], ["M9", 176.040, 176.277], ["M9", 176.040, 178.054], ["M9", 176.040, 179.832], ["M9", 176.040, 181.610], ["M9", 170.640, 165.610], ["M9", 170.640, 167.388], ["M9", 170.640, 169.166], ["M9", 170.640, 170.943], ["M9", 170.640, 172.721], ["M9", 170.640, 174.499], ["M9", 170.640, 176.277], ["M9", 170.640, 178.054], ["M9", 170.640, 179.832], ["M9", 170.640, 181.610]]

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
# S256's bench on the base design's 64-line staging buffer: the stall before the first drop falls to about
# 160 cycles, under the goal of 512, and the run blatency fails on it, since its measurement must reach the 544
# cycles that 256 lines hold. Sign-off's goals check can't take a fault, so the run is the item.
[[fault]]
name = "s256_base_depth"
patch = "tests/faults/s256_base_depth.patch"
build = "make eco_src"
fails = "bench:run/test=blatency"
