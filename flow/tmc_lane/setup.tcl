# Tile lane settings

# Design
set design tmc_lane
set kit_macros {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set block_macros {}
set clock_name core_clk
set clock_port core_clk

# Cells that repair may not use: the weak xp sizes crowd the pins, the falling-edge scan flops
# have another clock edge, and plain flops and clock gates keep what synthesis and the scan swap
# gave them. Scan flops may be sized, since a register on a port path needs the drive.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG* DHL* DLL*}

# Timing
# Repair aims at the 1.41 GHz period (709.22 ps) so that the clock raise by ECO starts from a
# layout that nearly meets it. Sign-off constraints and the written views stay at 1.36 GHz.
# The difference of the periods (26.07 ps) goes on top of the 22.1 ps setup uncertainty, which
# tightens every path alike and leaves the constraints' clock and port budgets as written.
set repair_uncertainty 48.17
set setup_margin 0
# Flat timing at the top reads hold inside a block 4 to 6 ps worse than the block alone
set hold_margin 6
# At the default ratio of area to period, repair on the routed lane stopped with 57% of the free
# area unused and the worst internal path 0.4 ps from the period
set repair_area_per_period 20

# Floorplan
# Synthesis at four luma samples a cycle gives 19,264 um2 of cells with scan flops and 7,326 um2
# of SRAMs, so 62% needs a core of 42,887 um2. The top sets the shape. Its width is four lanes,
# three 10.8 um channels and the 110 um west block, its height a lane with the 8.64 um north and
# 40.5 um south strips, and it keeps 6:1. A lane die of w x h um then needs
# 4w + 144.6 = 6 (h + 51.3), which meets the area at about 278 x 159 um. That is 580 rows
# (156.60 um) by 5,100 sites (275.40 um) at 61.7%, and a die of 277.56 x 158.76 um with 1.08 um
# margins. The former 484 rows would make the top 8:1, and a narrower lane than this only widens
# the west block, because the top's height then binds. The outline froze with the RTL, and the
# floorplan stops if the cells no longer fit it at 62%.
set core_rows 580
set core_margin 1.08
set core_sites 5100
set target_utilisation 0.62
set macro_halo 1.08
set macro_pin_channel 4.32
set sram_top_channel 2.16
set tap_distance 25

# Scan
set scan_enable scan_en
set scan_chains 8
set scan_band 0.54

# Placement
set place_density 0.70
set max_fanout 24

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_wire_layer M5
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_skew_target 50
# Registers on port paths must stay within 30 ps of the mean arrival at sign-off. The tree left
# a few of them 20 to 34 ps late on deep branches, so those beyond this target (derated arrival,
# in ps) move to a nearby leaf net of the same clock gate that arrives near the mean.
set port_skew_target 12
set port_leaf_window 4
set port_leaf_reach 40
set port_leaf_takes 3

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set route_layer_adjustment {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}

# Fill, in every Vt flavour because the filler must match the implant of its neighbours
set fill_cells {}
foreach suffix {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$suffix
  }
}

# Clock raise by ECO: at most a 5 um move and 3% of the standard cells touched over all rounds
set eco_max_move 5
set eco_max_touched_pct 3.0
