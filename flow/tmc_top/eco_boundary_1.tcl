# Collector top boundary filter control, round 1

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/views.tcl
source $flow_root/flow/lib/eco.tcl
source $flow_root/flow/lib/port_budgets.tcl
source $flow_root/flow/$level/eco_141.tcl

set round eco_boundary_1
set start_stage eco_141_2

# Read the last 1.41 GHz round as that round read its start
read_liberties {slow fast}
read_stage $start_stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
set ::env(FLOW_SDC) [tightened_input_constraints $::env(FLOW_SDC) $build_dir/$round.sdc \
  $eco_input_setup $eco_input_hold]
read_constraints 1 signoff
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
report_stage ${round}_start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set base [eco_cells_from_def $build_dir/6_final.def]
set start [eco_cells]

remove_fillers
eco_clear_marks

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "flow: no cell $name in the start layout"
  }
  return $inst
}

# Output net of a start register, by the register's name
proc register_output {name} {
  set net [[[find_cell $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "flow: $name drives no net"
  }
  return $net
}

# Add a cell beside a start cell, its pins on the given nets, and note it for the record
proc add_cell {master name beside pins} {
  set block [ord::get_db_block]
  set object [[ord::get_db] findMaster $master]
  if {$object eq "NULL"} {
    error "flow: no master $master"
  }
  set inst [odb::dbInst_create $block $object $name]
  foreach {pin net} $pins {
    if {$net eq ""} {
      set net [odb::dbNet_create $block ${name}_[string tolower $pin]]
    }
    [$inst findITerm $pin] connect $net
  }
  lassign [[find_cell $beside] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
  return $inst
}

proc output_of {inst {pin Y}} {
  [$inst findITerm $pin] getNet
}

# Move a start register's D pin behind a new gate, whose pin takes the old D net
proc cut_d {register gate_pin_net_list master name} {
  set pin [[find_cell $register] findITerm D]
  set old [$pin getNet]
  set pins [string map [list OLD_D $old] $gate_pin_net_list]
  set gate [add_cell $master $name $register [concat $pins [list Y ""]]]
  $pin disconnect
  $pin connect [output_of $gate]
  return $gate
}

# Worst setup and hold slack into the new and changed registers
proc report_new_paths {label} {
  set ends {}
  foreach pattern {u_regs.filter_across* u_merge.filter_across_q* u_merge.cross_bs* u_regs.cmd_rdata* \
      u_regs.cmd_status*} {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend ends $pin
    }
  }
  set setup 1e9
  set hold 1e9
  foreach pin $ends {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "flow: %s, %d new or changed registers, setup WNS %.1f ps, hold WNS %.1f ps" $label \
    [llength $ends] $setup $hold]
  report_checks -path_delay max -to $ends -format full_clock_expanded >> $::report_dir/$::round.paths.rpt
  report_checks -path_delay min -to $ends -format full_clock_expanded >> $::report_dir/$::round.paths.rpt
}

set added_cells {}
set flop_master SDFHx1_ASAP7_75t_R

# Find the shared nets of the new logic: the command register, both resets and the merge's
# record slots, all outputs of start registers (QN, so each is the inverted register value)
set addr_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend addr_n [register_output "u_ring.cmd_addr\[$bit\]\$_DFFE_PP_"]
}
set valid_n [register_output {u_ring.cmd_valid$_DFF_P_}]
set write_n [register_output {u_ring.cmd_write$_DFFE_PP_}]
set regs_reset [register_output {u_rst.regs_rst_n$_DFF_P_}]
set merge_reset [register_output {u_rst.merge_rst_n$_DFF_P_}]
set done_n [register_output {u_bsbuf.read_done$_DFF_P_}]
set read_slot_n [register_output {u_merge.read_slot$_DFFE_PP_}]
foreach slot {0 1} {
  foreach bit {0 1} {
    set lane_n($slot,$bit) [register_output "u_merge.slot_lane\[$slot\]\[$bit\]\$_DFFE_PP_"]
  }
}

# Scan enable and a clock leaf of a start register next to each new register
proc pin_net {register pin} {
  [[find_cell $register] findITerm $pin] getNet
}

# Take a clock leaf only if it reaches core_clk through buffers and inverters alone. A leaf behind
# a clock gate would load the new registers only when that gate's own enable is set.
proc ungated_leaf {register} {
  set net [pin_net $register CLK]
  set leaf [$net getName]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        puts "flow: clock leaf $leaf of $register is ungated"
        return [pin_net $register CLK]
      }
    }
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set master [[[$pin getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        error "flow: clock leaf $leaf of $register passes $master"
      }
      set next [[[$pin getInst] findITerm A] getNet]
    }
    if {$next eq "" || $next eq "NULL"} {
      error "flow: clock leaf $leaf of $register has no driver"
    }
    set net $next
  }
  error "flow: clock leaf $leaf of $register is too deep"
}
set regs_beside {u_regs.cmd_rdata[0]$_DFFE_PP_}
set merge_beside {u_merge.slot_lane[0][0]$_DFFE_PP_}

# Decode 0x0104
set here {u_ring.cmd_addr[8]$_DFFE_PP_}
set ones [add_cell NOR2x1_ASAP7_75t_R eco_boundary_addr_ones $here \
  [list A [lindex $addr_n 2] B [lindex $addr_n 8] Y ""]]
set zero_nets [lmap bit {0 1 3 4 5 6 7 9 10 11 12 13 14 15} {lindex $addr_n $bit}]
set zeros_a [add_cell AND4x1_ASAP7_75t_R eco_boundary_addr_zeros_a $here \
  [list A [lindex $zero_nets 0] B [lindex $zero_nets 1] C [lindex $zero_nets 2] D [lindex $zero_nets 3] Y ""]]
set zeros_b [add_cell AND4x1_ASAP7_75t_R eco_boundary_addr_zeros_b $here \
  [list A [lindex $zero_nets 4] B [lindex $zero_nets 5] C [lindex $zero_nets 6] D [lindex $zero_nets 7] Y ""]]
set zeros_c [add_cell AND4x1_ASAP7_75t_R eco_boundary_addr_zeros_c $here \
  [list A [lindex $zero_nets 8] B [lindex $zero_nets 9] C [lindex $zero_nets 10] D [lindex $zero_nets 11] Y ""]]
set zeros_d [add_cell AND3x1_ASAP7_75t_R eco_boundary_addr_zeros_d $here \
  [list A [lindex $zero_nets 12] B [lindex $zero_nets 13] C [output_of $ones] Y ""]]
set hit [add_cell AND4x1_ASAP7_75t_R eco_boundary_addr_hit $here \
  [list A [output_of $zeros_a] B [output_of $zeros_b] C [output_of $zeros_c] D [output_of $zeros_d] Y ""]]

# Qualify the access: any access, a write, and a read outside reset
set valid [add_cell INVx1_ASAP7_75t_R eco_boundary_valid $regs_beside [list A $valid_n Y ""]]
set write [add_cell INVx1_ASAP7_75t_R eco_boundary_write $regs_beside [list A $write_n Y ""]]
set running [add_cell INVx1_ASAP7_75t_R eco_boundary_running $regs_beside [list A $regs_reset Y ""]]
set access_n [add_cell NAND2x1_ASAP7_75t_R eco_boundary_access_n $regs_beside \
  [list A [output_of $hit] B [output_of $valid] Y ""]]
set access [add_cell INVx1_ASAP7_75t_R eco_boundary_access $regs_beside [list A [output_of $access_n] Y ""]]
set store [add_cell AND2x2_ASAP7_75t_R eco_boundary_store $regs_beside \
  [list A [output_of $access] B [output_of $write] Y ""]]
set hold [add_cell INVx1_ASAP7_75t_R eco_boundary_hold $regs_beside [list A [output_of $store] Y ""]]
set fetch [add_cell AND3x1_ASAP7_75t_R eco_boundary_fetch $regs_beside \
  [list A [output_of $access] B $write_n C [output_of $running] Y ""]]

# TOP_CFG: set in reset, loaded by a write, held otherwise
set scan_enable [pin_net $regs_beside SE]
set regs_clock [ungated_leaf $regs_beside]
for {set bit 0} {$bit < 3} {incr bit} {
  set name "u_regs.filter_across\\\[$bit\\\]\$_DFFE_PP_"
  set flop [add_cell $flop_master $name $regs_beside \
    [list CLK $regs_clock SE $scan_enable QN [odb::dbNet_create $block eco_boundary_filter_across_n_$bit]]]
  set value [add_cell INVx1_ASAP7_75t_R eco_boundary_filter_across_$bit $regs_beside \
    [list A [output_of $flop QN] Y ""]]
  set data [add_cell INVx1_ASAP7_75t_R eco_boundary_wdata_$bit $regs_beside \
    [list A [register_output "u_ring.cmd_wdata\[$bit\]\$_DFFE_PP_"] Y ""]]
  set next [add_cell AO221x1_ASAP7_75t_R eco_boundary_filter_across_next_$bit $regs_beside \
    [list A1 [output_of $store] A2 [output_of $data] B1 [output_of $hold] B2 [output_of $value] \
      C $regs_reset Y ""]]
  [$flop findITerm D] connect [output_of $next]
  set filter_n($bit) [output_of $flop QN]
  set filter($bit) [output_of $value]
  set regs_flop($bit) $flop

  # Return the bit on a read of 0x0104, where the old logic gives 0
  cut_d "u_regs.cmd_rdata\[$bit\]\$_DFFE_PP_" [list A1 [output_of $fetch] A2 [output_of $value] B OLD_D] \
    AO21x1_ASAP7_75t_R eco_boundary_rdata_$bit
}

# Answer 0x0104 with status 0, where the old logic gives 2
cut_d {u_regs.cmd_status[1]$_DFFE_PP_} [list A OLD_D B [output_of $access_n]] \
  AND2x2_ASAP7_75t_R eco_boundary_status_1

# Local copy beside the merge, set in the merge's reset
set merge_scan_enable [pin_net $merge_beside SE]
set merge_clock [ungated_leaf $merge_beside]
set merge_running [add_cell INVx1_ASAP7_75t_R eco_boundary_merge_running $merge_beside \
  [list A $merge_reset Y ""]]
for {set bit 0} {$bit < 3} {incr bit} {
  set name "u_merge.filter_across_q\\\[$bit\\\]\$_DFF_P_"
  set next [add_cell NAND2x1_ASAP7_75t_R eco_boundary_copy_next_$bit $merge_beside \
    [list A [output_of $merge_running] B $filter_n($bit) Y ""]]
  set flop [add_cell $flop_master $name $merge_beside \
    [list CLK $merge_clock SE $merge_scan_enable D [output_of $next] \
      QN [odb::dbNet_create $block eco_boundary_filter_copy_n_$bit]]]
  set copy($bit) [add_cell INVx1_ASAP7_75t_R eco_boundary_filter_copy_$bit $merge_beside \
    [list A [output_of $flop QN] Y ""]]
  set merge_flop($bit) $flop
}

# Pick the bit of the boundary in front of the record at the read slot: lane 1 takes bit 0,
# lane 2 bit 1, lane 3 (and lane 0, which never asks) bit 2
set read_slot [add_cell INVx1_ASAP7_75t_R eco_boundary_read_slot $merge_beside [list A $read_slot_n Y ""]]
foreach bit {0 1} {
  set lane_bit_n($bit) [add_cell AO22x1_ASAP7_75t_R eco_boundary_lane_n_$bit $merge_beside \
    [list A1 [output_of $read_slot] A2 $lane_n(1,$bit) B1 $read_slot_n B2 $lane_n(0,$bit) Y ""]]
  set lane_bit($bit) [add_cell INVx1_ASAP7_75t_R eco_boundary_lane_$bit $merge_beside \
    [list A [output_of $lane_bit_n($bit)] Y ""]]
}
set lane_one [add_cell AND2x2_ASAP7_75t_R eco_boundary_lane_one $merge_beside \
  [list A [output_of $lane_bit_n(1)] B [output_of $lane_bit(0)] Y ""]]
set lane_two [add_cell AND2x2_ASAP7_75t_R eco_boundary_lane_two $merge_beside \
  [list A [output_of $lane_bit(1)] B [output_of $lane_bit_n(0)] Y ""]]
set lane_other [add_cell NOR2x1_ASAP7_75t_R eco_boundary_lane_other $merge_beside \
  [list A [output_of $lane_one] B [output_of $lane_two] Y ""]]
set filtered [add_cell AO222x2_ASAP7_75t_R eco_boundary_filtered $merge_beside \
  [list A1 [output_of $lane_one] A2 [output_of $copy(0)] B1 [output_of $lane_two] B2 [output_of $copy(1)] \
    C1 [output_of $lane_other] C2 [output_of $copy(2)] Y ""]]

# Keep the held strengths unless they are being loaded for a boundary that is not filtered
set keep [add_cell OR2x2_ASAP7_75t_R eco_boundary_keep {u_bsbuf.read_done$_DFF_P_} \
  [list A $done_n B [output_of $filtered] Y ""]]
for {set bit 0} {$bit < 64} {incr bit} {
  cut_d "u_merge.cross_bs\[$bit\]\$_DFFE_PP_" [list A OLD_D B [output_of $keep]] \
    AND2x2_ASAP7_75t_R eco_boundary_cross_bs_$bit
}
# Let 0x0104 through the ring half's decode of core registers, which answers every other
# address with status 2 before it reaches the core. Synthesis left the decode unnamed, so its net
# is found by its function of the held address.
set listed [exec python3 $flow_root/scripts/function_net.py $build_dir/$start_stage.v \
  --liberty {*}[kit_liberty RVT SS] --register {u_ring.message_cmd[{bit}]} --bits 16 \
  --function {(value >> 2) == 0x40 or ((value >> 6) == 0x8 and (value & 15) <= 4)} 2>@stderr]
set listed_net [$block findNet $listed]
if {$listed_net eq "NULL"} {
  error "flow: no net $listed for the ring half's decode"
}
set message_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend message_n [register_output "u_ring.message_cmd\[$bit\]\$_DFFE_PP_"]
}
set here {u_ring.message_cmd[8]$_DFFE_PP_}
set ring_ones [add_cell NOR2x1_ASAP7_75t_R eco_boundary_ring_ones $here \
  [list A [lindex $message_n 2] B [lindex $message_n 8] Y ""]]
set zero_nets [lmap bit {0 1 3 4 5 6 7 9 10 11 12 13 14 15} {lindex $message_n $bit}]
set ring_zeros {}
foreach part {a b c} first {0 4 8} {
  lappend ring_zeros [add_cell AND4x1_ASAP7_75t_R eco_boundary_ring_zeros_$part $here \
    [list A [lindex $zero_nets $first] B [lindex $zero_nets $first+1] C [lindex $zero_nets $first+2] \
      D [lindex $zero_nets $first+3] Y ""]]
}
lappend ring_zeros [add_cell AND3x1_ASAP7_75t_R eco_boundary_ring_zeros_d $here \
  [list A [lindex $zero_nets 12] B [lindex $zero_nets 13] C [output_of $ring_ones] Y ""]]
set ring_hit [add_cell AND4x1_ASAP7_75t_R eco_boundary_ring_hit $here \
  [list A [output_of [lindex $ring_zeros 0]] B [output_of [lindex $ring_zeros 1]] \
    C [output_of [lindex $ring_zeros 2]] D [output_of [lindex $ring_zeros 3]] Y ""]]
set loads {}
foreach pin [$listed_net getITerms] {
  if {[$pin isInputSignal]} {
    lappend loads $pin
  }
}
set widened [add_cell OR2x2_ASAP7_75t_R eco_boundary_core_listed $here \
  [list A $listed_net B [output_of $ring_hit] Y ""]]
foreach pin $loads {
  $pin disconnect
  $pin connect [output_of $widened]
}
puts "flow: the ring half's decode $listed now also lists 0x0104, [llength $loads] loads moved"

global_connect
puts "flow: $round added [llength $added_cells] cells, 6 of them registers"

# Stitch each new register into the top core chain ahead of the nearest chained register
source $flow_root/flow/tmc_top/eco_scan.tcl
set chained [scan_chain_members {32 33 34}]
foreach bit {0 1 2} {
  foreach flop [list $regs_flop($bit) $merge_flop($bit)] {
    scan_insert_before $flop [nearest_chained $flop $chained]
  }
}
report_scan_chains {32 33 34}

# Speed up the tile input paths that the change left without margin. Sign-off counts the port
# budgets from the register nearest the mean clock arrival, and the new registers and loads moved
# that register by about 1 ps, while the narrowest input paths had +0.5 ps. On eco_spares_1 the
# router, with sign-off's constraints, read 13.1 ps of setup and 53.9 ps of hold where sign-off
# read -0.2 and 62.3 ps on tile0_dec_tdata[24]. Here the budgets are 8 ps tighter for setup and
# 4 ps for hold, so a setup margin of 12 ps here leaves about 7 ps in sign-off, and a hold
# margin of 16 ps stays far from sign-off's limit. Only buffer thresholds change; no start cell
# moves.
swap_input_buffers 12 16

# Keep every start cell and net as it is, so that repair can only size the new cells and buffer
# the new nets, and the clock tree as built
set new_nets {}
foreach inst $added_cells {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend new_nets [$pin getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $added_cells} {
    $inst setDoNotTouch 1
  }
}
# The supply nets stay open, or the fill placed at the end would not be connected to them
foreach net [$block getNets] {
  if {$net ni $new_nets && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
eco_freeze_clocks
flow_hook eco
puts "flow: [llength $new_nets] new nets open to repair"

# Place the new cells in free sites near their connections, start cells locked
eco_legalise $start {40 10}

# Estimate the new nets on their global routes and keep the extracted wires of the rest
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
report_new_paths "$round before repair"

# Buffer the bits from the west block to the merge and the keep signal to its 64 gates, then
# repair the new paths alone
repair_design
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options
eco_legalise $start {40 10}
eco_report_slack "$round after repair"
report_new_paths "$round after repair"

# Check that no start cell moved or was removed, and that every resized one only changed its
# threshold, and record the new cells
set round_changes [eco_compare $start [eco_cells]]
foreach kind {removed moved} {
  if {[llength [dict get $round_changes $kind]]} {
    error "flow: $round $kind start cells: [lrange [dict get $round_changes $kind] 0 9]"
  }
}
foreach name [dict get $round_changes resized] {
  set before [lindex [dict get $start $name] 0]
  set after [[[$block findInst $name] getMaster] getName]
  if {[regsub {_ASAP7_75t_\w+$} $before {}] ne [regsub {_ASAP7_75t_\w+$} $after {}]} {
    error "flow: $round resized $name from $before to $after"
  }
}
set added [dict get $round_changes added]
puts "flow: $round adds [llength $added] cells to the start layout, swaps the threshold of\
  [llength [dict get $round_changes resized]] and moves or removes none"
set record [open $report_dir/$round.cells.rpt w]
foreach name [lsort $added] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $record [format "%-44s %-22s %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record

# Route the new and changed nets, fill and write the views
set total [eco_compare $base [eco_cells]]
eco_unroute $added
global_route -end_incremental
eco_finish $round $total [dict size $base]
