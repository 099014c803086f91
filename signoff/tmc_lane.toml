# Tile lane sign-off

include = "signoff/tmc_lane.limits.toml"
design = "designs/tmc_lane.json"
patience = 2

[files]
synth = "build/tmc_lane/1_synth.v"
def = "build/tmc_lane/6_final.def"
gds = "build/tmc_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_lane_shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# Port budgets
# The lane's shares follow from the top's registers around it, derived in the lane's functional
# constraints. Each share is the part of the period spent outside the lane.
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["dec_*", "smp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rec_*", "st_*", "edgel_*", "edger_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = "reg_in_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "reg_out_*"
modes = ["func"]
output_pct = [0.0, 80.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_pct = [0.0, 70.0]
