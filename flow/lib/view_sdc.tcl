# Constraints of a hand-off view

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set view_stage $::env(FLOW_VIEW_STAGE)
set mode_sdc $::env(FLOW_MODE_SDC)
set view_sdc $::env(FLOW_VIEW_SDC)
set corners {slow typ fast}

# Read the routed layout at every corner
# The port budgets then count from the register whose clock arrival lies nearest the mean at all
# three corners, so that one file serves each corner.
read_liberties $corners
read_stage $view_stage
foreach corner $corners {
  read_spef -corner $corner $build_dir/$view_stage.spef
}

# Source the mode's constraints on the built tree, as sign-off does
set ::clock_tree_built 1
puts "flow: reading $mode_sdc"
source $mode_sdc
set_propagated_clock [all_clocks]

# Write them resolved
# The written file holds the period shares as numbers and the budgets' reference register as a
# pin, so that a timer without the budget procedures reads it.
file mkdir [file dirname $view_sdc]
set written $view_sdc.written
write_sdc -no_timestamp -digits 4 $written

# Drop the slow library's name from the port drivers
# The driving cell then comes from the library of whichever corner the reader has loaded, as in
# the project's constraints. The comment lines ahead of the file's own banner, which list every
# Liberty file of the session, go too.
set file [open $written]
set text [read $file]
close $file
file delete $written
set file [open $view_sdc w]
puts $file "# $design, [file tail $mode_sdc] resolved on the routed layout $view_stage"
set banner 0
foreach line [split [string trimright $text \n] \n] {
  if {[string match "####*" $line]} {
    set banner 1
  }
  if {!$banner && [string match "#*" $line]} {
    continue
  }
  if {[regexp {^set_driving_cell } $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $file $line
}
close $file
puts "flow: wrote $view_sdc"
