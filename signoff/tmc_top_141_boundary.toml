# Collector top sign-off, 1.41 GHz revision with the boundary filter control

include = "signoff/tmc_top_141_boundary.limits.toml"
design = "designs/tmc_top_141_boundary.json"
patience = 3

# The last round; give -D round=eco_boundary_1 to sign off the functional round alone
[vars]
round = "eco_spares_1"

# The patched top's synthesis is the reference of the changed function
[files]
synth = "build/boundary/tmc_top/1_synth.v"
def = "build/tmc_top/$round.def"
gds = "build/tmc_top/$round.gds"

[[mode]]
name = "func"
sdc = ["constraints/tmc_top_func_141.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmc_top_shift.sdc"]

# The rounds start from the last 1.41 GHz round and may only add cells. The new registers of the
# register file and of the merge's copy take their clock from existing leaves of the tree.
[frozen]
start = "build/tmc_top/eco_141_2.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.filter_across[0]$_DFFE_PP_",
  "u_regs.filter_across[1]$_DFFE_PP_",
  "u_regs.filter_across[2]$_DFFE_PP_",
  "u_merge.filter_across_q[0]$_DFF_P_",
  "u_merge.filter_across_q[1]$_DFF_P_",
  "u_merge.filter_across_q[2]$_DFF_P_",
  "spare*",
]
reason = "the clock pins of the six new registers of TOP_CFG (u_regs.filter_across) and of its copy beside the merge (u_merge.filter_across_q) join existing ungated core_clk leaves, and the spare islands' flops (spare_*_flop) have their clock pins tied low until a change uses them; no clock cell is added, moved or resized"

# Cells of the two rounds against eco_141_2, as the specification counts them: 125 added in the
# functional round and 62 islands of nine in the spare round; no start cell is removed or moved,
# and the functional round swaps the threshold of 61 buffers on tile input paths
[[goal]]
figure = "cells_added"
max = 683

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 61

[[goal]]
figure = "cells_moved"
max = 0

# Hardened tile lane, as its last 1.41 GHz round
[[macro]]
name = "tmc_lane"
lef = "build/tmc_lane/views_141/tmc_lane.lef"
gds = "build/tmc_lane/views_141/6_final.gds"
lib = { slow = "build/tmc_lane/views_141/tmc_lane_slow.lib", typical = "build/tmc_lane/views_141/tmc_lane_typ.lib", fast = "build/tmc_lane/views_141/tmc_lane_fast.lib" }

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

# Register ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.ack"]
reason = "the ring half's request and the core half's acknowledge of the four-phase handshake each pass a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_rst.ring_reset_n", "u_rst.regs_rst_n"]
reason = "each half sees the other's reset only through a two-stage synchroniser (ring ready in core_clk, core ready in ring_clk)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.message_cmd", "u_ring.message_data"]
to = ["u_ring.cmd_addr", "u_ring.cmd_write", "u_ring.cmd_wdata"]
reason = "the ring half holds the message while its request is up, and the core half loads it on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_status", "u_ring.held_rdata"]
to = ["u_ring.resp_status", "u_ring.resp_data"]
reason = "the core half holds the response while its acknowledge is up, and the ring half loads it on the synchronised acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
