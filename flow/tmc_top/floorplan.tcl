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

proc floorplan_outline {} {
  set margin $::core_margin
  set die_width [expr {$::core_width + 2 * $margin}]
  set die_height [expr {$::core_height + 2 * $margin}]
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $::core_width}] [expr {$margin + $::core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl

  puts [format "flow: die %.2f x %.2f um (%.2f:1), lanes %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $::lane_width $::lane_height]
  puts [format "flow: west block %.2f um, channels %.2f um, north strip %.2f um, south strip %.2f um" \
    $::west_block $::lane_channel $::north_strip $::south_strip]
}

proc floorplan_macros {} {
  lassign [core_box] llx lly urx ury

  # Lanes in a row along the long axis, u_lane0 west to u_lane3 east, under the north strip.
  # Lane origins sit on a 0.432 um grid, which holds both the site and the M5 track pitch,
  # so that the lanes' pins line up with the top's tracks.
  set grid 0.432
  set lane_y [expr {$lly + [snap_down [expr {$ury - $::north_strip - $::lane_height - $lly}] $::row_height]}]
  set lanes {}
  for {set k 0} {$k < 4} {incr k} {
    set x [expr {$urx - (4 - $k) * $::lane_width - (3 - $k) * $::lane_channel}]
    set x [snap_down $x $grid]
    lappend lanes [place_block u_lane$k $x $lane_y R0]
  }

  # Reorder queue and boundary buffers in two columns by the ring strip, top-aligned.
  # All SRAM pins lie on one edge, so the west column is mirrored and both face the channel
  # between them, which holds the queue and merge datapaths and opens onto the south band.
  set srq_width [microns [[[find_block u_srq0] getMaster] getWidth]]
  set srq_height [microns [[[find_block u_srq0] getMaster] getHeight]]
  set bsb_width [microns [[[find_block u_bsb0] getMaster] getWidth]]
  set bsb_height [microns [[[find_block u_bsb0] getMaster] getHeight]]
  set halo $::macro_halo
  set west_x [snap_down [expr {$llx + $::ring_strip}] $grid]
  set east_x [snap_up [expr {$west_x + $srq_width + $::sram_channel}] $grid]
  set srq_y [expr {$lly + [snap_down [expr {$ury - $srq_height - $lly}] $::row_height]}]
  set bsb_y [expr {$lly + [snap_down [expr {$srq_y - 2 * $halo - $bsb_height - $lly}] $::row_height]}]
  set srq0 [place_block u_srq0 $west_x $srq_y MY]
  set srq1 [place_block u_srq1 $east_x $srq_y R0]
  set bsb0 [place_block u_bsb0 [expr {$west_x + $srq_width - $bsb_width}] $bsb_y MY]
  set bsb1 [place_block u_bsb1 $east_x $bsb_y R0]

  # Keep cells off a halo round each SRAM and lane
  foreach inst [list $srq0 $srq1 $bsb0 $bsb1] {
    lassign [inst_box $inst] x1 y1 x2 y2
    add_blockage [expr {max($llx, $x1 - $halo)}] [expr {max($lly, $y1 - $halo)}] \
      [expr {min($urx, $x2 + $halo)}] [expr {min($ury, $y2 + $halo)}]
  }
  foreach inst $lanes {
    lassign [inst_box $inst] x1 y1 x2 y2
    add_blockage [expr {$x1 - $::lane_halo}] [expr {$y1 - $::lane_halo}] \
      [expr {min($urx, $x2 + $::lane_halo)}] [expr {$y2 + $::lane_halo}]
  }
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

  # Merged records and statistics on the south edge of the west block
  set west_east [expr {$llx + $::west_block}]
  set mrg_pins [concat mrg_tvalid mrg_tready mrg_tlast [bus mrg_tdata 512]]
  set sts_pins [concat sts_tvalid sts_tready sts_tlast [bus sts_tdata 256]]
  set split [expr {$llx + $::west_block * 0.6}]
  set_io_pin_constraint -pin_names $sts_pins -region [format "bottom:%.2f-%.2f" [expr {$llx + 2}] $split]
  set_io_pin_constraint -pin_names $mrg_pins -region [format "bottom:%.2f-%.2f" $split [expr {$west_east - 2}]]
  set_io_pin_constraint -group -order -pin_names [bus sts_tdata 256]
  set_io_pin_constraint -group -order -pin_names [bus mrg_tdata 512]

  # Ring, ring reset, scan enable and the top's own chains on the west edge
  set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 32] ring_out_valid [bus ring_out_data 32]]
  set west_pins [concat $ring_pins scan_en [bus scan_in 36] [bus scan_out 36]]
  set west_pins [lsearch -all -inline -not -regexp $west_pins {scan_(in|out)\[([0-9]|[12][0-9]|3[01])\]}]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -group -order -pin_names $ring_pins

  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2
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

proc floorplan_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # Rails and M5 and M6 straps as in the lane, then M7, M8 and M9 over the whole die.
  # M9 pairs sit at the bump pitch, so every bump lands on a strap of its own rail.
  set m9_width 1.6
  set m9_offset [expr {$::bump_pitch / 4}]
  define_pdn_grid -name core -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.96 -offset 2.16
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$::bump_pitch / 2 - $m9_width}] \
    -pitch $::bump_pitch -offset [expr {$m9_offset - $m9_width / 2}]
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
  foreach net {VDD VSS} offset [list $m9_offset [expr {$m9_offset + $::bump_pitch / 2}]] {
    foreach site [bump_sites $offset] {
      lassign $site x y
      puts $file [format "%s M9 %.3f %.3f %.1f" $net $x $y $::bump_size]
    }
  }
  close $file
}
