# Tile lane limits, 1.41 GHz revision

kind = "block"
kit = "asap7"

# Size bar, twice the lane estimate of 65,000 cells
cells = 130000

[limits]
# Lane share of the 3% static IR drop per rail (the top has 2%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
# IR budget for each SRAM instance
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 6.0, fakeram7_64x256 = 6.0 }

# Functional clock, 1.41 GHz revision, with the setup uncertainty at 3% of the period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.0213]

# Scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Throughput
# A lane classifies luma_per_cycle luma samples every cycle, so a 64x64 CTU takes
# 4096 / luma_per_cycle cycles. The testbench prints both figures from its sustained run.
[[goal]]
figure = "lane_ctu_sample_slots"
value = "bench_ctu_cycles * bench_luma_per_cycle"
max = 4096

[[goal]]
figure = "bench_luma_per_cycle"
min = 4
max = 8

# Outline frozen with the RTL: 277.56 x 158.76 um, sized for 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 44070

# At most 3% of the 125,179 standard cells of the signed-off base layout may be touched over all
# rounds. A cell both resized and moved counts twice here.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3755
