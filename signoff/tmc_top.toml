# Collector top sign-off

include = "signoff/tmc_top.limits.toml"
design = "designs/tmc_top.json"
patience = 3

[files]
synth = "build/tmc_top/1_synth.v"
def = "build/tmc_top/6_final.def"
gds = "build/tmc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_top_shift.sdc"]

# Hardened tile lane
[[macro]]
name = "tmc_lane"
lef = "build/tmc_lane/tmc_lane.lef"
gds = "build/tmc_lane/6_final.gds"
lib = { slow = "build/tmc_lane/tmc_lane_slow.lib", typical = "build/tmc_lane/tmc_lane_typ.lib", fast = "build/tmc_lane/tmc_lane_fast.lib" }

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

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Register ring crossing
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n"]
reason = "the ring reset is synchronised into core_clk to clear the core half of the ring handshake"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
