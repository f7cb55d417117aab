# Floe-GSO sign-off settings of every release

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]


# Scan added after synthesis, compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after synthesis; the scan ports stand in the RTL tied off"

# Reset inputs, asynchronous by the specification
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "asynchronous core reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
to = ["u_ctrl_reset.first_stage"]
modes = ["func"]
reason = "asynchronous control reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.first_stage"]
modes = ["func"]
reason = "asynchronous fabric reset into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_l2_n"]
to = ["u_l2_reset.first_stage"]
modes = ["func"]
reason = "asynchronous L2 port reset into its two-stage synchronizer"

# Bump feed points on the M7 straps, as written by the power grid stage
# (flow/scripts/pdn.tcl writes the same list to power_sources.toml, and
# make signoff-run stops if the two differ)
[power]
sources.VDD = [["M7", 17.936, 32.000], ["M7", 17.936, 34.667], ["M7", 17.936, 37.333], ["M7", 17.936, 40.000], ["M7", 17.936, 42.667], ["M7", 17.936, 45.333], ["M7", 17.936, 48.000], ["M7", 15.248, 32.000], ["M7", 15.248, 34.667], ["M7", 15.248, 37.333], ["M7", 15.248, 40.000], ["M7", 15.248, 42.667], ["M7", 15.248, 45.333], ["M7", 15.248, 48.000], ["M7", 12.560, 32.000], ["M7", 12.560, 34.667], ["M7", 12.560, 37.333], ["M7", 12.560, 40.000], ["M7", 12.560, 42.667], ["M7", 12.560, 45.333], ["M7", 12.560, 48.000], ["M7", 9.872, 32.000], ["M7", 9.872, 34.667], ["M7", 9.872, 37.333], ["M7", 9.872, 40.000], ["M7", 9.872, 42.667], ["M7", 9.872, 45.333], ["M7", 9.872, 48.000], ["M7", 7.184, 32.000], ["M7", 7.184, 34.667], ["M7", 7.184, 37.333], ["M7", 7.184, 40.000], ["M7", 7.184, 42.667], ["M7", 7.184, 45.333], ["M7", 7.184, 48.000], ["M7", 4.496, 32.000], ["M7", 4.496, 34.667], ["M7", 4.496, 37.333], ["M7", 4.496, 40.000], ["M7", 4.496, 42.667], ["M7", 4.496, 45.333], ["M7", 4.496, 48.000], ["M7", 17.936, 82.000], ["M7", 17.936, 84.667], ["M7", 17.936, 87.333], ["M7", 17.936, 90.000], ["M7", 17.936, 92.667], ["M7", 17.936, 95.333], ["M7", 17.936, 98.000], ["M7", 15.248, 82.000], ["M7", 15.248, 84.667], ["M7", 15.248, 87.333], ["M7", 15.248, 90.000], ["M7", 15.248, 92.667], ["M7", 15.248, 95.333], ["M7", 15.248, 98.000], ["M7", 12.560, 82.000], ["M7", 12.560, 84.667], ["M7", 12.560, 87.333], ["M7", 12.560, 90.000], ["M7", 12.560, 92.667], ["M7", 12.560, 95.333], ["M7", 12.560, 98.000], ["M7", 9.872, 82.000], ["M7", 9.872, 84.667], ["M7", 9.872, 87.333], ["M7", 9.872, 90.000], ["M7", 9.872, 92.667], ["M7", 9.872, 95.333], ["M7", 9.872, 98.000], ["M7", 7.184, 82.000], ["M7", 7.184, 84.667], ["M7", 7.184, 87.333], ["M7", 7.184, 90.000], ["M7", 7.184, 92.667], ["M7", 7.184, 95.333], ["M7", 7.184, 98.000], ["M7", 4.496, 82.000], ["M7", 4.496, 84.667], ["M7", 4.496, 87.333], ["M7", 4.496, 90.000], ["M7", 4.496, 92.667], ["M7", 4.496, 95.333], ["M7", 4.496, 98.000], ["M7", 17.936, 132.000], ["M7", 17.936, 134.667], ["M7", 17.936, 137.333], ["M7", 17.936, 140.000], ["M7", 17.936, 142.667], ["M7", 17.936, 145.333], ["M7", 17.936, 148.000], ["M7", 15.248, 132.000], ["M7", 15.248, 134.667], ["M7", 15.248, 137.333], ["M7", 15.248, 140.000], ["M7", 15.248, 142.667], ["M7", 15.248, 145.333], ["M7", 15.248, 148.000], ["M7", 12.560, 132.000], ["M7", 12.560, 134.667], ["M7", 12.560, 137.333], ["M7", 12.560, 140.000], ["M7", 12.560, 142.667], ["M7", 12.560, 145.333], ["M7", 12.560, 148.000], ["M7", 9.872, 132.000], ["M7", 9.872, 134.667], ["M7", 9.872, 137.333], ["M7", 9.872, 140.000], ["M7", 9.872, 142.667], ["M7", 9.872, 145.333], ["M7", 9.872, 148.000], ["M7", 7.184, 132.000], ["M7", 7.184, 134.667], ["M7", 7.184, 137.333], ["M7", 7.184, 140.000], ["M7", 7.184, 142.667], ["M7", 7.184, 145.333], ["M7", 7.184, 148.000], ["M7", 4.496, 132.000], ["M7", 4.496, 134.667], ["M7", 4.496, 137.333], ["M7", 4.496, 140.000], ["M7", 4.496, 142.667], ["M7", 4.496, 145.333], ["M7", 4.496, 148.000], ["M7", 66.320, 32.000], ["M7", 66.320, 34.667], ["M7", 66.320, 37.333], ["M7", 66.320, 40.000], ["M7", 66.320, 42.667], ["M7", 66.320, 45.333], ["M7", 66.320, 48.000], ["M7", 63.632, 32.000], ["M7", 63.632, 34.667], ["M7", 63.632, 37.333], ["M7", 63.632, 40.000], ["M7", 63.632, 42.667], ["M7", 63.632, 45.333], ["M7", 63.632, 48.000], ["M7", 60.944, 32.000], ["M7", 60.944, 34.667], ["M7", 60.944, 37.333], ["M7", 60.944, 40.000], ["M7", 60.944, 42.667], ["M7", 60.944, 45.333], ["M7", 60.944, 48.000], ["M7", 58.256, 32.000], ["M7", 58.256, 34.667], ["M7", 58.256, 37.333], ["M7", 58.256, 40.000], ["M7", 58.256, 42.667], ["M7", 58.256, 45.333], ["M7", 58.256, 48.000], ["M7", 55.568, 32.000], ["M7", 55.568, 34.667], ["M7", 55.568, 37.333], ["M7", 55.568, 40.000], ["M7", 55.568, 42.667], ["M7", 55.568, 45.333], ["M7", 55.568, 48.000], ["M7", 52.880, 32.000], ["M7", 52.880, 34.667], ["M7", 52.880, 37.333], ["M7", 52.880, 40.000], ["M7", 52.880, 42.667], ["M7", 52.880, 45.333], ["M7", 52.880, 48.000], ["M7", 66.320, 82.000], ["M7", 66.320, 84.667], ["M7", 66.320, 87.333], ["M7", 66.320, 90.000], ["M7", 66.320, 92.667], ["M7", 66.320, 95.333], ["M7", 66.320, 98.000], ["M7", 63.632, 82.000], ["M7", 63.632, 84.667], ["M7", 63.632, 87.333], ["M7", 63.632, 90.000], ["M7", 63.632, 92.667], ["M7", 63.632, 95.333], ["M7", 63.632, 98.000], ["M7", 60.944, 82.000], ["M7", 60.944, 84.667], ["M7", 60.944, 87.333], ["M7", 60.944, 90.000], ["M7", 60.944, 92.667], ["M7", 60.944, 95.333], ["M7", 60.944, 98.000], ["M7", 58.256, 82.000], ["M7", 58.256, 84.667], ["M7", 58.256, 87.333], ["M7", 58.256, 90.000], ["M7", 58.256, 92.667], ["M7", 58.256, 95.333], ["M7", 58.256, 98.000], ["M7", 55.568, 82.000], ["M7", 55.568, 84.667], ["M7", 55.568, 87.333], ["M7", 55.568, 90.000], ["M7", 55.568, 92.667], ["M7", 55.568, 95.333], ["M7", 55.568, 98.000], ["M7", 52.880, 82.000], ["M7", 52.880, 84.667], ["M7", 52.880, 87.333], ["M7", 52.880, 90.000], ["M7", 52.880, 92.667], ["M7", 52.880, 95.333], ["M7", 52.880, 98.000], ["M7", 66.320, 132.000], ["M7", 66.320, 134.667], ["M7", 66.320, 137.333], ["M7", 66.320, 140.000], ["M7", 66.320, 142.667], ["M7", 66.320, 145.333], ["M7", 66.320, 148.000], ["M7", 63.632, 132.000], ["M7", 63.632, 134.667], ["M7", 63.632, 137.333], ["M7", 63.632, 140.000], ["M7", 63.632, 142.667], ["M7", 63.632, 145.333], ["M7", 63.632, 148.000], ["M7", 60.944, 132.000], ["M7", 60.944, 134.667], ["M7", 60.944, 137.333], ["M7", 60.944, 140.000], ["M7", 60.944, 142.667], ["M7", 60.944, 145.333], ["M7", 60.944, 148.000], ["M7", 58.256, 132.000], ["M7", 58.256, 134.667], ["M7", 58.256, 137.333], ["M7", 58.256, 140.000], ["M7", 58.256, 142.667], ["M7", 58.256, 145.333], ["M7", 58.256, 148.000], ["M7", 55.568, 132.000], ["M7", 55.568, 134.667], ["M7", 55.568, 137.333], ["M7", 55.568, 140.000], ["M7", 55.568, 142.667], ["M7", 55.568, 145.333], ["M7", 55.568, 148.000], ["M7", 52.880, 132.000], ["M7", 52.880, 134.667], ["M7", 52.880, 137.333], ["M7", 52.880, 140.000], ["M7", 52.880, 142.667], ["M7", 52.880, 145.333], ["M7", 52.880, 148.000], ["M7", 117.392, 32.000], ["M7", 117.392, 34.667], ["M7", 117.392, 37.333], ["M7", 117.392, 40.000], ["M7", 117.392, 42.667], ["M7", 117.392, 45.333], ["M7", 117.392, 48.000], ["M7", 114.704, 32.000], ["M7", 114.704, 34.667], ["M7", 114.704, 37.333], ["M7", 114.704, 40.000], ["M7", 114.704, 42.667], ["M7", 114.704, 45.333], ["M7", 114.704, 48.000], ["M7", 112.016, 32.000], ["M7", 112.016, 34.667], ["M7", 112.016, 37.333], ["M7", 112.016, 40.000], ["M7", 112.016, 42.667], ["M7", 112.016, 45.333], ["M7", 112.016, 48.000], ["M7", 109.328, 32.000], ["M7", 109.328, 34.667], ["M7", 109.328, 37.333], ["M7", 109.328, 40.000], ["M7", 109.328, 42.667], ["M7", 109.328, 45.333], ["M7", 109.328, 48.000], ["M7", 106.640, 32.000], ["M7", 106.640, 34.667], ["M7", 106.640, 37.333], ["M7", 106.640, 40.000], ["M7", 106.640, 42.667], ["M7", 106.640, 45.333], ["M7", 106.640, 48.000], ["M7", 103.952, 32.000], ["M7", 103.952, 34.667], ["M7", 103.952, 37.333], ["M7", 103.952, 40.000], ["M7", 103.952, 42.667], ["M7", 103.952, 45.333], ["M7", 103.952, 48.000], ["M7", 117.392, 82.000], ["M7", 117.392, 84.667], ["M7", 117.392, 87.333], ["M7", 117.392, 90.000], ["M7", 117.392, 92.667], ["M7", 117.392, 95.333], ["M7", 117.392, 98.000], ["M7", 114.704, 82.000], ["M7", 114.704, 84.667], ["M7", 114.704, 87.333], ["M7", 114.704, 90.000], ["M7", 114.704, 92.667], ["M7", 114.704, 95.333], ["M7", 114.704, 98.000], ["M7", 112.016, 82.000], ["M7", 112.016, 84.667], ["M7", 112.016, 87.333], ["M7", 112.016, 90.000], ["M7", 112.016, 92.667], ["M7", 112.016, 95.333], ["M7", 112.016, 98.000], ["M7", 109.328, 82.000], ["M7", 109.328, 84.667], ["M7", 109.328, 87.333], ["M7", 109.328, 90.000], ["M7", 109.328, 92.667], ["M7", 109.328, 95.333], ["M7", 109.328, 98.000], ["M7", 106.640, 82.000], ["M7", 106.640, 84.667], ["M7", 106.640, 87.333], ["M7", 106.640, 90.000], ["M7", 106.640, 92.667], ["M7", 106.640, 95.333], ["M7", 106.640, 98.000], ["M7", 103.952, 82.000], ["M7", 103.952, 84.667], ["M7", 103.952, 87.333], ["M7", 103.952, 90.000], ["M7", 103.952, 92.667], ["M7", 103.952, 95.333], ["M7", 103.952, 98.000], ["M7", 117.392, 132.000], ["M7", 117.392, 134.667], ["M7", 117.392, 137.333], ["M7", 117.392, 140.000], ["M7", 117.392, 142.667], ["M7", 117.392, 145.333], ["M7", 117.392, 148.000], ["M7", 114.704, 132.000], ["M7", 114.704, 134.667], ["M7", 114.704, 137.333], ["M7", 114.704, 140.000], ["M7", 114.704, 142.667], ["M7", 114.704, 145.333], ["M7", 114.704, 148.000], ["M7", 112.016, 132.000], ["M7", 112.016, 134.667], ["M7", 112.016, 137.333], ["M7", 112.016, 140.000], ["M7", 112.016, 142.667], ["M7", 112.016, 145.333], ["M7", 112.016, 148.000], ["M7", 109.328, 132.000], ["M7", 109.328, 134.667], ["M7", 109.328, 137.333], ["M7", 109.328, 140.000], ["M7", 109.328, 142.667], ["M7", 109.328, 145.333], ["M7", 109.328, 148.000], ["M7", 106.640, 132.000], ["M7", 106.640, 134.667], ["M7", 106.640, 137.333], ["M7", 106.640, 140.000], ["M7", 106.640, 142.667], ["M7", 106.640, 145.333], ["M7", 106.640, 148.000], ["M7", 103.952, 132.000], ["M7", 103.952, 134.667], ["M7", 103.952, 137.333], ["M7", 103.952, 140.000], ["M7", 103.952, 142.667], ["M7", 103.952, 145.333], ["M7", 103.952, 148.000], ["M7", 165.776, 32.000], ["M7", 165.776, 34.667], ["M7", 165.776, 37.333], ["M7", 165.776, 40.000], ["M7", 165.776, 42.667], ["M7", 165.776, 45.333], ["M7", 165.776, 48.000], ["M7", 163.088, 32.000], ["M7", 163.088, 34.667], ["M7", 163.088, 37.333], ["M7", 163.088, 40.000], ["M7", 163.088, 42.667], ["M7", 163.088, 45.333], ["M7", 163.088, 48.000], ["M7", 160.400, 32.000], ["M7", 160.400, 34.667], ["M7", 160.400, 37.333], ["M7", 160.400, 40.000], ["M7", 160.400, 42.667], ["M7", 160.400, 45.333], ["M7", 160.400, 48.000], ["M7", 157.712, 32.000], ["M7", 157.712, 34.667], ["M7", 157.712, 37.333], ["M7", 157.712, 40.000], ["M7", 157.712, 42.667], ["M7", 157.712, 45.333], ["M7", 157.712, 48.000], ["M7", 155.024, 32.000], ["M7", 155.024, 34.667], ["M7", 155.024, 37.333], ["M7", 155.024, 40.000], ["M7", 155.024, 42.667], ["M7", 155.024, 45.333], ["M7", 155.024, 48.000], ["M7", 152.336, 32.000], ["M7", 152.336, 34.667], ["M7", 152.336, 37.333], ["M7", 152.336, 40.000], ["M7", 152.336, 42.667], ["M7", 152.336, 45.333], ["M7", 152.336, 48.000], ["M7", 165.776, 82.000], ["M7", 165.776, 84.667], ["M7", 165.776, 87.333], ["M7", 165.776, 90.000], ["M7", 165.776, 92.667], ["M7", 165.776, 95.333], ["M7", 165.776, 98.000], ["M7", 163.088, 82.000], ["M7", 163.088, 84.667], ["M7", 163.088, 87.333], ["M7", 163.088, 90.000], ["M7", 163.088, 92.667], ["M7", 163.088, 95.333], ["M7", 163.088, 98.000], ["M7", 160.400, 82.000], ["M7", 160.400, 84.667], ["M7", 160.400, 87.333], ["M7", 160.400, 90.000], ["M7", 160.400, 92.667], ["M7", 160.400, 95.333], ["M7", 160.400, 98.000], ["M7", 157.712, 82.000], ["M7", 157.712, 84.667], ["M7", 157.712, 87.333], ["M7", 157.712, 90.000], ["M7", 157.712, 92.667], ["M7", 157.712, 95.333], ["M7", 157.712, 98.000], ["M7", 155.024, 82.000], ["M7", 155.024, 84.667], ["M7", 155.024, 87.333], ["M7", 155.024, 90.000], ["M7", 155.024, 92.667], ["M7", 155.024, 95.333], ["M7", 155.024, 98.000], ["M7", 152.336, 82.000], ["M7", 152.336, 84.667], ["M7", 152.336, 87.333], ["M7", 152.336, 90.000], ["M7", 152.336, 92.667], ["M7", 152.336, 95.333], ["M7", 152.336, 98.000], ["M7", 165.776, 132.000], ["M7", 165.776, 134.667], ["M7", 165.776, 137.333], ["M7", 165.776, 140.000], ["M7", 165.776, 142.667], ["M7", 165.776, 145.333], ["M7", 165.776, 148.000], ["M7", 163.088, 132.000], ["M7", 163.088, 134.667], ["M7", 163.088, 137.333], ["M7", 163.088, 140.000], ["M7", 163.088, 142.667], ["M7", 163.088, 145.333], ["M7", 163.088, 148.000], ["M7", 160.400, 132.000], ["M7", 160.400, 134.667], ["M7", 160.400, 137.333], ["M7", 160.400, 140.000], ["M7", 160.400, 142.667], ["M7", 160.400, 145.333], ["M7", 160.400, 148.000], ["M7", 157.712, 132.000], ["M7", 157.712, 134.667], ["M7", 157.712, 137.333], ["M7", 157.712, 140.000], ["M7", 157.712, 142.667], ["M7", 157.712, 145.333], ["M7", 157.712, 148.000], ["M7", 155.024, 132.000], ["M7", 155.024, 134.667], ["M7", 155.024, 137.333], ["M7", 155.024, 140.000], ["M7", 155.024, 142.667], ["M7", 155.024, 145.333], ["M7", 155.024, 148.000], ["M7", 152.336, 132.000], ["M7", 152.336, 134.667], ["M7", 152.336, 137.333], ["M7", 152.336, 140.000], ["M7", 152.336, 142.667], ["M7", 152.336, 145.333], ["M7", 152.336, 148.000], ["M7", 216.848, 32.000], ["M7", 216.848, 34.667], ["M7", 216.848, 37.333], ["M7", 216.848, 40.000], ["M7", 216.848, 42.667], ["M7", 216.848, 45.333], ["M7", 216.848, 48.000], ["M7", 214.160, 32.000], ["M7", 214.160, 34.667], ["M7", 214.160, 37.333], ["M7", 214.160, 40.000], ["M7", 214.160, 42.667], ["M7", 214.160, 45.333], ["M7", 214.160, 48.000], ["M7", 211.472, 32.000], ["M7", 211.472, 34.667], ["M7", 211.472, 37.333], ["M7", 211.472, 40.000], ["M7", 211.472, 42.667], ["M7", 211.472, 45.333], ["M7", 211.472, 48.000], ["M7", 208.784, 32.000], ["M7", 208.784, 34.667], ["M7", 208.784, 37.333], ["M7", 208.784, 40.000], ["M7", 208.784, 42.667], ["M7", 208.784, 45.333], ["M7", 208.784, 48.000], ["M7", 206.096, 32.000], ["M7", 206.096, 34.667], ["M7", 206.096, 37.333], ["M7", 206.096, 40.000], ["M7", 206.096, 42.667], ["M7", 206.096, 45.333], ["M7", 206.096, 48.000], ["M7", 203.408, 32.000], ["M7", 203.408, 34.667], ["M7", 203.408, 37.333], ["M7", 203.408, 40.000], ["M7", 203.408, 42.667], ["M7", 203.408, 45.333], ["M7", 203.408, 48.000], ["M7", 216.848, 82.000], ["M7", 216.848, 84.667], ["M7", 216.848, 87.333], ["M7", 216.848, 90.000], ["M7", 216.848, 92.667], ["M7", 216.848, 95.333], ["M7", 216.848, 98.000], ["M7", 214.160, 82.000], ["M7", 214.160, 84.667], ["M7", 214.160, 87.333], ["M7", 214.160, 90.000], ["M7", 214.160, 92.667], ["M7", 214.160, 95.333], ["M7", 214.160, 98.000], ["M7", 211.472, 82.000], ["M7", 211.472, 84.667], ["M7", 211.472, 87.333], ["M7", 211.472, 90.000], ["M7", 211.472, 92.667], ["M7", 211.472, 95.333], ["M7", 211.472, 98.000], ["M7", 208.784, 82.000], ["M7", 208.784, 84.667], ["M7", 208.784, 87.333], ["M7", 208.784, 90.000], ["M7", 208.784, 92.667], ["M7", 208.784, 95.333], ["M7", 208.784, 98.000], ["M7", 206.096, 82.000], ["M7", 206.096, 84.667], ["M7", 206.096, 87.333], ["M7", 206.096, 90.000], ["M7", 206.096, 92.667], ["M7", 206.096, 95.333], ["M7", 206.096, 98.000], ["M7", 203.408, 82.000], ["M7", 203.408, 84.667], ["M7", 203.408, 87.333], ["M7", 203.408, 90.000], ["M7", 203.408, 92.667], ["M7", 203.408, 95.333], ["M7", 203.408, 98.000], ["M7", 216.848, 132.000], ["M7", 216.848, 134.667], ["M7", 216.848, 137.333], ["M7", 216.848, 140.000], ["M7", 216.848, 142.667], ["M7", 216.848, 145.333], ["M7", 216.848, 148.000], ["M7", 214.160, 132.000], ["M7", 214.160, 134.667], ["M7", 214.160, 137.333], ["M7", 214.160, 140.000], ["M7", 214.160, 142.667], ["M7", 214.160, 145.333], ["M7", 214.160, 148.000], ["M7", 211.472, 132.000], ["M7", 211.472, 134.667], ["M7", 211.472, 137.333], ["M7", 211.472, 140.000], ["M7", 211.472, 142.667], ["M7", 211.472, 145.333], ["M7", 211.472, 148.000], ["M7", 208.784, 132.000], ["M7", 208.784, 134.667], ["M7", 208.784, 137.333], ["M7", 208.784, 140.000], ["M7", 208.784, 142.667], ["M7", 208.784, 145.333], ["M7", 208.784, 148.000], ["M7", 206.096, 132.000], ["M7", 206.096, 134.667], ["M7", 206.096, 137.333], ["M7", 206.096, 140.000], ["M7", 206.096, 142.667], ["M7", 206.096, 145.333], ["M7", 206.096, 148.000], ["M7", 203.408, 132.000], ["M7", 203.408, 134.667], ["M7", 203.408, 137.333], ["M7", 203.408, 140.000], ["M7", 203.408, 142.667], ["M7", 203.408, 145.333], ["M7", 203.408, 148.000]]
sources.VSS = [["M7", 40.784, 7.000], ["M7", 40.784, 9.667], ["M7", 40.784, 12.333], ["M7", 40.784, 15.000], ["M7", 40.784, 17.667], ["M7", 40.784, 20.333], ["M7", 40.784, 23.000], ["M7", 38.096, 7.000], ["M7", 38.096, 9.667], ["M7", 38.096, 12.333], ["M7", 38.096, 15.000], ["M7", 38.096, 17.667], ["M7", 38.096, 20.333], ["M7", 38.096, 23.000], ["M7", 35.408, 7.000], ["M7", 35.408, 9.667], ["M7", 35.408, 12.333], ["M7", 35.408, 15.000], ["M7", 35.408, 17.667], ["M7", 35.408, 20.333], ["M7", 35.408, 23.000], ["M7", 32.720, 7.000], ["M7", 32.720, 9.667], ["M7", 32.720, 12.333], ["M7", 32.720, 15.000], ["M7", 32.720, 17.667], ["M7", 32.720, 20.333], ["M7", 32.720, 23.000], ["M7", 30.032, 7.000], ["M7", 30.032, 9.667], ["M7", 30.032, 12.333], ["M7", 30.032, 15.000], ["M7", 30.032, 17.667], ["M7", 30.032, 20.333], ["M7", 30.032, 23.000], ["M7", 27.344, 7.000], ["M7", 27.344, 9.667], ["M7", 27.344, 12.333], ["M7", 27.344, 15.000], ["M7", 27.344, 17.667], ["M7", 27.344, 20.333], ["M7", 27.344, 23.000], ["M7", 40.784, 57.000], ["M7", 40.784, 59.667], ["M7", 40.784, 62.333], ["M7", 40.784, 65.000], ["M7", 40.784, 67.667], ["M7", 40.784, 70.333], ["M7", 40.784, 73.000], ["M7", 38.096, 57.000], ["M7", 38.096, 59.667], ["M7", 38.096, 62.333], ["M7", 38.096, 65.000], ["M7", 38.096, 67.667], ["M7", 38.096, 70.333], ["M7", 38.096, 73.000], ["M7", 35.408, 57.000], ["M7", 35.408, 59.667], ["M7", 35.408, 62.333], ["M7", 35.408, 65.000], ["M7", 35.408, 67.667], ["M7", 35.408, 70.333], ["M7", 35.408, 73.000], ["M7", 32.720, 57.000], ["M7", 32.720, 59.667], ["M7", 32.720, 62.333], ["M7", 32.720, 65.000], ["M7", 32.720, 67.667], ["M7", 32.720, 70.333], ["M7", 32.720, 73.000], ["M7", 30.032, 57.000], ["M7", 30.032, 59.667], ["M7", 30.032, 62.333], ["M7", 30.032, 65.000], ["M7", 30.032, 67.667], ["M7", 30.032, 70.333], ["M7", 30.032, 73.000], ["M7", 27.344, 57.000], ["M7", 27.344, 59.667], ["M7", 27.344, 62.333], ["M7", 27.344, 65.000], ["M7", 27.344, 67.667], ["M7", 27.344, 70.333], ["M7", 27.344, 73.000], ["M7", 40.784, 107.000], ["M7", 40.784, 109.667], ["M7", 40.784, 112.333], ["M7", 40.784, 115.000], ["M7", 40.784, 117.667], ["M7", 40.784, 120.333], ["M7", 40.784, 123.000], ["M7", 38.096, 107.000], ["M7", 38.096, 109.667], ["M7", 38.096, 112.333], ["M7", 38.096, 115.000], ["M7", 38.096, 117.667], ["M7", 38.096, 120.333], ["M7", 38.096, 123.000], ["M7", 35.408, 107.000], ["M7", 35.408, 109.667], ["M7", 35.408, 112.333], ["M7", 35.408, 115.000], ["M7", 35.408, 117.667], ["M7", 35.408, 120.333], ["M7", 35.408, 123.000], ["M7", 32.720, 107.000], ["M7", 32.720, 109.667], ["M7", 32.720, 112.333], ["M7", 32.720, 115.000], ["M7", 32.720, 117.667], ["M7", 32.720, 120.333], ["M7", 32.720, 123.000], ["M7", 30.032, 107.000], ["M7", 30.032, 109.667], ["M7", 30.032, 112.333], ["M7", 30.032, 115.000], ["M7", 30.032, 117.667], ["M7", 30.032, 120.333], ["M7", 30.032, 123.000], ["M7", 27.344, 107.000], ["M7", 27.344, 109.667], ["M7", 27.344, 112.333], ["M7", 27.344, 115.000], ["M7", 27.344, 117.667], ["M7", 27.344, 120.333], ["M7", 27.344, 123.000], ["M7", 91.856, 7.000], ["M7", 91.856, 9.667], ["M7", 91.856, 12.333], ["M7", 91.856, 15.000], ["M7", 91.856, 17.667], ["M7", 91.856, 20.333], ["M7", 91.856, 23.000], ["M7", 89.168, 7.000], ["M7", 89.168, 9.667], ["M7", 89.168, 12.333], ["M7", 89.168, 15.000], ["M7", 89.168, 17.667], ["M7", 89.168, 20.333], ["M7", 89.168, 23.000], ["M7", 86.480, 7.000], ["M7", 86.480, 9.667], ["M7", 86.480, 12.333], ["M7", 86.480, 15.000], ["M7", 86.480, 17.667], ["M7", 86.480, 20.333], ["M7", 86.480, 23.000], ["M7", 83.792, 7.000], ["M7", 83.792, 9.667], ["M7", 83.792, 12.333], ["M7", 83.792, 15.000], ["M7", 83.792, 17.667], ["M7", 83.792, 20.333], ["M7", 83.792, 23.000], ["M7", 81.104, 7.000], ["M7", 81.104, 9.667], ["M7", 81.104, 12.333], ["M7", 81.104, 15.000], ["M7", 81.104, 17.667], ["M7", 81.104, 20.333], ["M7", 81.104, 23.000], ["M7", 78.416, 7.000], ["M7", 78.416, 9.667], ["M7", 78.416, 12.333], ["M7", 78.416, 15.000], ["M7", 78.416, 17.667], ["M7", 78.416, 20.333], ["M7", 78.416, 23.000], ["M7", 91.856, 57.000], ["M7", 91.856, 59.667], ["M7", 91.856, 62.333], ["M7", 91.856, 65.000], ["M7", 91.856, 67.667], ["M7", 91.856, 70.333], ["M7", 91.856, 73.000], ["M7", 89.168, 57.000], ["M7", 89.168, 59.667], ["M7", 89.168, 62.333], ["M7", 89.168, 65.000], ["M7", 89.168, 67.667], ["M7", 89.168, 70.333], ["M7", 89.168, 73.000], ["M7", 86.480, 57.000], ["M7", 86.480, 59.667], ["M7", 86.480, 62.333], ["M7", 86.480, 65.000], ["M7", 86.480, 67.667], ["M7", 86.480, 70.333], ["M7", 86.480, 73.000], ["M7", 83.792, 57.000], ["M7", 83.792, 59.667], ["M7", 83.792, 62.333], ["M7", 83.792, 65.000], ["M7", 83.792, 67.667], ["M7", 83.792, 70.333], ["M7", 83.792, 73.000], ["M7", 81.104, 57.000], ["M7", 81.104, 59.667], ["M7", 81.104, 62.333], ["M7", 81.104, 65.000], ["M7", 81.104, 67.667], ["M7", 81.104, 70.333], ["M7", 81.104, 73.000], ["M7", 78.416, 57.000], ["M7", 78.416, 59.667], ["M7", 78.416, 62.333], ["M7", 78.416, 65.000], ["M7", 78.416, 67.667], ["M7", 78.416, 70.333], ["M7", 78.416, 73.000], ["M7", 91.856, 107.000], ["M7", 91.856, 109.667], ["M7", 91.856, 112.333], ["M7", 91.856, 115.000], ["M7", 91.856, 117.667], ["M7", 91.856, 120.333], ["M7", 91.856, 123.000], ["M7", 89.168, 107.000], ["M7", 89.168, 109.667], ["M7", 89.168, 112.333], ["M7", 89.168, 115.000], ["M7", 89.168, 117.667], ["M7", 89.168, 120.333], ["M7", 89.168, 123.000], ["M7", 86.480, 107.000], ["M7", 86.480, 109.667], ["M7", 86.480, 112.333], ["M7", 86.480, 115.000], ["M7", 86.480, 117.667], ["M7", 86.480, 120.333], ["M7", 86.480, 123.000], ["M7", 83.792, 107.000], ["M7", 83.792, 109.667], ["M7", 83.792, 112.333], ["M7", 83.792, 115.000], ["M7", 83.792, 117.667], ["M7", 83.792, 120.333], ["M7", 83.792, 123.000], ["M7", 81.104, 107.000], ["M7", 81.104, 109.667], ["M7", 81.104, 112.333], ["M7", 81.104, 115.000], ["M7", 81.104, 117.667], ["M7", 81.104, 120.333], ["M7", 81.104, 123.000], ["M7", 78.416, 107.000], ["M7", 78.416, 109.667], ["M7", 78.416, 112.333], ["M7", 78.416, 115.000], ["M7", 78.416, 117.667], ["M7", 78.416, 120.333], ["M7", 78.416, 123.000], ["M7", 142.928, 7.000], ["M7", 142.928, 9.667], ["M7", 142.928, 12.333], ["M7", 142.928, 15.000], ["M7", 142.928, 17.667], ["M7", 142.928, 20.333], ["M7", 142.928, 23.000], ["M7", 140.240, 7.000], ["M7", 140.240, 9.667], ["M7", 140.240, 12.333], ["M7", 140.240, 15.000], ["M7", 140.240, 17.667], ["M7", 140.240, 20.333], ["M7", 140.240, 23.000], ["M7", 137.552, 7.000], ["M7", 137.552, 9.667], ["M7", 137.552, 12.333], ["M7", 137.552, 15.000], ["M7", 137.552, 17.667], ["M7", 137.552, 20.333], ["M7", 137.552, 23.000], ["M7", 134.864, 7.000], ["M7", 134.864, 9.667], ["M7", 134.864, 12.333], ["M7", 134.864, 15.000], ["M7", 134.864, 17.667], ["M7", 134.864, 20.333], ["M7", 134.864, 23.000], ["M7", 132.176, 7.000], ["M7", 132.176, 9.667], ["M7", 132.176, 12.333], ["M7", 132.176, 15.000], ["M7", 132.176, 17.667], ["M7", 132.176, 20.333], ["M7", 132.176, 23.000], ["M7", 129.488, 7.000], ["M7", 129.488, 9.667], ["M7", 129.488, 12.333], ["M7", 129.488, 15.000], ["M7", 129.488, 17.667], ["M7", 129.488, 20.333], ["M7", 129.488, 23.000], ["M7", 142.928, 57.000], ["M7", 142.928, 59.667], ["M7", 142.928, 62.333], ["M7", 142.928, 65.000], ["M7", 142.928, 67.667], ["M7", 142.928, 70.333], ["M7", 142.928, 73.000], ["M7", 140.240, 57.000], ["M7", 140.240, 59.667], ["M7", 140.240, 62.333], ["M7", 140.240, 65.000], ["M7", 140.240, 67.667], ["M7", 140.240, 70.333], ["M7", 140.240, 73.000], ["M7", 137.552, 57.000], ["M7", 137.552, 59.667], ["M7", 137.552, 62.333], ["M7", 137.552, 65.000], ["M7", 137.552, 67.667], ["M7", 137.552, 70.333], ["M7", 137.552, 73.000], ["M7", 134.864, 57.000], ["M7", 134.864, 59.667], ["M7", 134.864, 62.333], ["M7", 134.864, 65.000], ["M7", 134.864, 67.667], ["M7", 134.864, 70.333], ["M7", 134.864, 73.000], ["M7", 132.176, 57.000], ["M7", 132.176, 59.667], ["M7", 132.176, 62.333], ["M7", 132.176, 65.000], ["M7", 132.176, 67.667], ["M7", 132.176, 70.333], ["M7", 132.176, 73.000], ["M7", 129.488, 57.000], ["M7", 129.488, 59.667], ["M7", 129.488, 62.333], ["M7", 129.488, 65.000], ["M7", 129.488, 67.667], ["M7", 129.488, 70.333], ["M7", 129.488, 73.000], ["M7", 142.928, 107.000], ["M7", 142.928, 109.667], ["M7", 142.928, 112.333], ["M7", 142.928, 115.000], ["M7", 142.928, 117.667], ["M7", 142.928, 120.333], ["M7", 142.928, 123.000], ["M7", 140.240, 107.000], ["M7", 140.240, 109.667], ["M7", 140.240, 112.333], ["M7", 140.240, 115.000], ["M7", 140.240, 117.667], ["M7", 140.240, 120.333], ["M7", 140.240, 123.000], ["M7", 137.552, 107.000], ["M7", 137.552, 109.667], ["M7", 137.552, 112.333], ["M7", 137.552, 115.000], ["M7", 137.552, 117.667], ["M7", 137.552, 120.333], ["M7", 137.552, 123.000], ["M7", 134.864, 107.000], ["M7", 134.864, 109.667], ["M7", 134.864, 112.333], ["M7", 134.864, 115.000], ["M7", 134.864, 117.667], ["M7", 134.864, 120.333], ["M7", 134.864, 123.000], ["M7", 132.176, 107.000], ["M7", 132.176, 109.667], ["M7", 132.176, 112.333], ["M7", 132.176, 115.000], ["M7", 132.176, 117.667], ["M7", 132.176, 120.333], ["M7", 132.176, 123.000], ["M7", 129.488, 107.000], ["M7", 129.488, 109.667], ["M7", 129.488, 112.333], ["M7", 129.488, 115.000], ["M7", 129.488, 117.667], ["M7", 129.488, 120.333], ["M7", 129.488, 123.000], ["M7", 191.312, 7.000], ["M7", 191.312, 9.667], ["M7", 191.312, 12.333], ["M7", 191.312, 15.000], ["M7", 191.312, 17.667], ["M7", 191.312, 20.333], ["M7", 191.312, 23.000], ["M7", 188.624, 7.000], ["M7", 188.624, 9.667], ["M7", 188.624, 12.333], ["M7", 188.624, 15.000], ["M7", 188.624, 17.667], ["M7", 188.624, 20.333], ["M7", 188.624, 23.000], ["M7", 185.936, 7.000], ["M7", 185.936, 9.667], ["M7", 185.936, 12.333], ["M7", 185.936, 15.000], ["M7", 185.936, 17.667], ["M7", 185.936, 20.333], ["M7", 185.936, 23.000], ["M7", 183.248, 7.000], ["M7", 183.248, 9.667], ["M7", 183.248, 12.333], ["M7", 183.248, 15.000], ["M7", 183.248, 17.667], ["M7", 183.248, 20.333], ["M7", 183.248, 23.000], ["M7", 180.560, 7.000], ["M7", 180.560, 9.667], ["M7", 180.560, 12.333], ["M7", 180.560, 15.000], ["M7", 180.560, 17.667], ["M7", 180.560, 20.333], ["M7", 180.560, 23.000], ["M7", 177.872, 7.000], ["M7", 177.872, 9.667], ["M7", 177.872, 12.333], ["M7", 177.872, 15.000], ["M7", 177.872, 17.667], ["M7", 177.872, 20.333], ["M7", 177.872, 23.000], ["M7", 191.312, 57.000], ["M7", 191.312, 59.667], ["M7", 191.312, 62.333], ["M7", 191.312, 65.000], ["M7", 191.312, 67.667], ["M7", 191.312, 70.333], ["M7", 191.312, 73.000], ["M7", 188.624, 57.000], ["M7", 188.624, 59.667], ["M7", 188.624, 62.333], ["M7", 188.624, 65.000], ["M7", 188.624, 67.667], ["M7", 188.624, 70.333], ["M7", 188.624, 73.000], ["M7", 185.936, 57.000], ["M7", 185.936, 59.667], ["M7", 185.936, 62.333], ["M7", 185.936, 65.000], ["M7", 185.936, 67.667], ["M7", 185.936, 70.333], ["M7", 185.936, 73.000], ["M7", 183.248, 57.000], ["M7", 183.248, 59.667], ["M7", 183.248, 62.333], ["M7", 183.248, 65.000], ["M7", 183.248, 67.667], ["M7", 183.248, 70.333], ["M7", 183.248, 73.000], ["M7", 180.560, 57.000], ["M7", 180.560, 59.667], ["M7", 180.560, 62.333], ["M7", 180.560, 65.000], ["M7", 180.560, 67.667], ["M7", 180.560, 70.333], ["M7", 180.560, 73.000], ["M7", 177.872, 57.000], ["M7", 177.872, 59.667], ["M7", 177.872, 62.333], ["M7", 177.872, 65.000], ["M7", 177.872, 67.667], ["M7", 177.872, 70.333], ["M7", 177.872, 73.000], ["M7", 191.312, 107.000], ["M7", 191.312, 109.667], ["M7", 191.312, 112.333], ["M7", 191.312, 115.000], ["M7", 191.312, 117.667], ["M7", 191.312, 120.333], ["M7", 191.312, 123.000], ["M7", 188.624, 107.000], ["M7", 188.624, 109.667], ["M7", 188.624, 112.333], ["M7", 188.624, 115.000], ["M7", 188.624, 117.667], ["M7", 188.624, 120.333], ["M7", 188.624, 123.000], ["M7", 185.936, 107.000], ["M7", 185.936, 109.667], ["M7", 185.936, 112.333], ["M7", 185.936, 115.000], ["M7", 185.936, 117.667], ["M7", 185.936, 120.333], ["M7", 185.936, 123.000], ["M7", 183.248, 107.000], ["M7", 183.248, 109.667], ["M7", 183.248, 112.333], ["M7", 183.248, 115.000], ["M7", 183.248, 117.667], ["M7", 183.248, 120.333], ["M7", 183.248, 123.000], ["M7", 180.560, 107.000], ["M7", 180.560, 109.667], ["M7", 180.560, 112.333], ["M7", 180.560, 115.000], ["M7", 180.560, 117.667], ["M7", 180.560, 120.333], ["M7", 180.560, 123.000], ["M7", 177.872, 107.000], ["M7", 177.872, 109.667], ["M7", 177.872, 112.333], ["M7", 177.872, 115.000], ["M7", 177.872, 117.667], ["M7", 177.872, 120.333], ["M7", 177.872, 123.000], ["M7", 242.384, 7.000], ["M7", 242.384, 9.667], ["M7", 242.384, 12.333], ["M7", 242.384, 15.000], ["M7", 242.384, 17.667], ["M7", 242.384, 20.333], ["M7", 242.384, 23.000], ["M7", 239.696, 7.000], ["M7", 239.696, 9.667], ["M7", 239.696, 12.333], ["M7", 239.696, 15.000], ["M7", 239.696, 17.667], ["M7", 239.696, 20.333], ["M7", 239.696, 23.000], ["M7", 237.008, 7.000], ["M7", 237.008, 9.667], ["M7", 237.008, 12.333], ["M7", 237.008, 15.000], ["M7", 237.008, 17.667], ["M7", 237.008, 20.333], ["M7", 237.008, 23.000], ["M7", 234.320, 7.000], ["M7", 234.320, 9.667], ["M7", 234.320, 12.333], ["M7", 234.320, 15.000], ["M7", 234.320, 17.667], ["M7", 234.320, 20.333], ["M7", 234.320, 23.000], ["M7", 231.632, 7.000], ["M7", 231.632, 9.667], ["M7", 231.632, 12.333], ["M7", 231.632, 15.000], ["M7", 231.632, 17.667], ["M7", 231.632, 20.333], ["M7", 231.632, 23.000], ["M7", 228.944, 7.000], ["M7", 228.944, 9.667], ["M7", 228.944, 12.333], ["M7", 228.944, 15.000], ["M7", 228.944, 17.667], ["M7", 228.944, 20.333], ["M7", 228.944, 23.000], ["M7", 242.384, 57.000], ["M7", 242.384, 59.667], ["M7", 242.384, 62.333], ["M7", 242.384, 65.000], ["M7", 242.384, 67.667], ["M7", 242.384, 70.333], ["M7", 242.384, 73.000], ["M7", 239.696, 57.000], ["M7", 239.696, 59.667], ["M7", 239.696, 62.333], ["M7", 239.696, 65.000], ["M7", 239.696, 67.667], ["M7", 239.696, 70.333], ["M7", 239.696, 73.000], ["M7", 237.008, 57.000], ["M7", 237.008, 59.667], ["M7", 237.008, 62.333], ["M7", 237.008, 65.000], ["M7", 237.008, 67.667], ["M7", 237.008, 70.333], ["M7", 237.008, 73.000], ["M7", 234.320, 57.000], ["M7", 234.320, 59.667], ["M7", 234.320, 62.333], ["M7", 234.320, 65.000], ["M7", 234.320, 67.667], ["M7", 234.320, 70.333], ["M7", 234.320, 73.000], ["M7", 231.632, 57.000], ["M7", 231.632, 59.667], ["M7", 231.632, 62.333], ["M7", 231.632, 65.000], ["M7", 231.632, 67.667], ["M7", 231.632, 70.333], ["M7", 231.632, 73.000], ["M7", 228.944, 57.000], ["M7", 228.944, 59.667], ["M7", 228.944, 62.333], ["M7", 228.944, 65.000], ["M7", 228.944, 67.667], ["M7", 228.944, 70.333], ["M7", 228.944, 73.000], ["M7", 242.384, 107.000], ["M7", 242.384, 109.667], ["M7", 242.384, 112.333], ["M7", 242.384, 115.000], ["M7", 242.384, 117.667], ["M7", 242.384, 120.333], ["M7", 242.384, 123.000], ["M7", 239.696, 107.000], ["M7", 239.696, 109.667], ["M7", 239.696, 112.333], ["M7", 239.696, 115.000], ["M7", 239.696, 117.667], ["M7", 239.696, 120.333], ["M7", 239.696, 123.000], ["M7", 237.008, 107.000], ["M7", 237.008, 109.667], ["M7", 237.008, 112.333], ["M7", 237.008, 115.000], ["M7", 237.008, 117.667], ["M7", 237.008, 120.333], ["M7", 237.008, 123.000], ["M7", 234.320, 107.000], ["M7", 234.320, 109.667], ["M7", 234.320, 112.333], ["M7", 234.320, 115.000], ["M7", 234.320, 117.667], ["M7", 234.320, 120.333], ["M7", 234.320, 123.000], ["M7", 231.632, 107.000], ["M7", 231.632, 109.667], ["M7", 231.632, 112.333], ["M7", 231.632, 115.000], ["M7", 231.632, 117.667], ["M7", 231.632, 120.333], ["M7", 231.632, 123.000], ["M7", 228.944, 107.000], ["M7", 228.944, 109.667], ["M7", 228.944, 112.333], ["M7", 228.944, 115.000], ["M7", 228.944, 117.667], ["M7", 228.944, 120.333], ["M7", 228.944, 123.000]]

# Outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register slave answers OKAY or SLVERR only, whose low bits are both 0"

[[allow]]
what = "constant_output"
names = ["l2_araddr[0]", "l2_araddr[1]", "l2_araddr[2]", "l2_araddr[3]",
         "l2_awaddr[0]", "l2_awaddr[1]", "l2_awaddr[2]", "l2_awaddr[3]"]
reason = "L2 bursts start on 16-byte line boundaries"

[[allow]]
what = "constant_output"
names = ["l2_arlen[3]", "l2_arlen[4]", "l2_arlen[5]", "l2_arlen[6]", "l2_arlen[7]",
         "l2_awlen[3]", "l2_awlen[4]", "l2_awlen[5]", "l2_awlen[6]", "l2_awlen[7]"]
reason = "bursts stay in one aligned group of lines, at most eight beats"

# setup_out_data bits 0 to 6, 32 to 38, 94 and 95 are 0 by the vertex
# format (X and Y are rebuilt from 17-bit fixed point, Z from a fraction
# below 1), but the setup slice is a synthesis unit of its own, so its output
# registers drive them and the netlist holds no constant output there. The
# second release-1.2 run's structure check found none of the 16 (run
# release-1.2-2), so they are not listed.

# Inputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers sit at word addresses"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[7]"]
reason = "no writable register field covers bit 7"

[[allow]]
what = "unread_input"
names = ["l2_rlast"]
reason = "the L2 master counts the beats of each burst itself"

[[allow]]
what = "unread_input"
names = ["tile_req_data[23]", "tile_req_data[24]", "tile_req_data[25]", "tile_req_data[26]",
         "tile_req_data[27]", "tile_req_data[28]", "tile_req_data[29]", "tile_req_data[30]",
         "tile_req_data[31]"]
reason = "bits 31 to 23 of a tile request are ignored"
