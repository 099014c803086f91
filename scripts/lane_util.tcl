# Lane starting utilisation

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set layout $::env(OWN_LAYOUT)
set target $::env(OWN_UTIL_TARGET)
set tolerance $::env(OWN_UTIL_TOLERANCE)
set report $::env(OWN_REPORT)

# Write the report of a check that cannot run, and fail
proc give_up {message} {
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file "Lane starting utilisation\n\nresult FAIL, $message"
  close $file
  puts "util: FAIL $message"
  exit 1
}

# Read the floorplan
if {![file readable $layout]} {
  give_up "cannot read $layout"
}
puts "util: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
} else {
  read_db $layout
}

# Sum cells, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "TAPCELL*" $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match "FILLER*" $name] && ![string match "DECAP*" $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Compare with the target
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up "the layout has no core area"
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set passed [expr {abs($utilisation - $target) <= $tolerance}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]

set lines {}
lappend lines [format "layout          %s" $layout]
lappend lines [format "core            %.2f x %.2f um, %.0f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
lappend lines [format "cells           %d, %.0f um2" $cells $cell_area]
lappend lines [format "macros          %.0f um2" $macro_area]
lappend lines [format "taps            %.0f um2, not counted" $tap_area]
lappend lines [format "utilisation     %.2f%% (target %.1f%%, within %.1f points)" $utilisation $target $tolerance]
lappend lines "result          $verdict"

file mkdir [file dirname $report]
set file [open $report w]
puts $file "Lane starting utilisation\n"
foreach line $lines {
  puts $file $line
}
close $file

foreach line $lines {
  puts "util: $line"
}
exit [expr {!$passed}]
