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

# Hang each SRAM on the nearest leaf net of its own clock, so it is clocked with the registers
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

foreach {pin root} $sram_clocks {
  lassign [[$pin getInst] getLocation] x y
  set best $root
  set best_distance ""
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $pin connect $best
  puts "flow: [[$pin getInst] getName] clocked from [$best getName]"
}

repair_clock_nets
