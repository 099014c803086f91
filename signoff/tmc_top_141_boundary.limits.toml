# Collector top limits, 1.41 GHz revision with the boundary filter control

kind = "block"
kit = "asap7"

# Size bar, twice the estimate of 30,000 cells of the top's own
cells = 60000

[limits]
# Top share of the 3% static IR drop per rail (each lane has 1%)
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR budget for each SRAM instance
macro_mw = { fakeram_256x64 = 6.0, fakeram7_256x256 = 6.0 }

[timing]
# Bound on every ring_clk to core_clk crossing, under one core_clk period
max_delay_ns = 0.7

# Functional clocks, 1.41 GHz revision, with the setup uncertainty at 3% of the period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Scan shift, every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Tile streams on the north edge, both directions
[[timing.port]]
name = "tile*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# South streams, both directions
[[timing.port]]
name = "mrg_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Register ring on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput at the merged output
# Each lane's CTUs leave every 4096 / luma_per_cycle cycles in the sustained run.
[[goal]]
figure = "lane_ctu_sample_slots"
value = "bench_ctu_cycles * bench_luma_per_cycle"
max = 4096

[[goal]]
figure = "bench_luma_per_cycle"
min = 4
max = 8

# Lane record to merged output without contention
# Cycles from a record's completion in its lane to the first beat of the merged record.
[[goal]]
figure = "bench_record_latency_cycles"
max = 12

# Outline frozen with the RTL: the 6:1 rectangle around the four lanes, their channels and the west block
[[goal]]
figure = "die_area_um2"
max = 299900

# At most 3% of the 101,944 standard cells of the signed-off base layout may be touched over all
# rounds. A cell both resized and moved counts twice here.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3058
