# Collector top clock tree

set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so that the macro tree holds the lanes alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_macros} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# Estimate clock wires on the layer that the tree is routed on, far below the platform's value.
# Reading the constraints again sources the platform's wire values, which would stretch the tree
# by about a quarter after it is built and shift the lane pins against the top's registers by
# some 100 ps, so the clock wire setting is restored after every read. The same belongs after
# the constraints in the shared clock tree stage.
set_wire_rc -clock -layer $clock_wire_layer
rename read_constraints read_constraints_platform
proc read_constraints {args} {
  read_constraints_platform {*}$args
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Build the trees. Each lane clock pin is driven earlier than the top's registers by the
# insertion delay that its timing model gives, so that lane and top registers are clocked together.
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

# Give each SRAM a buffer of its own beside the nearest leaf buffer, on that buffer's input, as
# the lane does. Hung on the leaf net itself, the SRAMs were clocked 68 to 120 ps after the top's
# registers at SS, and hold repair put 55 buffers on their inputs.
set sram_buffers {}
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
  lappend sram_buffers $buffer [$sram getName]
  puts "flow: [$sram getName] clocked by [$buffer getName] beside [$best getName]"
  incr index
}

# Buffer a clock of few registers, which the tree builder can leave without a tree
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  set registers [llength [all_registers -clock $clock -edge_triggered]]
  set direct 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^SDF} [[[$pin getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$registers <= $small_clock_registers && $direct > 0} {
    insert_buffer -net $name -buffer_cell $small_clock_buffer -buffer_name ${name}_root_buffer -net_name ${name}_root
    puts "flow: $name has $registers registers, buffered at its port"
  }
}

repair_clock_nets

# The wire repair puts the default buffer, a regular-Vt BUFx6f, on long clock nets, a slower stage
# than the tree's own low-Vt buffers; one such buffer left its branch 43 to 50 ps late. Give
# each the tree's largest buffer.
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^BUF} $master] && [regexp {^wire} [$inst getName]] && $master ne [lindex $clock_buffers 0]} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers 0]]
    puts "flow: clock wire buffer [$inst getName] from $master to [lindex $clock_buffers 0]"
  }
}

# Lane insertion delay at the slow corner: the mean of the shortest and longest clock tree paths
# that the lane's timing model gives for its clock pin, at the smallest input slew
proc lane_insertion {} {
  set file [open [dict get $::block_macros tmc_lane slow]]
  set text [read $file]
  close $file
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "flow: no core_clk pin in the lane's timing model"
  }
  set text [string range $text $start end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \\x7b\\s*values\\(\"(\[0-9.\]+)" $text -> value]} {
      error "flow: no $type for core_clk in the lane's timing model"
    }
    lappend values $value
  }
  expr {([lindex $values 0] + [lindex $values 1]) / 2}
}

proc top_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[string match u_lane* [get_full_name $pin]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / max(1, $count)}
}

proc lane_pin_arrival {k} {
  get_property [get_pins u_lane$k/core_clk] arrival_max_rise
}

# Put one buffer in front of a lane's clock pin, just south of it
proc delay_lane_pin {k cell index} {
  set block [ord::get_db_block]
  set lane [$block findInst u_lane$k]
  set pin [$lane findITerm core_clk]
  set net [$pin getNet]
  set name u_lane${k}_clock_delay_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  $delayed setSigType CLOCK
  $pin disconnect
  $pin connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set box [$pin getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {[$box yMin] - round(($::macro_halo + $::row_height) * $dbu)}]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
}

# The tree builder drives each lane pin ahead of the top's registers by the lane's longest
# clock tree path, which leaves the lane's registers clocked before the top's by about half
# the spread of the lane's own tree. Delay each lane pin with buffers until it leads by the
# mean of the shortest and longest paths instead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set insertion [lane_insertion]
for {set k 0} {$k < 4} {incr k} {
  for {set index 0} {$index < $lane_delay_buffers_max} {incr index} {
    set lead [expr {[top_register_mean] - [lane_pin_arrival $k]}]
    if {$lead - $insertion < $lane_delay_step / 2} break
    delay_lane_pin $k $lane_delay_buffer $index
    estimate_parasitics -placement
  }
}

# Report how far ahead of the top's registers each lane clock pin is driven
set mean [top_register_mean]
for {set k 0} {$k < 4} {incr k} {
  puts [format "flow: u_lane%d clock pin at %.1f ps, top registers' mean at %.1f ps, lead %.1f ps against the lane's %.1f ps" \
    $k [lane_pin_arrival $k] $mean [expr {$mean - [lane_pin_arrival $k]}] $insertion]
}

# Hang each SRAM buffer on the level of the register tree that brings its clock pin closest to
# sram_clock_lead ahead of the mean of the top's registers, but never after that mean unless no
# level is earlier. A late SRAM clock costs hold buffers on every input against the SRAM's 50 ps
# hold, where an early one costs its inputs a little setup.
set mean [top_register_mean]
set aim [expr {$mean - $sram_clock_lead}]
foreach {buffer sram} $sram_buffers {
  set pin [get_pins $sram/clk]
  set input [$buffer findITerm A]
  set levels {}
  set net [$input getNet]
  for {set level 0} {$level < 3 && $net ne "" && $net ne "NULL"} {incr level} {
    if {$level > 0} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
    }
    set arrival [get_property $pin arrival_max_rise]
    set late [expr {$arrival > $mean}]
    lappend levels [list $late [expr {$late ? $arrival : abs($arrival - $aim)}] $net $arrival]
    puts [format "flow: %s on %s at %.1f ps" $sram [$net getName] $arrival]
    set upper ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
      }
    }
    set net $upper
  }
  lassign [lindex [lsort -integer -index 0 [lsort -real -index 1 $levels]] 0] - - best arrival
  $input disconnect
  $input connect $best
  puts [format "flow: %s clocked from %s at %.1f ps, top registers' mean at %.1f ps" \
    $sram [$best getName] $arrival $mean]
}
estimate_parasitics -placement

# Registers on port paths must stay within 5% of the period of the mean arrival at sign-off, and
# a branch that the wire repair deepened clocked the tile input registers of two lanes up to 36 ps
# after the mean there (the layout of commit 1cfc9e4). Hang the driver of each leaf
# net whose port registers are late by more than port_leaf_late on the net one or two buffers
# further up, whichever brings their mean arrival nearest the mean of the top's registers without
# leaving them earlier than port_leaf_late before it.
proc port_register_leaves {} {
  set registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    if {[regexp {^(.*)/D$} [get_full_name $pin] -> name]} {
      lappend registers $name
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> name]} {
      lappend registers $name
    }
  }
  set core [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set core [get_full_name $pin] 1
  }
  set leaves [dict create]
  foreach name [lsort -unique $registers] {
    if {![dict exists $core $name/CLK]} continue
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
      error "flow: no instance $name"
    }
    dict lappend leaves [[$inst findITerm CLK] getNet] $name/CLK
  }
  return $leaves
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

set mean [top_register_mean]
set raised 0
dict for {leaf pins} [port_register_leaves] {
  set late [expr {[mean_arrival $pins] - $mean}]
  if {$late <= $port_leaf_late} continue
  set driver [net_driver $leaf]
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  set input [$driver findITerm A]
  set start [$input getNet]
  set best $start
  set best_late $late
  set net $start
  for {set level 1} {$level <= 2} {incr level} {
    set upper [net_driver $net]
    if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} break
    set net [[$upper findITerm A] getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $pins] - [top_register_mean]}]
    puts [format "flow: %s from %s: %+.1f ps" [$leaf getName] [$net getName] $offset]
    if {abs($offset) < abs($best_late) && $offset >= -$port_leaf_late} {
      set best $net
      set best_late $offset
    }
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts [format "flow: %s, %d port registers %+.1f ps from the mean, driven from %s: %+.1f ps" \
    [$leaf getName] [llength $pins] $late [$best getName] $best_late]
  if {$best ne $start} {
    incr raised
  }
}

# Remove the clock buffers that the moves left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1
      || [llength [$net getBTerms]] > 0} continue
    puts "flow: [$inst getName] drives no load and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set removed 1
  }
}
estimate_parasitics -placement
puts [format "flow: %d leaf nets of port registers hung higher, top registers' mean at %.1f ps" \
  $raised [top_register_mean]]
