# Timing at the raised clock

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

set layout $::env(OWN_LAYOUT)
set spef $::env(OWN_SPEF)
set sdc $::env(OWN_SDC)
set report $::env(OWN_REPORT)
set corners {slow fast}

# Write the report of a check that cannot run, and fail
proc give_up {message} {
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file "Timing of $::level at the raised clock\n\nresult FAIL, $message"
  close $file
  puts "timing: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}

# Check the inputs before the long reads. Without CORE_PERIOD the constraints fall back to the
# base period, which would time the wrong clock.
if {![info exists ::env(CORE_PERIOD)]} {
  give_up "CORE_PERIOD is not set"
}
set period $::env(CORE_PERIOD)
need_file $layout
need_file $sdc
dict for {name views} $block_macros {
  foreach corner $corners {
    need_file [dict get $views $corner]
  }
}

# Refuse parasitics of an older layout. The flow writes the SPEF seconds after the database, and a
# checkout gives both files about the same time, so only a gap of over a minute counts.
if {$spef ne "extract"} {
  need_file $spef
  if {[file mtime $spef] < [file mtime $layout] - 60} {
    give_up "$spef is older than $layout"
  }
}

# Read the layout
read_liberties $corners
puts "timing: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
} else {
  read_db $layout
}

# Extract a routed database that has no SPEF of its own
if {$spef eq "extract"} {
  set spef $build_dir/${level}_[file rootname [file tail $layout]].spef
  puts "timing: extracting $spef"
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
}

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::spef
  }
}

# Read the parasitics before the constraints, so that the port budgets' reference pin is chosen on
# extracted wires, and again after them, because the port loads that the constraints set are
# timed wrongly until the parasitics are read again
set ::clock_tree_built 1
puts "timing: reading $spef"
read_parasitics
puts "timing: reading $sdc at $period ps"
source $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Make sure that the constraints took the raised period
set clock [get_clocks -quiet core_clk]
if {![llength $clock] || abs([get_property $clock period] - $period) > 0.005} {
  give_up "the constraints do not set core_clk to $period ps"
}

# Slack and failing endpoints at each corner
set lines {}
set worst_path_cells {}
lappend lines [format "%-6s %-6s %10s %10s %18s" check corner "WNS ps" "TNS ps" "failing endpoints"]
foreach {check side} {setup max hold min} {
  foreach corner $corners {
    set wns [worst_slack -$side -scene $corner]
    set tns [total_negative_slack -$side -scene $corner]
    set endpoints {}
    foreach end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $end slack] >= 0} continue
      dict set endpoints [get_full_name [get_property $end endpoint]] 1
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
          dict set worst_path_cells [get_full_name [get_property $pin instance]] 1
        }
      }
    }
    set line [format "%-6s %-6s %10.1f %10.0f %18d" $check $corner $wns $tns [dict size $endpoints]]
    lappend lines $line
    puts "timing: $line"
  }
}

# Sort the standard cells by the worst slack at their pins. A cell lies on a failing path exactly
# when one of its pins has negative slack at some corner. Clock-tree cells are left out because
# the ECO may not touch them. A clock gate whose enable fails counts among them.
puts "timing: reading the slack of every cell"
set standard_masters {}
set clock_cells_left_out 0
set setup_cells 0
set hold_cells 0
set failing_cells {}
foreach inst [get_cells *] {
  set master_name [get_property $inst ref_name]
  if {![dict exists $standard_masters $master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    dict set standard_masters $master_name [expr {$master ne "NULL" && [is_standard_cell $master]}]
  }
  if {![dict get $standard_masters $master_name]} continue

  set clock_cell 0
  set setup_slack 1e30
  set hold_slack 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clock_cell 1
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $setup_slack} {
      set setup_slack $slack
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold_slack} {
      set hold_slack $slack
    }
  }
  if {$setup_slack >= 0 && $hold_slack >= 0} continue
  if {$clock_cell} {
    incr clock_cells_left_out
    continue
  }
  if {$setup_slack < 0} {
    incr setup_cells
  }
  if {$hold_slack < 0} {
    incr hold_cells
  }
  lappend failing_cells [list [get_full_name $inst] $master_name $setup_slack $hold_slack]
}

# Count the worst paths' cells among them
set worst_path_count 0
foreach entry $failing_cells {
  if {[dict exists $worst_path_cells [lindex $entry 0]]} {
    incr worst_path_count
  }
}

# Compare with the share of the standard cells that the ECO may touch
set cells [dict get [cell_figures] cells]
set limit [expr {int(floor($cells * $eco_max_touched_pct / 100.0))}]
set failing [llength $failing_cells]
set share [expr {100.0 * $failing / max(1, $cells)}]
set passed [expr {$failing <= $limit}]
lappend lines ""
lappend lines [format "%-50s %8d" "standard cells, without taps, fill and decap" $cells]
lappend lines [format "%-50s %8d" [format "ECO limit, %.1f%% of them" $eco_max_touched_pct] $limit]
lappend lines [format "%-50s %8d" "cells on failing setup paths" $setup_cells]
lappend lines [format "%-50s %8d" "cells on failing hold paths" $hold_cells]
lappend lines [format "%-50s %8d (%.2f%%)" "cells on failing paths" $failing $share]
lappend lines [format "%-50s %8d" "of these, on the worst path to a failing endpoint" $worst_path_count]
lappend lines [format "%-50s %8d" "clock-tree cells on failing paths, left out" $clock_cells_left_out]
if {$passed} {
  lappend lines [format "result PASS, %d cells on failing paths are within the limit of %d" $failing $limit]
} else {
  lappend lines [format "result FAIL, %d cells on failing paths exceed the limit of %d (%.1f%% of %d standard cells), so the ECO cannot close %.2f ps as scoped" \
    $failing $limit $eco_max_touched_pct $cells $period]
}

# Write the report and the list of cells
file mkdir [file dirname $report]
set file [open $report w]
puts $file "Timing of $level at $period ps\n"
puts $file "layout       $layout, written [clock format [file mtime $layout] -format {%Y-%m-%d %H:%M:%S}]"
puts $file "parasitics   $spef"
puts $file "constraints  $sdc\n"
foreach line $lines {
  puts $file $line
}
close $file

set cell_list [file rootname $report].cells
set file [open $cell_list w]
puts $file [format "%-60s %-24s %12s %12s" instance cell "setup ps" "hold ps"]
foreach entry [lsort -real -index 2 $failing_cells] {
  lassign $entry name master_name setup_slack hold_slack
  puts $file [format "%-60s %-24s %12s %12s" $name $master_name \
    [expr {$setup_slack < 1e29 ? [format %.1f $setup_slack] : "-"}] \
    [expr {$hold_slack < 1e29 ? [format %.1f $hold_slack] : "-"}]]
}
close $file

foreach line [lrange $lines [expr {[llength $lines] - 8}] end] {
  puts "timing: $line"
}
puts "timing: wrote $report and $cell_list"
exit [expr {!$passed}]
