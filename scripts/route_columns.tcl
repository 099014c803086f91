# Route usage by gcell column west of lane 1

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set layout $::env(OWN_LAYOUT)
set report $::env(OWN_REPORT)
set limit $::env(OWN_COLUMN_LIMIT)
set judged_layers $::env(OWN_COLUMN_LAYERS)
set east_block $::env(OWN_COLUMN_EAST)
set reference [expr {[info exists ::env(OWN_COLUMN_REFERENCE)] ? $::env(OWN_COLUMN_REFERENCE) : {}}]
set reference_overflow [expr {[info exists ::env(OWN_COLUMN_REFERENCE_OVERFLOW)] ? $::env(OWN_COLUMN_REFERENCE_OVERFLOW) : {0 0}}]
lassign $reference_overflow reference_edges reference_tracks
set eco_route [expr {[info exists ::env(OWN_COLUMN_ECO_ROUTE)] && $::env(OWN_COLUMN_ECO_ROUTE)}]
set horizontal_layers {M2 M4 M6}
set vertical_layers {M3 M5 M7}
set group_layer M4

# Write the report of a check that cannot run, and fail
proc give_up {message} {
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file "Route usage west of $::east_block\n\nresult FAIL, $message"
  close $file
  puts "columns: FAIL $message"
  exit 1
}

# Read the layout
if {![file readable $layout]} {
  give_up "cannot read $layout"
}
puts "columns: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Count the stored guides
set stored 0
foreach net [$block getNets] {
  incr stored [llength [$net getGuides]]
}

# Route again with the stage's layer settings where the layout holds no guides. Congestion is
# allowed, because an overfull route is what this check must measure.
if {$stored > 0} {
  set source "guides stored by the global route stage ($stored)"
} else {
  puts "columns: no stored guides, routing with the stage's layer settings"
  if {[llength [$block getTrackGrids]] == 0} {
    source $platform_dir/openRoad/make_tracks.tcl
  }
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {name adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $name $adjustment
  }
  global_route -allow_congestion
  set source "global route rerun with the stage's layer settings"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  give_up "the layout holds no gcell grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts "columns: route from $source, [llength $grid_x] x [llength $grid_y] gcells"

# Find the region
set lane [$block findInst $east_block]
if {$lane eq "NULL" || $lane eq "" || ![[$lane getMaster] isBlock]} {
  give_up "no block instance $east_block"
}
set core [$block getCoreArea]
set region_x1 [[$lane getBBox] xMin]
set strip_y1 [[$lane getBBox] yMin]
set region_x0 [$core xMin]
set die_x1 [[$block getDieArea] xMax]
set die_y1 [[$block getDieArea] yMax]
lappend grid_x $die_x1
lappend grid_y $die_y1

# Take the columns wholly west of the block, and the rows that reach into the strip below it
set columns {}
for {set c 0} {$c < [llength $grid_x] - 1} {incr c} {
  if {[lindex $grid_x [expr {$c + 1}]] > $region_x0 && [lindex $grid_x [expr {$c + 1}]] <= $region_x1} {
    lappend columns $c
  }
}
set strip_rows 0
while {$strip_rows < [llength $grid_y] - 1 && [lindex $grid_y $strip_rows] < $strip_y1} {
  incr strip_rows
}
set all_rows [expr {[llength $grid_y] - 1}]
if {[llength $columns] == 0 || $strip_rows == 0} {
  give_up "no gcell column lies west of $east_block above a strip"
}
set first_column [lindex $columns 0]
set last_column [lindex $columns end]
set region_x1 [lindex $grid_x [expr {$last_column + 1}]]
puts [format "columns: %d columns from %.2f to %.2f um, strip of %d rows to %.2f um" \
  [llength $columns] [expr {double([lindex $grid_x $first_column]) / $dbu}] \
  [expr {double($region_x1) / $dbu}] $strip_rows [expr {double([lindex $grid_y $strip_rows]) / $dbu}]]

proc gcell_index {lines value} {
  lsearch -integer -sorted -bisect $lines $value
}

# Count the wires that cross each gcell edge of the region, once for each net. A horizontal edge
# (layer,column,row) lies on the east side of its gcell, a vertical one on the north side.
array set demand {}
array set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  array unset seen
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {[$box xMin] >= $region_x1} continue
    set c0 [gcell_index $grid_x [$box xMin]]
    set c1 [gcell_index $grid_x [expr {[$box xMax] - 1}]]
    set r0 [gcell_index $grid_y [$box yMin]]
    set r1 [gcell_index $grid_y [expr {[$box yMax] - 1}]]
    if {$layer in $horizontal_layers} {
      for {set r $r0} {$r <= $r1} {incr r} {
        for {set c [expr {max($c0, $first_column)}]} {$c < $c1 && $c <= $last_column} {incr c} {
          set key $layer,$c,$r
          if {[info exists seen($key)]} continue
          set seen($key) 1
          incr demand($key)
          if {$r < $strip_rows} {
            set crossing($layer,$c,$name) 1
          }
        }
      }
    } elseif {$layer in $vertical_layers} {
      for {set c [expr {max($c0, $first_column)}]} {$c <= $c1 && $c <= $last_column} {incr c} {
        for {set r $r0} {$r < $r1} {incr r} {
          set key $layer,$c,$r
          if {[info exists seen($key)]} continue
          set seen($key) 1
          incr demand($key)
        }
      }
    }
  }
}
puts "columns: [array size demand] gcell edges of the region carry wires"

# Sum each column against the router's capacities. The router stores, for each gcell and layer,
# its track count and its usage with the tracks that blockages and the layer adjustment take.
# Those taken tracks are the stored usage less the guides' demand, and the rest is the adjusted
# capacity. An edge overflows where the stored usage exceeds the track count.
array set column {}
array set region {}
set disagreements 0
foreach layer [concat $horizontal_layers $vertical_layers] {
  set tech_layer [$tech findLayer $layer]
  foreach span {strip full} {
    set region($layer,$span,edges) 0
    set region($layer,$span,tracks) 0
  }
  foreach c $columns {
    foreach span {strip full} {
      foreach item {demand tracks adjusted edges over} {
        set column($layer,$c,$span,$item) 0
      }
    }
    for {set r 0} {$r < $all_rows} {incr r} {
      set tracks [expr {int([$grid getCapacity $tech_layer $c $r])}]
      set usage [expr {int([$grid getUsage $tech_layer $c $r])}]
      set wires [expr {[info exists demand($layer,$c,$r)] ? $demand($layer,$c,$r) : 0}]
      # An ECO round's incremental global route can leave the stored usage a track or two
      # short of its guides at a few edges (4 on 5_route, 5 on eco_141_2). On such a layout
      # take the guides' demand there, and count the edges instead of failing.
      if {$wires > $usage} {
        incr disagreements
        if {$eco_route} {
          set usage $wires
        }
      }
      set adjusted [expr {max(0, $tracks - ($usage - $wires))}]
      set spans [expr {$r < $strip_rows ? {strip full} : {full}}]
      foreach span $spans {
        incr column($layer,$c,$span,demand) $wires
        incr column($layer,$c,$span,tracks) $tracks
        incr column($layer,$c,$span,adjusted) $adjusted
        if {$usage > $tracks} {
          incr column($layer,$c,$span,edges)
          incr column($layer,$c,$span,over) [expr {$usage - $tracks}]
          incr region($layer,$span,edges)
          incr region($layer,$span,tracks) [expr {$usage - $tracks}]
        }
      }
    }
  }
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Write every column to a table beside the report
set table_name [file rootname $report].csv
file mkdir [file dirname $report]
set table [open $table_name w]
puts $table "layer,span,column,x_from_um,x_to_um,wires,tracks,adjusted_tracks,usage_pct,adjusted_usage_pct,overflow_edges,overflow_tracks"
foreach layer [concat $horizontal_layers $vertical_layers] {
  foreach span {strip full} {
    foreach c $columns {
      set wires $column($layer,$c,$span,demand)
      set tracks $column($layer,$c,$span,tracks)
      set adjusted $column($layer,$c,$span,adjusted)
      puts $table [format "%s,%s,%d,%.2f,%.2f,%d,%d,%d,%.1f,%.1f,%d,%d" $layer $span $c \
        [microns [lindex $grid_x $c]] [microns [lindex $grid_x [expr {$c + 1}]]] $wires $tracks $adjusted \
        [percent $wires $tracks] [percent $wires $adjusted] $column($layer,$c,$span,edges) $column($layer,$c,$span,over)]
    }
  }
}
close $table

# Find the fullest column of each layer, over the adjusted tracks. These are the router's own
# capacity, and the measure that the earlier trial routes of the top used.
array set fullest {}
foreach layer [concat $horizontal_layers $vertical_layers] {
  foreach span {strip full} {
    set best [lindex $columns 0]
    foreach c $columns {
      if {[percent $column($layer,$c,$span,demand) $column($layer,$c,$span,adjusted)] >
          [percent $column($layer,$best,$span,demand) $column($layer,$best,$span,adjusted)]} {
        set best $c
      }
    }
    set fullest($layer,$span) $best
  }
}

# Name the end of a path: a register by its bus, a block or port pin by its bus
proc bus_name {name} {
  regsub {(\[[0-9]+\])+$} [string map {\\ {}} $name] {} name
  return $name
}

proc register_master {master} {
  regexp {^(A?SYNC_)?(S?DFF|SDF|ICG|DHL|DLL)} [$master getName]
}

proc end_label {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "[$inst getName]/[bus_name [[$iterm getMTerm] getName]]"
  }
  # Drop the indices of generated copies too, so that the 16 words of the landing buffer or
  # the four statistics links count as one group
  if {[register_master $master]} {
    regsub {\$_.*$} [string map {\\ {}} [$inst getName]] {} name
    regsub -all {\[[0-9]+\]} $name {} name
    return $name
  }
  return ""
}

# Collect the path ends reached from a net through logic, towards its drivers or its loads
proc path_ends {net way} {
  set ends {}
  set nets [list $net]
  set visited [dict create [$net getId] 1]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0 && [llength $ends] < 64} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {($way eq "back") == ([$bterm getIoType] ne "OUTPUT")} {
          lappend ends "port [bus_name [$bterm getName]]"
        }
      }
      foreach iterm [$current getITerms] {
        set output [$iterm isOutputSignal]
        if {($way eq "back") != $output} continue
        set label [end_label $iterm]
        if {$label ne ""} {
          lappend ends $label
          continue
        }
        foreach other [[$iterm getInst] getITerms] {
          if {($way eq "back") == [$other isOutputSignal]} continue
          set other_net [$other getNet]
          if {$other_net eq "NULL" || $other_net eq "" || [$other_net isSpecial]} continue
          if {[dict exists $visited [$other_net getId]]} continue
          dict set visited [$other_net getId] 1
          lappend next $other_net
        }
      }
    }
    set nets $next
  }
  return $ends
}

proc most_common {labels} {
  if {[llength $labels] == 0} {
    return "unnamed logic"
  }
  set counts [dict create]
  foreach label $labels {
    dict incr counts $label
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]]
  return [lindex $ranked 0]
}

# Group the nets of the fullest column of the grouping layer by where their paths start and end
set group_column $fullest($group_layer,strip)
set groups [dict create]
set group_nets 0
set prefix $group_layer,$group_column,
foreach key [array names crossing $prefix*] {
  set name [string range $key [string length $prefix] end]
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    give_up "net $name of the guides is not in the layout"
  }
  set group "[most_common [path_ends $net back]] to [most_common [path_ends $net forward]]"
  dict incr groups $group
  incr group_nets
}
set ranked_groups [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $groups]]

# Judge the fullest strip columns of the judged layers and the overflow of the strip
set failures {}
# A reference route, where one is given, replaces the limit: no layer and no overflow count
# may be worse than it, to the tenth of a percent that it is given in
foreach layer $judged_layers {
  set c $fullest($layer,strip)
  set usage [percent $column($layer,$c,strip,demand) $column($layer,$c,strip,adjusted)]
  if {[dict exists $reference $layer]} {
    if {[format %.1f $usage] > [dict get $reference $layer]} {
      lappend failures [format "%s at %.1f%% of its adjusted tracks (reference %.1f%%)" $layer $usage \
        [dict get $reference $layer]]
    }
  } elseif {$usage >= $limit} {
    lappend failures [format "%s at %.1f%% of its adjusted tracks" $layer $usage]
  }
}
set overflow_edges 0
set overflow_tracks 0
foreach layer [concat $horizontal_layers $vertical_layers] {
  incr overflow_edges $region($layer,strip,edges)
  incr overflow_tracks $region($layer,strip,tracks)
}
if {$overflow_edges > $reference_edges || $overflow_tracks > $reference_tracks} {
  lappend failures "$overflow_edges gcell edges of the strip overflow by $overflow_tracks tracks"
}
if {$disagreements > 0 && !$eco_route} {
  lappend failures "the guides exceed the router's stored usage at $disagreements gcell edges"
}
set verdict [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "PASS"}]

# Write the report
set lines {}
lappend lines [format "layout          %s" $layout]
lappend lines [format "route           %s" $source]
lappend lines [format "region          %.2f to %.2f um (west of %s), strip 0 to %.2f um, full height to %.2f um" \
  [microns [lindex $grid_x $first_column]] [microns $region_x1] $east_block \
  [microns [lindex $grid_y $strip_rows]] [microns $die_y1]]
lappend lines [format "gcells          %.2f um, %d columns, %d strip rows, %d rows" \
  [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] [llength $columns] $strip_rows $all_rows]
lappend lines "usage           wires crossing the column's gcell edges over the router's track count (tracks),"
lappend lines "                and over the tracks left after blockages and the stage's layer adjustment (adjusted)"
if {[llength $reference]} {
  lappend lines "limit           no worse than the reference route, [join [lmap {layer figure} $reference {list $layer $figure%}] {, }]"
  lappend lines "                of the adjusted tracks, $reference_edges gcell edges and $reference_tracks tracks over in the strip"
} else {
  lappend lines "limit           $limit% of the adjusted tracks on [join $judged_layers {, }], and no overflow in the strip"
}
if {$eco_route} {
  lappend lines "ECO route       guides over the stored usage at $disagreements gcell edges, taken at the guides' demand"
}
foreach span {strip full} {
  lappend lines ""
  lappend lines "fullest columns, [expr {$span eq {strip} ? {south strip} : {full height}}]"
  lappend lines [format "%-6s %-17s %7s %9s %6s %6s %7s %8s %9s" layer x_um tracks adjusted nets wires usage adjusted overflow]
  foreach layer [concat $horizontal_layers $vertical_layers] {
    set c $fullest($layer,$span)
    set wires $column($layer,$c,$span,demand)
    set nets [expr {$layer in $horizontal_layers && $span eq "strip" ? [llength [array names crossing $layer,$c,*]] : "-"}]
    lappend lines [format "%-6s %7.2f-%-9.2f %7d %9d %6s %6d %6.1f%% %7.1f%% %9d" $layer \
      [microns [lindex $grid_x $c]] [microns [lindex $grid_x [expr {$c + 1}]]] \
      $column($layer,$c,$span,tracks) $column($layer,$c,$span,adjusted) $nets $wires \
      [percent $wires $column($layer,$c,$span,tracks)] [percent $wires $column($layer,$c,$span,adjusted)] \
      $column($layer,$c,$span,edges)]
  }
}
lappend lines ""
lappend lines "overflow west of $east_block (gcell edges, tracks)"
lappend lines [format "%-6s %16s %16s" layer strip full]
foreach layer [concat $horizontal_layers $vertical_layers] {
  lappend lines [format "%-6s %9d %6d %9d %6d" $layer $region($layer,strip,edges) $region($layer,strip,tracks) \
    $region($layer,full,edges) $region($layer,full,tracks)]
}
lappend lines ""
lappend lines [format "net groups crossing the fullest %s column (%.2f um), %d nets" $group_layer \
  [microns [lindex $grid_x $group_column]] $group_nets]
foreach {group count} [lrange $ranked_groups 0 9] {
  lappend lines [format "%5d  %s" $count $group]
}
lappend lines ""
lappend lines "columns         [file tail $table_name]"
lappend lines "result          $verdict"

set file [open $report w]
puts $file "Route usage west of $east_block\n"
foreach line $lines {
  puts $file $line
}
close $file

foreach line $lines {
  puts "columns: $line"
}
exit [expr {[llength $failures] > 0}]
