# Block abstract

source $::env(FLOW_ROOT)/flow/lib/load.tcl

set corner $::env(FLOW_CORNER)

# Write the views of the final stage into the build folder, or of another stage elsewhere
set view_stage 6_final
if {[info exists ::env(FLOW_VIEW_STAGE)]} {
  set view_stage $::env(FLOW_VIEW_STAGE)
}
set view_dir $build_dir
if {[info exists ::env(FLOW_VIEW_DIR)]} {
  set view_dir $::env(FLOW_VIEW_DIR)
  file mkdir $view_dir
}

read_liberties $corner
read_stage $view_stage

# Time from constraints without the driving cells, which write_timing_model would count into every arc
set file [open $::env(FLOW_SDC)]
set sdc_text [read $file]
close $file
set sdc_file $view_dir/abstract_$corner.sdc
set file [open $sdc_file w]
set dropping 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    set dropping 1
  }
  if {!$dropping} {
    puts $file $line
  }
  if {![regexp {\\$} $line]} {
    set dropping 0
  }
}
close $file
set ::env(FLOW_SDC) $sdc_file
read_constraints 1 signoff
set_propagated_clock [all_clocks]
read_spef $build_dir/$view_stage.spef

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
