# Stage reports

proc is_standard_cell {master} {
  expr {![$master isBlock] && ![string match "TAPCELL*" [$master getName]]
        && ![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]}
}

# Count cells, area and Vt flavours of the block
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 macro_area 0.0 tap_area 0.0 flops 0 slvt 0 lvt 0 rvt 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      continue
    }
    if {[string match "TAPCELL*" [$master getName]]} {
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
      continue
    }
    if {![is_standard_cell $master]} continue
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      dict incr figures flops
    }
    switch -regexp -- [$master getName] {
      {_SL$} { dict incr figures slvt }
      {_L$}  { dict incr figures lvt }
      {_R$}  { dict incr figures rvt }
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  dict set figures core_area $core_area
  if {$core_area > 0} {
    set used [expr {[dict get $figures cell_area] + [dict get $figures macro_area] + [dict get $figures tap_area]}]
    dict set figures utilisation [expr {100.0 * $used / $core_area}]
  }
  dict set figures slvt_pct [expr {100.0 * [dict get $figures slvt] / max(1, [dict get $figures cells])}]
  return $figures
}

# Time setup at the slow corner and hold at the fast one
proc timing_figures {} {
  set corners [expr {[llength [sta::scenes]] > 1 ? {slow fast} : {"" ""}}]
  lassign $corners slow fast
  set slow_option [expr {$slow eq "" ? {} : [list -corner $slow]}]
  set fast_option [expr {$fast eq "" ? {} : [list -corner $fast]}]
  return [dict create \
    wns [worst_slack -max {*}$slow_option] \
    tns [total_negative_slack -max {*}$slow_option] \
    hold_wns [worst_slack -min {*}$fast_option] \
    hold_tns [total_negative_slack -min {*}$fast_option]]
}

proc report_stage {name {extra {}}} {
  set figures [dict merge [cell_figures] [timing_figures] $extra]
  set summary [format "cells %d (flops %d, SLVT %.1f%%), cell area %.0f um2, utilisation %.1f%%, setup WNS %.1f ps TNS %.0f ps at slow, hold WNS %.1f ps at fast" \
    [dict get $figures cells] [dict get $figures flops] [dict get $figures slvt_pct] \
    [dict get $figures cell_area] [dict get $figures utilisation] \
    [dict get $figures wns] [dict get $figures tns] [dict get $figures hold_wns]]
  puts "flow: $name $summary"

  set file [open $::report_dir/$name.txt w]
  puts $file "$name: $summary"
  dict for {key value} $figures {
    puts $file [format "%-14s %s" $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::report_dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $::report_dir/$name.hold.rpt
  return $figures
}

# Spread of the clock arrival over register and SRAM clock pins at each corner, early against
# late with derates and without CRPR, so it reads above the tree's own skew
proc clock_figures {} {
  set figures {}
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
    if {[regexp {([-0-9.]+) skew} $text -> skew]} {
      dict set figures latency_spread_$corner $skew
    }
  }
  return $figures
}
