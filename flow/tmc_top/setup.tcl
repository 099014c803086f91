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
# Repair aims at the 1.41 GHz period, as in the lane, while the sign-off constraints stay at 1.36 GHz.
# The extra setup uncertainty is the difference of the periods, 26.07 ps, on top of 22.1 ps.
set repair_uncertainty 48.17
set setup_margin 0
set hold_margin 10
# Repair hold once more on the routed top at the sign-off clock. At the raised clock the reset
# input core_rst_n had no setup room for a hold buffer, and sign-off then read -2.4 ps at FF.
set repair_hold_at_signoff 1

# Input budgets of the repair stages
# The router takes the port budgets' reference register from its own clock arrivals, which at the
# slow corner put the tile inputs' reference 11.3 ps earlier than sign-off's on this layout and
# up to 12.9 ps on release 1.0's, so placement, tree and route repair against input budgets
# 13 ps later than the constraints. The final stage, the views and the rounds read the
# constraints as written.
set repair_input_setup 13
if {$::env(FLOW_STAGE) in {3_place 4_cts 5_1_grt 5_route}} {
  source $flow_root/flow/lib/port_budgets.tcl
  set ::env(FLOW_SDC) [tightened_input_constraints $::env(FLOW_SDC) \
    $build_dir/$::env(FLOW_STAGE)_repair.sdc $repair_input_setup 0]
}

# Floorplan regions
# The lane outline and pin positions are read from the lane abstract when the die is sized.
set site_width 0.054
set row_height 0.27
set core_margin 1.08

# Outline, frozen with the RTL
# Four lanes of 277.56 um, three channels and the west block, at 6:1, give a die of
# 1,341.36 x 223.56 um. Both neighbours fix its width, so the figures stand here as numbers.
set core_sites 24800
set core_rows 820

# Strip heights
# The north strip holds three registers for every bit of each tile stream, 1,542 flops above a
# lane, and overflowed at 4.32 um. About 840 long nets pass under lane 0 on their way west. On a
# lane of 277.56 x 158.76 um a 40.5 um south strip left the fullest gcell columns west of lane 1
# at 98% of M4 and 87% of M6, and 54 um brought them to 69% and 54%. The die keeps 6:1, so
# the west block takes the width that the taller strip adds.
set north_strip 8.64
set south_strip_least 54.0
# Global route overflowed M4 and M6 in the top 12 um of the south strip under lanes 0 and 1,
# where the stage registers had drifted against the lanes' pins, while the rows below stayed
# under half full. Global placement keeps cells out of a band of this height along the lanes.
# A 16.2 um band only moved the overflow lower and left more of it.
set lane_band 10.8
set lane_channel 10.8
set lane_halo 0.54
set macro_halo 1.08
set sram_channel 21.6
set ring_strip 21.6

# Pipeline stages along the south strip
# A stage that drives a lane input must stay within about 220 um of the lane pin, because the
# lane leaves 35% of the period outside for its ready and grant inputs.
set anchor_first_hop 220.0
# The reorder queue's ready spends about 220 ps in the queue before it leaves for the link stages
set anchor_queue_reach 400.0

# Taps
set tap_distance 25

# Scan
# The lanes hold chains 0 to 31. The top's own registers form chains 32 to 34 on core_clk and
# chain 35 on ring_clk. Each chain runs east and back west in vertical bands (scan_band wide),
# so that both ends lie by the scan ports on the west edge.
set scan_enable scan_en
# The functional constraints hold scan_en at 0, so the flow reads a second file that times it
# for hold repair
set scan_sdc constraints/tmc_top_scan.sdc
set scan_first_chain 32
set scan_chains 4
set scan_band 5.4

# Placement
set place_density 0.60
set max_fanout 24
# Setup repair at the clock tree removed the port buffer of sts_tready, which sign-off's
# electrical check requires on every port
set keep_port_buffers 1

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Strong buffers, wide leaf clusters and a slew aim keep the top's latency down, so that less of
# the clock path is open to on-chip variation. The lane pins are driven ahead of the top's
# registers by the lanes' insertion delay, which the top's tree must first reach.
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Estimate clock wires with M7's values. The routed tree runs mostly on M6 and M7 with wide
# wires, and on the trial M5's values read the top's registers 21% later than extraction did,
# where M7's came within 3%.
set clock_wire_layer M7
set clock_cluster_size 32
set clock_cluster_diameter 60
# Aim the tree at a 55 ps slew on register clock pins at the slow corner. Left to the libraries'
# limits the builder padded the tree to 1.1 to 1.6 ns, against about 0.77 ns with an aim of 45
# to 60 ps (below 45 it padded again).
set clock_max_slew 55
# Keep the top's own tree within 40 ps, so that the port registers stay within 30 ps of the mean
# arrival and the lanes' 60 ps leave room under the 120 ps across the hierarchy
set clock_skew_target 40
set small_clock_registers 10
set small_clock_buffer BUFx4_ASAP7_75t_L
# Buffers that delay a lane clock pin, each about 25 ps at the slow corner
set lane_delay_buffer BUFx4_ASAP7_75t_L
set lane_delay_step 25.0
set lane_delay_buffers_max 6
# Aim the top SRAMs' clock pins this far ahead of the top's registers at the slow corner
set sram_clock_lead 10.0
# Leaf nets whose port registers arrive later than this after the top registers' mean, in ps at
# the slow corner, are hung higher in the tree (sign-off's bar is 5% of the period, 35.5 ps at
# 1.41 GHz)
set port_leaf_late 15.0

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

# Fill, in every Vt flavour, because a filler must match the implant of its neighbours
set fill_cells {}
foreach suffix {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$suffix
  }
}
