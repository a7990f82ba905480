include = "signoff/rec_top.limits.toml"
design = "designs/rec_top.json"
patience = 3

# The top is built and judged on the committed lane views in views/rec_lane. make
# lane-abstract rebuilds them from the lane's final database in build/rec_lane, and
# [[rebuilt]] holds the two sets equal. The GDS is always the rebuilt one. final and
# layout name the database and the GDS; -D final=7_clean -D layout=rec_top_7_clean
# judges the cleaned route before the ECO.
[vars]
lane = "build/rec_lane"
views = "views/rec_lane"
final = "8_eco"
layout = "rec_top"

[[mode]]
name = "func"
sdc = ["constraints/rec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rec_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# the lane's SRAMs, simulated inside the lane RTL
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "rec_lane"
lef = "$views/rec_lane.lef"
gds = "$lane/rec_lane.gds"
lib = { slow = "$views/rec_lane_SS.lib", typical = "$views/rec_lane_TT.lib", fast = "$views/rec_lane_FF.lib" }

[[rebuilt]]
committed = "$views/rec_lane.lef"
built = "$lane/rec_lane.lef"

[[rebuilt]]
committed = "$views/rec_lane_SS.lib"
built = "$lane/rec_lane_SS.lib"

[[rebuilt]]
committed = "$views/rec_lane_TT.lib"
built = "$lane/rec_lane_TT.lib"

[[rebuilt]]
committed = "$views/rec_lane_FF.lib"
built = "$lane/rec_lane_FF.lib"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched by placement"

# port budgets beyond the specification's: lite_phase and the scan ports in
# functional mode, and every port in shift mode, as the constraints give them
[[timing.port]]
name = ["lite_phase", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axis_*", "m_axis_*", "lite_phase"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock leaf to the next, as the scan stitching inserts them"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (Bigeye-REC specification, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[4]", "s_axis_tuser[5]", "s_axis_tuser[6]", "s_axis_tuser[7]", "s_axis_tuser[8]", "s_axis_tuser[9]", "s_axis_tuser[10]", "s_axis_tuser[11]", "s_axis_tuser[12]", "s_axis_tuser[13]", "s_axis_tuser[14]", "s_axis_tuser[15]"]
reason = "lane steering reads the low four bits of the flow hash (Bigeye-REC specification, Registers, STEER)"

# asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axil_aresetn"]
reason = "outside resets, each into a rec_sync in rec_clocks"

# bumps: a 50 um checkerboard from (25, 25) over the 417.024 x 350.460 um die, VDD where the column and row indices
# add up to an even number; each bump feeds the two M9 straps of its net under its
# 16 um pad (VDD straps on 2.5 + 10k um, VSS on 7.5 + 10k um)
[power]
sources.VDD = [
  ["M9", 22.5, 25.0], ["M9", 22.5, 125.0], ["M9", 22.5, 225.0], ["M9", 22.5, 325.0],
  ["M9", 32.5, 25.0], ["M9", 32.5, 125.0], ["M9", 32.5, 225.0], ["M9", 32.5, 325.0],
  ["M9", 72.5, 75.0], ["M9", 72.5, 175.0], ["M9", 72.5, 275.0], ["M9", 82.5, 75.0],
  ["M9", 82.5, 175.0], ["M9", 82.5, 275.0], ["M9", 122.5, 25.0], ["M9", 122.5, 125.0],
  ["M9", 122.5, 225.0], ["M9", 122.5, 325.0], ["M9", 132.5, 25.0], ["M9", 132.5, 125.0],
  ["M9", 132.5, 225.0], ["M9", 132.5, 325.0], ["M9", 172.5, 75.0], ["M9", 172.5, 175.0],
  ["M9", 172.5, 275.0], ["M9", 182.5, 75.0], ["M9", 182.5, 175.0], ["M9", 182.5, 275.0],
  ["M9", 222.5, 25.0], ["M9", 222.5, 125.0], ["M9", 222.5, 225.0], ["M9", 222.5, 325.0],
  ["M9", 232.5, 25.0], ["M9", 232.5, 125.0], ["M9", 232.5, 225.0], ["M9", 232.5, 325.0],
  ["M9", 272.5, 75.0], ["M9", 272.5, 175.0], ["M9", 272.5, 275.0], ["M9", 282.5, 75.0],
  ["M9", 282.5, 175.0], ["M9", 282.5, 275.0], ["M9", 322.5, 25.0], ["M9", 322.5, 125.0],
  ["M9", 322.5, 225.0], ["M9", 322.5, 325.0], ["M9", 332.5, 25.0], ["M9", 332.5, 125.0],
  ["M9", 332.5, 225.0], ["M9", 332.5, 325.0], ["M9", 372.5, 75.0], ["M9", 372.5, 175.0],
  ["M9", 372.5, 275.0], ["M9", 382.5, 75.0], ["M9", 382.5, 175.0], ["M9", 382.5, 275.0],
]
sources.VSS = [
  ["M9", 17.5, 75.0], ["M9", 17.5, 175.0], ["M9", 17.5, 275.0], ["M9", 27.5, 75.0],
  ["M9", 27.5, 175.0], ["M9", 27.5, 275.0], ["M9", 67.5, 25.0], ["M9", 67.5, 125.0],
  ["M9", 67.5, 225.0], ["M9", 67.5, 325.0], ["M9", 77.5, 25.0], ["M9", 77.5, 125.0],
  ["M9", 77.5, 225.0], ["M9", 77.5, 325.0], ["M9", 117.5, 75.0], ["M9", 117.5, 175.0],
  ["M9", 117.5, 275.0], ["M9", 127.5, 75.0], ["M9", 127.5, 175.0], ["M9", 127.5, 275.0],
  ["M9", 167.5, 25.0], ["M9", 167.5, 125.0], ["M9", 167.5, 225.0], ["M9", 167.5, 325.0],
  ["M9", 177.5, 25.0], ["M9", 177.5, 125.0], ["M9", 177.5, 225.0], ["M9", 177.5, 325.0],
  ["M9", 217.5, 75.0], ["M9", 217.5, 175.0], ["M9", 217.5, 275.0], ["M9", 227.5, 75.0],
  ["M9", 227.5, 175.0], ["M9", 227.5, 275.0], ["M9", 267.5, 25.0], ["M9", 267.5, 125.0],
  ["M9", 267.5, 225.0], ["M9", 267.5, 325.0], ["M9", 277.5, 25.0], ["M9", 277.5, 125.0],
  ["M9", 277.5, 225.0], ["M9", 277.5, 325.0], ["M9", 317.5, 75.0], ["M9", 317.5, 175.0],
  ["M9", 317.5, 275.0], ["M9", 327.5, 75.0], ["M9", 327.5, 175.0], ["M9", 327.5, 275.0],
  ["M9", 367.5, 25.0], ["M9", 367.5, 125.0], ["M9", 367.5, 225.0], ["M9", 367.5, 325.0],
  ["M9", 377.5, 25.0], ["M9", 377.5, 125.0], ["M9", 377.5, 225.0], ["M9", 377.5, 325.0],
]

[files]
synth = "build/synth/rec_top.v"
odb = "build/rec_top/$final.odb"
gds = "build/rec_top/$layout.gds"
