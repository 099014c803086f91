# Collector top settings

# Design
set design tmc_top
set kit_macros {fakeram7_256x256 fakeram_256x64}
set clock_name core_clk
set clock_port core_clk

# Cells that repair may not use, as in the lane
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* ICG* DHL* DLL*}

# Lane views
# The lane abstract comes from the lane's own flow. A trial can point LANE_DIR at another build.
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "$flow_root/build/tmc_lane"}]
set lane_lef $lane_dir/tmc_lane.lef
set block_macros [dict create tmc_lane [dict create \
  lef $lane_lef \
  slow $lane_dir/tmc_lane_slow.lib \
  typ $lane_dir/tmc_lane_typ.lib \
  fast $lane_dir/tmc_lane_fast.lib]]

# Timing
# Repair aims at the 1.41 GHz period, as in the lane, while the sign-off constraints stay at 1.36 GHz
set repair_period 709.22
set setup_margin 0
set hold_margin 10

# Lane outline
# Take the outline from the lane abstract. Until the lane is built, use the first floorplan's
# estimate of 206 x 133 um.
set lane_width 206.0
set lane_height 133.0
if {[file exists $lane_lef]} {
  set file [open $lane_lef]
  regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [read $file] -> lane_width lane_height
  close $file
}

# Floorplan regions
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set aspect_ratio 6.0

# Strip heights
# The north strip holds three registers for every bit of each tile stream, 1,542 flops above a
# lane, and overflowed at 4.32 um. About 840 long nets pass under lane 0 on their way west, and
# 30.24 um of south strip left them at 64 to 66% of M4 and M6 with 338 tracks of overflow.
set north_strip 8.64
set south_strip_least 40.5
set west_block_least 110.0
set lane_channel 10.8
set lane_halo 0.54
set macro_halo 1.08
set sram_channel 21.6
set ring_strip 21.6

# Die size
# The die keeps 6:1. Whichever of the height and the width binds, the other side takes the
# spare room: height goes to the south strip, width to the west block.
set core_height [expr {$north_strip + $lane_height + $south_strip_least}]
set core_width [expr {$west_block_least + 4 * $lane_width + 3 * $lane_channel}]
set core_height [expr {max($core_height, ($core_width + 2 * $core_margin) / $aspect_ratio - 2 * $core_margin)}]
set core_rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil((($core_height + 2 * $core_margin) * $aspect_ratio - 2 * $core_margin) / $site_width - 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set south_strip [expr {$core_height - $north_strip - $lane_height}]
set west_block [expr {$core_width - 4 * $lane_width - 3 * $lane_channel}]

# Taps
set tap_distance 25

# Scan
# The lanes hold chains 0 to 31. The top's own registers form chains 32 to 34 on core_clk and
# chain 35 on ring_clk.
set scan_enable scan_en
set scan_first_chain 32
set scan_chains 4
set scan_band 0.54

# Placement
set place_density 0.60
set max_fanout 24

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 40
set small_clock_registers 10
set small_clock_buffer BUFx4_ASAP7_75t_L

# Routing
# The lanes use M1 to M6 under their outline, so long horizontal nets of the top run in the
# strips on M2, M4 and M6, and M7 is the only layer that crosses a lane.
set signal_layers M2-M7
set clock_layers M4-M7
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2 M7 0.2}

# Power grid
set bump_pitch 50.0
set bump_size 16.0
set sram_power_mw 6.0

# Clock raise by ECO
set eco_period 709.22
set eco_max_move 5
set eco_max_touched_pct 3.0

# Fill
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
