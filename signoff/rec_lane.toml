include = "signoff/rec_lane.limits.toml"
design = "designs/rec_lane.json"

# 42,000 cells with gate simulation, mutants and extraction at two corners in both modes
patience = 4

# build folders; -D lane=... and -D synth=... judge a copy
[vars]
lane = "build/rec_lane"
synth = "build/synth/rec_lane.v"
final = "8_eco2"

[[mode]]
name = "func"
sdc = ["constraints/rec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rec_lane.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# the top's history banks, simulated in the top's bench around the lane
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched by placement"

# port budgets from the top's registers beside the lane edge (see the lane constraints)
[[timing.port]]
name = "*"
input_ns = [0.02, 0.11]
output_ns = [0.0, 0.07]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[files]
synth = "$synth"
odb = "$lane/$final.odb"
gds = "$lane/rec_lane.gds"
