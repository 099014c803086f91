# Tile lane floorplan

set site_width 0.054
set row_height 0.27

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc add_blockage {x1 y1 x2 y2 {soft 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc floorplan_outline {} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Sum the cells as they will stand with scan flops, and the macros
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFF([HL])QN(x[123])_} [$master getName] {SDF\1\2_} twin]} {
      set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Keep the frozen outline, and stop if the cells outgrow it
  set core_height [expr {$::core_rows * $::row_height}]
  set core_width [expr {$::core_sites * $::site_width}]
  set utilisation [expr {($cell_area + $macro_area) / $core_width / $core_height}]
  puts [format "flow: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um (%d sites), utilisation %.1f%%" \
    $cell_area $macro_area $core_width $core_height $::core_sites [expr {100.0 * $utilisation}]]
  if {$utilisation > $::target_utilisation} {
    error [format "flow: the cells take %.1f%% of the frozen lane core, over the %.0f%% starting utilisation" \
      [expr {100.0 * $utilisation}] [expr {100.0 * $::target_utilisation}]]
  }

  set margin $::core_margin
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $::platform_dir/openRoad/make_tracks.tcl
}

proc place_sram {name x y orientation} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: %-6s %-16s at %.3f %.3f %s" $name [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] $orientation]
  return $inst
}

proc sram_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc floorplan_macros {} {
  lassign [core_box] llx lly urx ury
  set halo $::macro_halo
  set channel $::macro_pin_channel

  # Line buffers above the edge columns, flush with the west and east core edges.
  # Every SRAM pin sits on the macro's left edge, so the west ones are mirrored to face the datapath.
  set lb_height [microns [[[find_macro u_lb0] getMaster] getHeight]]
  set lb_width [microns [[[find_macro u_lb0] getMaster] getWidth]]
  set ed_width [microns [[[find_macro u_edl] getMaster] getWidth]]
  set top [expr {$lly + [snap_down [expr {$ury - $lly - $lb_height}] $::row_height]}]
  set east_lb [expr {$llx + [snap_down [expr {$urx - $llx - $lb_width}] $::site_width]}]
  set east_ed [expr {$llx + [snap_down [expr {$urx - $llx - $ed_width}] $::site_width]}]

  set lb0 [place_sram u_lb0 $llx $top MY]
  set edl [place_sram u_edl $llx $lly MY]
  set lb1 [place_sram u_lb1 $east_lb $top R0]
  set edr [place_sram u_edr $east_ed $lly R0]

  # Record queue at the centre of the south edge, back to back with the pins facing out.
  # The gap between them carries the clock and reset from their pins.
  set rq_width [microns [[[find_macro u_rq0] getMaster] getWidth]]
  set centre [expr {($llx + $urx) / 2}]
  set gap 4.32
  set rq0_x [expr {$llx + [snap_down [expr {$centre - $gap / 2 - $rq_width - $llx}] $::site_width]}]
  set rq1_x [expr {$llx + [snap_up [expr {$centre + $gap / 2 - $llx}] $::site_width]}]
  set rq0 [place_sram u_rq0 $rq0_x $lly R0]
  set rq1 [place_sram u_rq1 $rq1_x $lly MY]

  # Keep cells off a halo round each SRAM, and thin them out in front of its pins
  foreach inst [list $lb0 $edl $lb1 $edr $rq0 $rq1] {
    lassign [sram_box $inst] x1 y1 x2 y2
    add_blockage [expr {max($llx, $x1 - $halo)}] [expr {max($lly, $y1 - $halo)}] \
      [expr {min($urx, $x2 + $halo)}] [expr {min($ury, $y2 + $halo)}]
  }
  foreach inst [list $lb0 $edl $rq1] {
    lassign [sram_box $inst] x1 y1 x2 y2
    add_blockage [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $channel}] $y2 1
  }
  foreach inst [list $lb1 $edr $rq0] {
    lassign [sram_box $inst] x1 y1 x2 y2
    add_blockage [expr {$x1 - $halo - $channel}] $y1 [expr {$x1 - $halo}] $y2 1
  }

  # Thin the rows over the record queue, where wires that pass over the SRAMs crowd the
  # horizontal layers
  lassign [sram_box $rq0] x1 y1 x2 y2
  lassign [sram_box $rq1] x3 y3 x4 y4
  add_blockage [expr {$x1 - $halo}] [expr {$y2 + $halo}] [expr {$x4 + $halo}] \
    [expr {$y2 + $halo + $::sram_top_channel}] 1
}

# Put the pins evenly along one stretch of the north or south edge, in list order
proc spread_pins {pins from to y} {
  set pitch [expr {($to - $from) / [llength $pins]}]
  set x [expr {$from + $pitch / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc floorplan_pins {} {
  lassign [core_box] llx lly urx ury
  set block [ord::get_db_block]
  set die_top [microns [[$block getDieArea] yMax]]
  set centre [expr {($llx + $urx) / 2}]

  # Clock in the gap between the record queue SRAMs
  place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary

  # North edge: decisions over the west half and samples over the east half, each bus in bit
  # order and spread out, because the top's skid buffers above the lane follow these pins. Each
  # chain's scan ports sit above the middle of its strip of the core, the enable at the centre.
  # The reset drops both stream readies in its first cycle through logic alone, so it stands at
  # the centre between the two ready pins. From the south edge that path crossed the lane and
  # missed its budget by up to 47 ps.
  set halves [list \
    [concat [bus dec_tdata 256] dec_tlast dec_tvalid dec_tready] \
    [concat smp_tready smp_tvalid smp_tlast [bus smp_tdata 256]]]
  set chains_per_half [expr {$::scan_chains / 2}]
  set north {}
  foreach pins $halves half {0 1} {
    set count [llength $pins]
    for {set i [expr {$chains_per_half - 1}]} {$i >= 0} {incr i -1} {
      set chain [expr {$half * $chains_per_half + $i}]
      set at [expr {round(($i + 0.5) * $count / $chains_per_half)}]
      set pins [linsert $pins $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    lappend north $pins
  }
  spread_pins [concat [lindex $north 0] scan_en core_rst_n] [expr {$llx + 2}] $centre $die_top
  spread_pins [lindex $north 1] [expr {$centre + 1}] [expr {$urx - 2}] $die_top

  # South edge, west to east: edge column, register chain in and out, and records west of the
  # record queue, statistics and edge column east of it. Each group gets a share of its stretch
  # by pin count, clear of the SRAMs above the edge. The chain's ports stand side by side,
  # because its output register has only a fifth of the period inside the lane and must sit at
  # its pins, and the record queue lies between the two stretches.
  lassign [sram_box [find_macro u_edl]] x1 y1 edl_right y2
  lassign [sram_box [find_macro u_edr]] edr_left y1 x2 y2
  lassign [sram_box [find_macro u_rq0]] rq0_left y1 x2 y2
  lassign [sram_box [find_macro u_rq1]] x1 y1 rq1_right y2
  set west_groups [list \
    [concat edgel_valid edgel_ready edgel_last [bus edgel_data 128]] \
    [concat reg_in_valid [bus reg_in_data 48]] \
    [concat reg_out_valid [bus reg_out_data 48]] \
    [concat rec_grant rec_grant_row rec_valid rec_last [bus rec_data 256]]]
  set east_groups [list \
    [concat st_valid st_ready st_last [bus st_data 32]] \
    [concat edger_valid edger_ready edger_last [bus edger_data 128]]]
  foreach groups [list $west_groups $east_groups] from [list $edl_right $rq1_right] to [list $rq0_left $edr_left] {
    set from [expr {$from + $::macro_halo}]
    set to [expr {$to - $::macro_halo}]
    set pins [llength [concat {*}$groups]]
    foreach group $groups {
      set end [expr {$from + ($to - $from) * [llength $group] / $pins}]
      spread_pins $group $from $end 0
      set pins [expr {$pins - [llength $group]}]
      set from $end
    }
  }

  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes [$bterm getBPins]
    if {![llength $shapes] || [[lindex $shapes 0] getPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced]} {
    error "flow: ports without a pin: $unplaced"
  }
}

proc floorplan_grid {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # Rails on M1 and M2, straps on M5 and M6, supply pins on M6 for the top's M7 straps
  define_pdn_grid -name core -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins run along M4, crossed by the M5 straps
  define_pdn_grid -name sram -macro -cells $::kit_macros -halo {1.08 1.08 1.08 1.08}
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}
