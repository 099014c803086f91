# Collector top spare cells, round 1

set round eco_spares_1
set start_stage eco_boundary_1

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/views.tcl
source $flow_root/flow/lib/eco.tcl
source $flow_root/flow/$level/floorplan.tcl

# Read the start layout at the sign-off clock
read_liberties {slow fast}
read_stage $start_stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
read_constraints 1 signoff
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$start_stage.spef
}
set start_figures [report_stage ${round}_start]

# Note the start and base cells
set base [eco_cells_from_def $build_dir/6_final.def]
set start [eco_cells]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Reach of an island, in um of x plus y. Places are planned 3 um inside it, because in the
# fullest rows the nearest free sites lie up to about 3.4 um from a place.
set spare_reach 50.0
set spare_plan_reach 47.0

# Read the standard-cell rows
# The tap step cut them round every macro and its halo, so they are the area to cover.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [$row getOrient]]
}
lassign [core_box] llx lly urx ury
lassign [inst_box [find_block u_lane0]] lane_x1 lane_y1 - lane_y2
set west_edge [expr {$lane_x1 - $lane_halo}]
set south_top $lly
set north_bottom $ury
foreach row $rows {
  lassign $row x1 y1 x2 y2
  if {$x2 <= $west_edge} continue
  if {$y2 <= $lane_y1} {
    set south_top [expr {max($south_top, $y2)}]
  }
  if {$y1 >= $lane_y2} {
    set north_bottom [expr {min($north_bottom, $y1)}]
  }
}
puts [format "flow: south strip rows %.2f to %.2f um, north strip rows %.2f to %.2f um, west block to %.2f um" \
  $lly $south_top $north_bottom $ury $west_edge]

# Space islands along the middle of a strip
# At the strip's edges an island reaches along the strip what is left of the reach after half
# the strip's height, so the pitch is twice that.
proc strip_line {prefix x1 x2 y1 y2} {
  set height [expr {$y2 - $y1}]
  set pitch [expr {2 * ($::spare_plan_reach - $height / 2)}]
  set count [expr {int(ceil(($x2 - $x1) / $pitch - 1e-6))}]
  set step [expr {($x2 - $x1) / $count}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [list [format "%s%02d" $prefix $i] [expr {$x1 + ($i + 0.5) * $step}] [expr {($y1 + $y2) / 2}]]
  }
  puts [format "flow: %d islands along %.2f to %.2f um at %.2f um, pitch %.2f um (at most %.2f)" \
    $count $x1 $x2 [expr {($y1 + $y2) / 2}] $step $pitch]
  return $places
}

# Lay the south and north lines
set places [concat [strip_line s $llx $urx $lly $south_top] [strip_line n $west_edge $urx $north_bottom $ury]]

# Sample the west block out of the lines' reach
set open {}
foreach row $rows {
  lassign $row x1 y1 x2 y2
  if {$x1 >= $west_edge || round(($y1 - $lly) / $row_height) % 4 != 0} continue
  set y [expr {($y1 + $y2) / 2}]
  for {set x [expr {$x1 + 1.08}]} {$x < min($x2, $west_edge)} {set x [expr {$x + 2.16}]} {
    set reached 0
    foreach place $places {
      lassign $place - px py
      if {abs($x - $px) + abs($y - $py) <= $spare_plan_reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend open [list $x $y]
    }
  }
}
puts "flow: [llength $open] samples of the west block out of the lines' reach"

# Cover the rest with a lattice from the north-west corner
# Columns stand a pitch apart, points two pitches apart in a column and offset by a pitch in
# every other column, so that the diamonds of radius one pitch tile the block. The pitch is 2 um
# under the planned reach, as a margin for the points that move onto a row from beyond the
# core's edge, from a lane or from an SRAM.
set spare_lattice 45.0
set lattice {}
for {set i -1} {$llx + ($i - 0.5) * $spare_lattice < $west_edge} {incr i} {
  set x [expr {$llx + ($i + 0.5) * $spare_lattice}]
  for {set j -1} {$ury - ($j + 0.5) * 2 * $spare_lattice > $lly - 2 * $spare_lattice} {incr j} {
    set y [expr {$ury - $spare_lattice / 2 - ($i % 2) * $spare_lattice - $j * 2 * $spare_lattice}]
    foreach sample $open {
      lassign $sample sx sy
      if {abs($sx - $x) + abs($sy - $y) <= $spare_lattice} {
        lappend lattice [list $x $y]
        break
      }
    }
  }
}

# Move lattice points onto the nearest row
set number 0
foreach point $lattice {
  lassign $point x y
  set best ""
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$x1 >= $west_edge} continue
    set nx [expr {min(max($x, $x1), min($x2, $west_edge))}]
    set ny [expr {($y1 + $y2) / 2}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $nx $ny]
    }
  }
  lassign $best distance nx ny
  lappend places [list [format "w%02d" $number] $nx $ny]
  puts [format "flow: west island w%02d at %.2f %.2f um, %.2f um from its lattice point" $number $nx $ny $distance]
  incr number
}

# Take off the fill and open an incremental route
remove_fillers
global_route -start_incremental

# Note the taken stretches of each row
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_dbu} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Find the free stretch nearest to a point for a cell width in dbu
# Returns the distance in um, the row and the left edge in dbu.
proc nearest_gap {x y width} {
  set best ""
  foreach row $::rows {
    lassign $row x1 y1 x2 y2 orient
    set dy [expr {abs(($y1 + $y2) / 2 - $y)}]
    if {$dy > $::spare_search || ($best ne "" && $dy >= [lindex $best 0])} continue
    set row_x1 [expr {round($x1 * $::dbu)}]
    set row_x2 [expr {round($x2 * $::dbu)}]
    set row_y [expr {round($y1 * $::dbu)}]
    set stretches {}
    if {[dict exists $::taken $row_y]} {
      set stretches [lsort -integer -index 0 [dict get $::taken $row_y]]
    }
    lappend stretches [list $row_x2 $row_x2]
    set free_x $row_x1
    foreach stretch $stretches {
      lassign $stretch taken_x1 taken_x2
      set free_end [expr {min($taken_x1, $row_x2)}]
      if {$free_end - $free_x >= $width} {
        set left [expr {min(max(round($x * $::dbu) - $width / 2, $free_x), $free_end - $width)}]
        set left [expr {$row_x1 + (($left - $row_x1 + $::site_dbu - 1) / $::site_dbu) * $::site_dbu}]
        if {$left + $width <= $free_end} {
          set distance [expr {$dy + abs(($left + $width / 2.0) / $::dbu - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row $left]
          }
        }
      }
      set free_x [expr {max($free_x, $taken_x2)}]
    }
  }
  return $best
}

# Island contents: role, cell and the tie on its inputs
# The TIEHI holds the NAND, so that both constants stand on every island for a later change.
# The flop's clock is tied low with its other inputs, because a floating clock pin can toggle
# the flop and draws current through a half-open input stage.
set spare_mix {
  tiehi TIEHIx1_ASAP7_75t_R {}
  tielo TIELOx1_ASAP7_75t_R {}
  inv0  INVx1_ASAP7_75t_R   zero
  inv1  INVx1_ASAP7_75t_R   zero
  nand2 NAND2x1_ASAP7_75t_R one
  nor2  NOR2x1_ASAP7_75t_R  zero
  buf   BUFx2_ASAP7_75t_R   zero
  ao22  AO22x1_ASAP7_75t_R  zero
  flop  SDFHx1_ASAP7_75t_R  zero
}
set db [ord::get_db]

# Place the cells, widest first, nearest to their island's place
set spare_search 6.0
set order [lsort -integer -decreasing -index 1 [lmap {role cell tie} $spare_mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "flow: no cell $cell"
  }
  list $role [$master getWidth] $cell $tie
}]]
set spares {}
set tie_nets {}
set islands {}
set farthest 0.0
foreach place $places {
  lassign $place island x y
  set nets [dict create \
    one [odb::dbNet_create $block spare_${island}_one] \
    zero [odb::dbNet_create $block spare_${island}_zero]]
  set members {}
  foreach entry $order {
    lassign $entry role width cell tie
    set gap [nearest_gap $x $y $width]
    if {$gap eq ""} {
      error "flow: no free site for spare_${island}_$role within $spare_search um of its place"
    }
    lassign $gap distance row left
    lassign $row - row_y1 - - orient
    set farthest [expr {max($farthest, $distance)}]
    set row_y [expr {round($row_y1 * $dbu)}]
    dict lappend taken $row_y [list $left [expr {$left + $width}]]

    set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${island}_$role]
    switch $role {
      tiehi { [$inst findITerm H] connect [dict get $nets one] }
      tielo { [$inst findITerm L] connect [dict get $nets zero] }
    }
    if {$tie ne ""} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          $pin connect [dict get $nets $tie]
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend spares $inst
    lappend members [list [expr {($left + $width / 2.0) / $dbu}] [expr {$row_y1 + $row_height / 2}]]
  }
  lappend islands [list $island $members]
  lappend tie_nets {*}[dict values $nets]
}
global_connect
puts [format "flow: %d islands of %d cells, %d spare cells, each cell at most %.2f um from its place" \
  [llength $places] [expr {[llength $spare_mix] / 3}] [llength $spares] $farthest]

# Check the reach over every row
# An island reaches a point only with all of its cells. Its reach along a row edge is then one
# stretch, so both edges of every row are checked exactly, without sampling.
foreach row $rows {
  lassign $row x1 y1 x2 y2
  foreach y [list $y1 $y2] {
    set stretches {}
    foreach island $islands {
      set low $x1
      set high $x2
      foreach member [lindex $island 1] {
        lassign $member cx cy
        set half [expr {$spare_reach - abs($y - $cy)}]
        set low [expr {max($low, $cx - $half)}]
        set high [expr {min($high, $cx + $half)}]
      }
      if {$low <= $high} {
        lappend stretches [list $low $high]
      }
    }
    set reached $x1
    foreach stretch [lsort -real -index 0 $stretches] {
      lassign $stretch low high
      if {$low > $reached + 1e-6} break
      set reached [expr {max($reached, $high)}]
    }
    if {$reached < $x2 - 1e-6} {
      error [format "flow: row at %.2f um has %.2f to %.2f um out of reach of every island" $y $reached $x2]
    }
  }
}
puts [format "flow: every row of %d within %.0f um of an island" [llength $rows] $spare_reach]

# Keep spares and ties from repair
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# Check the start cells stand still
set round_changes [eco_compare $start [eco_cells]]
foreach kind {removed resized moved} {
  if {[llength [dict get $round_changes $kind]]} {
    error "flow: $round $kind start cells: [lrange [dict get $round_changes $kind] 0 9]"
  }
}
if {[llength [dict get $round_changes added]] != [llength $spares]} {
  error "flow: $round added [llength [dict get $round_changes added]] cells for [llength $spares] spares"
}
set total [eco_compare $base [eco_cells]]
eco_judge $round $round_changes $total [dict size $base]
puts [format "flow: %d spare cells are %.2f%% of the start layout's %d standard cells" [llength $spares] \
  [expr {100.0 * [llength $spares] / [dict size $start]}] [dict size $start]]

# Route the tie nets
global_route -end_incremental
set end_figures [eco_finish $round $total [dict size $base]]
file copy -force $::env(FLOW_SDC) $build_dir/$round.sdc

# Compare the slack with the start
# The spares drive nothing, so only the coupling of the tie wires can move it. A change over
# the noise deletes the database, so that make runs the round again.
set spare_slack_noise 1.0
foreach {key label} {wns "setup WNS at slow" hold_wns "hold WNS at fast"} {
  set change [expr {[dict get $end_figures $key] - [dict get $start_figures $key]}]
  puts [format "flow: %s %s %.1f ps, start %.1f ps" $round $label [dict get $end_figures $key] \
    [dict get $start_figures $key]]
  if {abs($change) > $spare_slack_noise} {
    file delete $build_dir/$round.odb
    error [format "flow: %s moved the %s by %.1f ps" $round $label $change]
  }
}
