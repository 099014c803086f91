# Collector top floorplan

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc add_blockage {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Find the one block instance that is, or whose path holds, this name
proc find_block {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\$|\[./\])" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: expected one block instance under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {name} {
  set master [[find_block $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

proc place_block {name x y orientation} {
  set inst [find_block $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [inst_box $inst] x1 y1 x2 y2
  puts [format "flow: %-8s %-18s at %.3f %.3f to %.3f %.3f %s" $name [[$inst getMaster] getName] \
    $x1 $y1 $x2 $y2 $orientation]
  return $inst
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Ports whose names match a pattern, from the netlist
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc floorplan_outline {} {
  lassign [master_size u_lane0] lane_width lane_height
  lassign [master_size u_srq0] srq_width
  set margin $::core_margin

  # The west block holds the ring strip and two columns of reorder queue SRAMs with their channel
  set west_block_least [expr {$::ring_strip + 2 * ($srq_width + $::macro_halo) + $::sram_channel + $::lane_halo}]

  # Keep the frozen outline, and stop if the lanes and the west block no longer fit it
  set core_width [expr {$::core_sites * $::site_width}]
  set core_height [expr {$::core_rows * $::row_height}]
  set width_least [expr {$west_block_least + 4 * $lane_width + 3 * $::lane_channel}]
  set height_least [expr {$::north_strip + $lane_height + $::south_strip_least}]
  if {$width_least > $core_width || $height_least > $core_height} {
    error [format "flow: lanes and west block need %.2f x %.2f um, over the frozen core of %.2f x %.2f um" \
      $width_least $height_least $core_width $core_height]
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]

  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl

  set south_strip [expr {$core_height - $::north_strip - $lane_height}]
  set west_block [expr {$core_width - 4 * $lane_width - 3 * $::lane_channel}]
  puts [format "flow: die %.2f x %.2f um (%.2f:1), lanes %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height]
  puts [format "flow: west block %.2f um, channels %.2f um, north strip %.2f um, south strip %.2f um" \
    $west_block $::lane_channel $::north_strip $south_strip]
}

proc floorplan_macros {} {
  lassign [core_box] llx lly urx ury
  lassign [master_size u_lane0] lane_width lane_height

  # Lanes in a row along the long axis, u_lane0 west to u_lane3 east, under the north strip.
  # Lane origins sit on a 0.432 um grid, which holds both the site and the M5 track pitch,
  # so that the lanes' pins line up with the top's tracks.
  set grid 0.432
  set lane_y [expr {$lly + [snap_down [expr {$ury - $::north_strip - $lane_height - $lly}] $::row_height]}]
  set lanes {}
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$urx - (4 - $k) * $lane_width - (3 - $k) * $::lane_channel}]
    set x [snap_down $x $grid]
    lappend lanes [place_block u_lane$k $x $lane_y R0]
  }

  # Reorder queue and boundary buffers in two columns east of the ring strip, top-aligned, so
  # that the wires from the south strip enter the west block under them without crossing an
  # SRAM. All SRAM pins lie on one edge, so the west column is mirrored and both face the
  # channel between them, which holds the queue datapath and opens downwards.
  lassign [master_size u_srq0] srq_width srq_height
  lassign [master_size u_bsb0] bsb_width bsb_height
  set halo $::macro_halo
  set west_x [snap_down [expr {$llx + $::ring_strip}] $grid]
  set east_x [snap_up [expr {$west_x + $srq_width + $::sram_channel}] $grid]
  set srq_y [expr {$lly + [snap_down [expr {$ury - $srq_height - $lly}] $::row_height]}]
  set bsb_y [expr {$lly + [snap_down [expr {$srq_y - 2 * $halo - $bsb_height - $lly}] $::row_height]}]
  set srq0 [place_block u_srq0 $west_x $srq_y MY]
  set srq1 [place_block u_srq1 $east_x $srq_y R0]
  set bsb0 [place_block u_bsb0 [expr {$west_x + $srq_width - $bsb_width}] $bsb_y MY]
  set bsb1 [place_block u_bsb1 $east_x $bsb_y R0]
  set srams [list $srq0 $srq1 $bsb0 $bsb1]

  # Stop here if a lane would cover an SRAM with its halo, which happens only if the lanes
  # grow so far that the west block narrows beside them
  lassign [inst_box [lindex $lanes 0]] lane_x1 lane_y1
  foreach inst $srams {
    lassign [inst_box $inst] x1 y1 x2 y2
    if {$x2 + $halo > $lane_x1 - $::lane_halo && $y2 + $halo > $lane_y1 - $::lane_halo} {
      error "flow: [$inst getName] runs into the halo of u_lane0"
    }
  }

  # Keep cells off a halo round each SRAM and lane
  foreach inst $srams {
    lassign [inst_box $inst] x1 y1 x2 y2
    add_blockage [expr {max($llx, $x1 - $halo)}] [expr {max($lly, $y1 - $halo)}] \
      [expr {min($urx, $x2 + $halo)}] [expr {min($ury, $y2 + $halo)}]
  }
  foreach inst $lanes {
    lassign [inst_box $inst] x1 y1 x2 y2
    add_blockage [expr {$x1 - $::lane_halo}] [expr {$y1 - $::lane_halo}] \
      [expr {min($urx, $x2 + $::lane_halo)}] [expr {$y2 + $::lane_halo}]
  }

  # Keep global placement out of a band along the lanes' south edges, so that the stage registers
  # and the repeaters of the long nets sit lower in the strip and leave the band to the wires from
  # the lanes' pins. The blockage is soft because the taps stand in it.
  lassign [inst_box [lindex $lanes 0]] x1 y1
  set top [expr {$y1 - $::lane_halo}]
  set band [add_blockage [expr {$x1 - $::lane_halo}] [expr {$top - $::lane_band}] $urx $top]
  $band setSoft
}

proc floorplan_pins {} {
  lassign [core_box] llx lly urx ury
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_top [microns [$die yMax]]

  # Tile streams and lane scan ports straight above the lane pins that they feed,
  # so that each north-strip register sits on a straight wire
  for {set k 0} {$k < 4} {incr k} {
    set lane [find_block u_lane$k]
    lassign [inst_box $lane] lane_x1 lane_y1 lane_x2 lane_y2
    set placed 0
    foreach mterm [[$lane getMaster] getMTerms] {
      set name [$mterm getName]
      if {[regexp {^(dec|smp)_} $name]} {
        set port tile${k}_$name
      } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain]} {
        set port "scan_$way\[[expr {8 * $k + $chain}]\]"
      } else {
        continue
      }
      set box [$mterm getBBox]
      set x [expr {$lane_x1 + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      place_pin -pin_name $port -layer M5 -location [list $x $die_top] -force_to_die_boundary
      incr placed
    }
    puts "flow: $placed ports above u_lane$k"
  }

  # Clock and reset at the centre of the south edge
  set centre [expr {($llx + $urx) / 2}]
  place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$centre + 0.96}] 0] -force_to_die_boundary

  # Statistics and merged records on the south edge of the west block, from its west end, so
  # that the merge and the queue's output stage stand under the SRAMs and not in the way of the
  # wires along the south strip. Each region takes its pins at two M5 tracks apart with a
  # quarter spare.
  set pitch [expr {2 * [microns [[[[ord::get_db] getTech] findLayer M5] getPitchX]] * 1.25}]
  set sts_pins [ports_matching {^sts_}]
  set mrg_pins [ports_matching {^mrg_}]
  set sts_start [expr {$llx + 4 * $::core_margin}]
  set mrg_start [expr {$sts_start + [llength $sts_pins] * $pitch}]
  set mrg_end [expr {$mrg_start + [llength $mrg_pins] * $pitch}]
  set_io_pin_constraint -pin_names $sts_pins -region [format "bottom:%.2f-%.2f" $sts_start $mrg_start]
  set_io_pin_constraint -pin_names $mrg_pins -region [format "bottom:%.2f-%.2f" $mrg_start $mrg_end]
  set_io_pin_constraint -group -order -pin_names [bus sts_tdata 256]
  set_io_pin_constraint -group -order -pin_names [bus mrg_tdata 512]
  puts [format "flow: %d statistics pins at %.2f to %.2f um, %d record pins at %.2f to %.2f um" \
    [llength $sts_pins] $sts_start $mrg_start [llength $mrg_pins] $mrg_start $mrg_end]

  # Ring, ring reset, scan enable and the top's own chains on the west edge
  set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
  set top_chains {}
  for {set chain $::scan_first_chain} {$chain < $::scan_first_chain + $::scan_chains} {incr chain} {
    lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set west_pins [concat $ring_pins scan_en $top_chains]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -group -order -pin_names $ring_pins

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
}

# Centre of the lane pins whose names match a pattern, in die coordinates
proc lane_pin_x {k pattern} {
  set lane [find_block u_lane$k]
  lassign [inst_box $lane] lane_x1
  set sum 0.0
  set count 0
  foreach mterm [[$lane getMaster] getMTerms] {
    if {![regexp $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    incr count
  }
  if {$count == 0} {
    error "flow: no pin of tmc_lane matches $pattern"
  }
  expr {$lane_x1 + $sum / $count}
}

# Hold the registers of one pipeline stage in a loose square around a point during global
# placement, so that the logic between them spreads along the path and not to one end
proc anchor_registers {pattern x y {ceiling ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] == 0} {
    error "flow: no register matches $pattern"
  }
  lassign [core_box] llx lly urx ury
  if {$ceiling eq ""} {
    set ceiling $ury
  }
  set columns [expr {int(ceil(sqrt([llength $registers])))}]
  set pitch_x [expr {2 * [microns [[[lindex $registers 0] getMaster] getWidth]]}]
  set pitch_y [expr {2 * $::row_height}]
  set x0 [expr {min(max($x - $columns * $pitch_x / 2, $llx), $urx - $columns * $pitch_x)}]
  set y0 [expr {min(max($y - $columns * $pitch_y / 2, $lly), $ceiling - $columns * $pitch_y)}]

  # Put each register on a row and a site, in the row's orientation, so that it meets the rails
  set orientations {}
  foreach row [$block getRows] {
    dict set orientations [[$row getBBox] yMin] [$row getOrient]
  }
  set i 0
  foreach inst $registers {
    set cx [expr {$llx + [snap_down [expr {$x0 + ($i % $columns) * $pitch_x - $llx}] $::site_width]}]
    set cy [expr {$lly + [snap_down [expr {$y0 + ($i / $columns) * $pitch_y - $lly}] $::row_height]}]
    set row_y [expr {round($cy * $dbu)}]
    if {[dict exists $orientations $row_y]} {
      $inst setOrient [dict get $orientations $row_y]
    }
    $inst setLocation [expr {round($cx * $dbu)}] $row_y
    $inst setPlacementStatus LOCKED
    incr i
  }
  puts [format "flow: %4d registers of %s held at %.1f %.1f" [llength $registers] $pattern $x $y]
}

proc floorplan_anchors {} {
  lassign [core_box] llx lly urx ury
  lassign [inst_box [find_block u_lane0]] - lane_y
  lassign [inst_box [find_block u_srq1]] - - west_mouth
  set reach $::anchor_first_hop

  # Give each flow its own height in the south strip, so that their wires do not crowd the band
  # under the lanes' pins
  set strip [expr {$lane_y - $lly}]
  set record_y [expr {$lane_y - 0.25 * $strip}]
  set statistics_y [expr {$lane_y - 0.45 * $strip}]
  set register_y [expr {$lane_y - 0.65 * $strip}]
  set boundary_y [expr {$lane_y - 0.85 * $strip}]

  # Keep the held registers off the rows next to the lanes, which the taps leave without rails
  set ceiling [expr {$lane_y - $::macro_halo - $::row_height}]

  # Statistics links: the first stage within reach of the lane's ready pin, and the second
  # halfway on to the reorder queue, but no farther from it than the queue's own reach, because
  # the queue's ready reaches that stage through its own logic
  set y $statistics_y
  for {set k 0} {$k < 4} {incr k} {
    set pins [lane_pin_x $k {^st_}]
    set stages [expr {$k < 2 ? 2 : 3}]
    set near [expr {$pins - min($reach, ($pins - $west_mouth) / $stages)}]
    anchor_registers "^g_link\\\[$k\\\]\\.u_near\\." $near $y $ceiling
    if {$k >= 2} {
      set far [expr {$west_mouth + min(($near - $west_mouth) / 2, $::anchor_queue_reach)}]
      anchor_registers "^g_far\\\[$k\\\]\\.u_far\\." $far $y $ceiling
    }
  }

  # Record chain: stage 2 grants lanes 2 and 3, so it stands between their record pins, and
  # stage 1 halfway on to the merge, held within reach of lane 1
  set y $record_y
  set stage2 [expr {([lane_pin_x 2 {^rec_}] + [lane_pin_x 3 {^rec_}]) / 2}]
  set lane1 [lane_pin_x 1 {^rec_}]
  set stage1 [expr {min(max(($stage2 + $west_mouth) / 2, $lane1 - $reach), $lane1 + $reach)}]
  anchor_registers {^u_rec_stage2\.} $stage2 $y $ceiling
  anchor_registers {^u_rec_stage1\.} $stage1 $y $ceiling

  # Register chain return from lane 3 in three even hops
  set y $register_y
  set start [lane_pin_x 3 {^reg_out_}]
  anchor_registers {^u_reg_return2\.} [expr {$start - ($start - $west_mouth) / 3}] $y $ceiling
  anchor_registers {^u_reg_return1\.} [expr {$start - 2 * ($start - $west_mouth) / 3}] $y $ceiling

  # Boundary engines between the edge column pins of their two lanes
  set y $boundary_y
  for {set k 0} {$k < 3} {incr k} {
    set x [expr {([lane_pin_x $k {^edger_}] + [lane_pin_x [expr {$k + 1}] {^edgel_}]) / 2}]
    anchor_registers "^g_boundary\\\[$k\\\]\\.u_bse\\." $x $y $ceiling
  }

  # Reset copies at the pins and units that they serve
  for {set k 0} {$k < 4} {incr k} {
    lassign [inst_box [find_block u_lane$k]] x1 - x2
    anchor_registers "^u_rst\\.lane_rst_n\\\[$k\\\]" [lane_pin_x $k {^core_rst_n$}] [expr {$ury - $::north_strip / 2}]
    anchor_registers "^u_rst\\.north_rst_n\\\[$k\\\]" [expr {($x1 + $x2) / 2}] [expr {$ury - $::north_strip / 2}]
    anchor_registers "^u_rst\\.south_rst_n\\\[$k\\\]" [expr {($x1 + $x2) / 2}] $statistics_y $ceiling
  }
}

# Bump sites of one rail, at the pitch of the M9 straps that carry them
proc bump_sites {offset} {
  lassign [core_box] llx lly urx ury
  set sites {}
  for {set x [expr {$llx + $offset}]} {$x < $urx} {set x [expr {$x + $::bump_pitch}]} {
    for {set y [expr {$lly + $::bump_pitch / 2}]} {$y < $ury} {set y [expr {$y + $::bump_pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

proc lane_pin_rows {} {
  # Return the middle of the lowest VSS and VDD M6 row pair of lane 0, and the rows' pitch
  set lane [find_block u_lane0]
  lassign [inst_box $lane] lane_x lane_y
  set rows {}
  foreach net {VSS VDD} {
    set centres {}
    foreach pin [[[$lane getMaster] findMTerm $net] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend centres [expr {$lane_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
        }
      }
    }
    set centres [lsort -real $centres]
    lappend rows [lindex $centres 0] [expr {[lindex $centres 1] - [lindex $centres 0]}]
  }
  lassign $rows vss_row vss_pitch vdd_row
  list [expr {($vss_row + $vdd_row) / 2}] $vss_pitch
}

proc floorplan_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # Find the lanes' centre columns and the pair of supply pin rows that repeats up each lane
  set lanes [lmap k {0 1 2 3} {lindex [inst_box [find_block u_lane$k]] 0}]
  lassign [master_size u_lane0] lane_width
  lassign [core_box] llx lly
  lassign [lane_pin_rows] pin_pair_mid pin_pitch

  # Each lane draws its current at its centre column on its M6 rows, so an M7 pair stands over
  # every lane centre. A pitch of 10.68 um repeats 27 times per lane step, which puts the pair
  # within 0.11 um of all four centres.
  set m7_width 0.544
  set m7_spacing 0.16
  set m7_pitch 10.68
  set m7_pair [expr {2 * $m7_width + $m7_spacing}]
  set residues {}
  foreach lane_x $lanes {
    set start [expr {$lane_x + $lane_width / 2 - $m7_pair / 2 - $llx}]
    lappend residues [expr {$start - $m7_pitch * floor($start / $m7_pitch)}]
  }
  set m7_offset [expr {[tcl::mathop::+ {*}$residues] / [llength $residues] + $m7_width / 2}]

  # M8 pairs of 1.6 um repeat with the lanes' pin rows, centred on each VSS and VDD row pair
  set m8_width 1.6
  set m8_spacing 1.08
  set m8_mid [expr {$pin_pair_mid - $lly}]
  set m8_offset [expr {$m8_mid - $pin_pitch * floor($m8_mid / $pin_pitch) - ($m8_width + $m8_spacing) / 2}]
  puts [format "flow: M7 pairs at %.3f um from the core edge, M8 pairs at %.3f um" $m7_offset $m8_offset]

  # M9 under the bump columns, 50 um apart for each rail. The kit allows M9 at most 2 um wide,
  # so each column is seven straps of 2 um at a 3.2 um pitch, 21.2 um across, under the 16 um
  # bumps of its rail. The first VSS column is centred 17.77 um from the core edge.
  set m9_width 2.0
  set m9_step 3.2
  set m9_offset 17.77

  # Rails and M5 and M6 straps as in the lane, then M7, M8 and M9 over the whole die. Each
  # offset places the centre of a pair's first strap.
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with GROUND
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pin_pitch \
    -offset $m8_offset -starts_with GROUND
  foreach strap {-3 -2 -1 0 1 2 3} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$::bump_pitch / 2 - $m9_width}] \
      -pitch $::bump_pitch -offset [expr {$m9_offset + $strap * $m9_step}] -starts_with GROUND
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Widen the cut pitch on V6 and V8, whose default arrays break the kit's via spacing
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Lanes take their supply from the M7 straps onto their M6 pins
  define_pdn_grid -name lanes -macro -cells tmc_lane -halo {0.54 0.54 0.54 0.54}
  add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

  # SRAM supply pins run along M4, crossed by the M5 straps
  define_pdn_grid -name sram -macro -cells $::kit_macros -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen

  # Report the bump sites, a pad footprint on the M9 strap of each rail
  set file [open $::report_dir/bumps.txt w]
  foreach net {VSS VDD} offset [list $m9_offset [expr {$m9_offset + $::bump_pitch / 2}]] {
    foreach site [bump_sites $offset] {
      lassign $site x y
      puts $file [format "%s M9 %.3f %.3f %.1f" $net $x $y $::bump_size]
    }
  }
  close $file

  floorplan_anchors
}
