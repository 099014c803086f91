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

# Put the test enable of every clock gate on the scan enable. Synthesis ties SE low on the
# gates that it infers, and their registers would then get no clock in shift.
proc tie_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} {
    error "flow: no net $scan_enable"
  }

  set gates 0
  set moved 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable_net} continue
    if {$net ne "NULL"} {
      lappend old_nets $net
      $pin disconnect
    }
    $pin connect $enable_net
    incr moved
  }

  # Remove tie cells left without a load
  set ties 0
  foreach net [lsort -unique $old_nets] {
    set loads 0
    set drivers {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$pin getInst]
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
      if {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        incr ties
      }
    }
    odb::dbNet_destroy $net
  }
  puts "flow: $moved of $gates clock gates moved onto $scan_enable, $ties tie cells removed"
  return $moved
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

# First stage of a synchroniser wrapper, by its register name
proc is_sync_first_stage {flop} {
  regexp {(^|[./])stage1(\$|$)} [$flop getName]
}

# Move synchroniser first stages off the end of a chain, because the scan output would then
# capture a register that can go metastable in functional operation
proc keep_sync_off_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_sync_first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last == [llength $order] - 1} {
    return $order
  }
  concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]
}

# Stitch balanced chains by location, one vertical strip of the core each, west to east.
# scan_out is tied low in the RTL, so a buffer from the last flop replaces its tie cell.
# Port numbers start at first_chain, for a level whose lower chains belong to its blocks.
proc stitch_scan_chains {chains band_um out_buffer {first_chain 0}} {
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
    set order [keep_sync_off_end $order]
    set port_index [expr {$first_chain + $chain}]

    set port [$block findBTerm "scan_in\[$port_index\]"]
    if {$port eq "NULL"} {
      error "flow: no port scan_in\[$port_index\]"
    }
    set source_net [$port getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_in_$port_index"]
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
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    set out_net [$out_port getNet]
    if {[llength [$out_net getBTerms]] > 1} {
      $out_port disconnect
      set out_net [odb::dbNet_create $block "scan_out_$port_index"]
      $out_port connect $out_net
    }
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
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port_index"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre $previous] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts "flow: scan chain $port_index has [llength $order] flops"
  }
  puts [format "flow: %d flops in %d chains, %.0f um of chain wire between flop centres" \
    $total $chains [expr {$wire / [$block getDbUnitsPerMicron]}]]
}
