# SLVT share of the cells

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set layout $::env(OWN_LAYOUT)
set limit $::env(OWN_SLVT_LIMIT)
set report $::env(OWN_REPORT)

# Write the report of a check that cannot run, and fail
proc give_up {message} {
  file mkdir [file dirname $::report]
  set file [open $::report w]
  puts $file "SLVT share of the standard cells\n\nresult FAIL, $message"
  close $file
  puts "slvt: FAIL $message"
  exit 1
}

# Read the layout
if {![file readable $layout]} {
  give_up "cannot read $layout"
}
puts "slvt: reading $layout"
if {[file extension $layout] eq ".def"} {
  read_lefs
  read_def $layout
} else {
  read_db $layout
}

# Count standard cells by Vt flavour
set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  switch -regexp -- $name {
    {_SL$}  { dict incr counts SLVT }
    {_L$}   { dict incr counts LVT }
    {_R$}   { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  give_up "no standard cells in $layout"
}

# Compare the share with the limit
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set passed [expr {$share <= $limit}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]

set lines {}
lappend lines [format "layout      %s" $layout]
lappend lines [format "cells       %d (taps, fill and decap left out)" $cells]
dict for {flavour count} $counts {
  lappend lines [format "%-11s %d, %.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
lappend lines [format "SLVT share  %.2f%% (at most %.1f%%)" $share $limit]
lappend lines "result      $verdict"

file mkdir [file dirname $report]
set file [open $report w]
puts $file "SLVT share of the standard cells\n"
foreach line $lines {
  puts $file $line
}
close $file

foreach line $lines {
  puts "slvt: $line"
}
exit [expr {!$passed}]
