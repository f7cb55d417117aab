# Floe-GSO sign-off configuration
include = "signoff/floe_gso.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/floe_gso.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
# (flow/scripts/pdn.tcl writes the same list to power_sources.toml)
[power]
sources.VDD = [["M7", 16.592, 40.000], ["M7", 11.216, 40.000], ["M7", 5.840, 40.000], ["M7", 16.592, 90.000], ["M7", 11.216, 90.000], ["M7", 5.840, 90.000], ["M7", 16.592, 140.000], ["M7", 11.216, 140.000], ["M7", 5.840, 140.000], ["M7", 64.976, 40.000], ["M7", 59.600, 40.000], ["M7", 54.224, 40.000], ["M7", 64.976, 90.000], ["M7", 59.600, 90.000], ["M7", 54.224, 90.000], ["M7", 64.976, 140.000], ["M7", 59.600, 140.000], ["M7", 54.224, 140.000], ["M7", 113.360, 40.000], ["M7", 107.984, 40.000], ["M7", 102.608, 40.000], ["M7", 113.360, 90.000], ["M7", 107.984, 90.000], ["M7", 102.608, 90.000], ["M7", 113.360, 140.000], ["M7", 107.984, 140.000], ["M7", 102.608, 140.000], ["M7", 167.120, 40.000], ["M7", 161.744, 40.000], ["M7", 156.368, 40.000], ["M7", 167.120, 90.000], ["M7", 161.744, 90.000], ["M7", 156.368, 90.000], ["M7", 167.120, 140.000], ["M7", 161.744, 140.000], ["M7", 156.368, 140.000], ["M7", 215.504, 40.000], ["M7", 210.128, 40.000], ["M7", 204.752, 40.000], ["M7", 215.504, 90.000], ["M7", 210.128, 90.000], ["M7", 204.752, 90.000], ["M7", 215.504, 140.000], ["M7", 210.128, 140.000], ["M7", 204.752, 140.000]]
sources.VSS = [["M7", 40.784, 15.000], ["M7", 35.408, 15.000], ["M7", 30.032, 15.000], ["M7", 40.784, 65.000], ["M7", 35.408, 65.000], ["M7", 30.032, 65.000], ["M7", 40.784, 115.000], ["M7", 35.408, 115.000], ["M7", 30.032, 115.000], ["M7", 89.168, 15.000], ["M7", 83.792, 15.000], ["M7", 78.416, 15.000], ["M7", 89.168, 65.000], ["M7", 83.792, 65.000], ["M7", 78.416, 65.000], ["M7", 89.168, 115.000], ["M7", 83.792, 115.000], ["M7", 78.416, 115.000], ["M7", 142.928, 15.000], ["M7", 137.552, 15.000], ["M7", 132.176, 15.000], ["M7", 142.928, 65.000], ["M7", 137.552, 65.000], ["M7", 132.176, 65.000], ["M7", 142.928, 115.000], ["M7", 137.552, 115.000], ["M7", 132.176, 115.000], ["M7", 191.312, 15.000], ["M7", 185.936, 15.000], ["M7", 180.560, 15.000], ["M7", 191.312, 65.000], ["M7", 185.936, 65.000], ["M7", 180.560, 65.000], ["M7", 191.312, 115.000], ["M7", 185.936, 115.000], ["M7", 180.560, 115.000], ["M7", 239.696, 15.000], ["M7", 234.320, 15.000], ["M7", 228.944, 15.000], ["M7", 239.696, 65.000], ["M7", 234.320, 65.000], ["M7", 228.944, 65.000], ["M7", 239.696, 115.000], ["M7", 234.320, 115.000], ["M7", 228.944, 115.000]]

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

[[allow]]
what = "constant_output"
names = ["setup_out_data[0]", "setup_out_data[1]", "setup_out_data[2]", "setup_out_data[3]",
         "setup_out_data[4]", "setup_out_data[5]", "setup_out_data[6]",
         "setup_out_data[32]", "setup_out_data[33]", "setup_out_data[34]", "setup_out_data[35]",
         "setup_out_data[36]", "setup_out_data[37]", "setup_out_data[38]",
         "setup_out_data[94]", "setup_out_data[95]"]
reason = "X and Y are rebuilt from 17-bit fixed point, so the low 7 mantissa bits are 0; Z is rebuilt from a fraction below 1, so its sign and top exponent bit are 0"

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
