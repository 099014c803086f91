# Scan flop swap and stitching

# Replace each plain flop by its scan twin, with the scan enable on SE.
# The kit's scan flops have the same drive and Vt steps, and QN only.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "flow: no net $scan_enable"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[123])_} $name {SDF\1\2_} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "flow: no scan twin for $name"
    }

    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  puts "flow: $swapped flops swapped for scan flops, $plain plain flops left"
  if {$plain > 0} {
    error "flow: plain flops without a scan twin"
  }
  return $swapped
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops down their west half and up their east half, in bands that alternate direction,
# so that the run starts and ends at the north edge
proc serpentine {placed band} {
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 $half-1] [lrange $placed $half end]] direction {down up} {
    set bands {}
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Order one strip of flops, one clock net after another. The double-buffered banks sit on
# different clock gates side by side, and a chain that alternated between them would join
# flops whose clock paths part at the root, each link then needing hold buffers.
proc order_strip {flops band} {
  set groups {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
  }
  set order {}
  foreach clock [lsort [dict keys $groups]] {
    lappend order {*}[serpentine [dict get $groups $clock] $band]
  }
  return $order
}

# Stitch balanced chains by location, one vertical strip of the core each, west to east.
# scan_out is tied low in the RTL, so a buffer from the last flop replaces its tie cell.
proc stitch_scan_chains {chains band_um out_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lassign [inst_centre $inst] x y
      lappend flops [list $inst $x]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set buffer_master [$db findMaster $out_buffer]

  set wire 0.0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set order [order_strip [lmap entry [lrange $flops $first $last] {lindex $entry 0}] $band]

    set port [$block findBTerm "scan_in\[$chain\]"]
    set source_net [$port getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_in_$chain"]
      $port connect $source_net
    }
    set previous ""
    foreach flop $order {
      [$flop findITerm SI] connect $source_net
      set output [$flop findITerm QN]
      set source_net [$output getNet]
      if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_[$flop getName]"]
        $output connect $source_net
      }
      if {$previous ne ""} {
        lassign [inst_centre $previous] x1 y1
        lassign [inst_centre $flop] x2 y2
        set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
      }
      set previous $flop
    }

    # Drive the scan output from the last flop through a buffer in place of its tie cell
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach pin [$tie getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {!$driving} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "flow: scan chain $chain has [llength $order] flops"
  }
  puts [format "flow: %d flops in %d chains, %.0f um of chain wire between flop centres" \
    $total $chains [expr {$wire / [$block getDbUnitsPerMicron]}]]
}
