# Tile lane clock tree

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so that the tree builder sees registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Estimate clock wires on M5, which has a third of the resistance that the platform assumes
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels {*}$cts_tool_options

# Leaf nets of the register tree, below a root
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[regexp {^SDF} [$master getName]] && [[$pin getMTerm] getName] eq "CLK"} {
        lappend leaves $net
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  lsort -unique $leaves
}

# Give each SRAM a buffer of its own beside the nearest leaf buffer, on that buffer's input.
# Hung on the leaf net itself, the SRAM clock pin and its wire slowed the leaf's registers to
# 164 ps of slew and 58 ps past the mean arrival.
set index 0
foreach {pin root} $sram_clocks {
  set sram [$pin getInst]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }

  if {$best eq ""} {
    error "flow: no leaf buffer for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "flow: [$sram getName] clocked by [$buffer getName] beside [$best getName]"
  incr index
}

repair_clock_nets

# Move port registers far from the mean arrival onto leaf nets near it
source $flow_root/flow/lib/port_registers.tcl
