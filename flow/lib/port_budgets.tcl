# Port budgets of an ECO round

# Write a copy of the constraints in which every input budget is tighter by the given amounts, in
# ps: later by setup for -max and earlier by hold for -min. Each budget line must take its
# reference from a variable, as in {*}$core_outside -max [expr {...}].
proc tightened_input_constraints {sdc_file out_file setup hold} {
  set file [open $sdc_file]
  set text [read $file]
  close $file
  set late [regsub -all {(set_input_delay \{\*\}\$\w+ -max )\[expr \{} $text "\\1\[expr \{$setup + " text]
  set early [regsub -all {(set_input_delay \{\*\}\$\w+ -min )([0-9.]+) } $text "\\1\[expr \{\\2 - $hold\}\] " text]
  if {$late == 0 || $early == 0} {
    error "flow: found $late -max and $early -min input budgets in $sdc_file, expected some of each"
  }
  set file [open $out_file w]
  puts -nonewline $file $text
  close $file
  puts "flow: $late -max input budgets $setup ps later and $early -min ones $hold ps earlier than [file tail $sdc_file]"
  return $out_file
}

# Swap the buffers on each input path under the setup margin to SLVT, one at a time from the
# input, until the path meets the margin. A swap that takes the end's hold slack under its margin
# is taken back, and the path is left as it is. Each end's path is found again after the swaps
# before it, because a swap makes the paths found earlier stale.
proc swap_input_buffers {setup_margin hold_margin} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -path_delay max -from [all_inputs] -slack_max $setup_margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set swapped 0
  set left 0
  foreach end $ends {
    if {[get_property $end slack_max] >= $setup_margin} continue
    set path [lindex [find_timing_paths -path_delay max -from [all_inputs] -to $end] 0]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        lappend cells [get_property $pin instance]
      }
    }
    foreach inst $cells {
      if {[get_property $end slack_max] >= $setup_margin} break
      set master [get_property $inst ref_name]
      if {![regexp {^(BUFx\w+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
      if {[[$block findInst [get_full_name $inst]] isDoNotTouch]} continue
      replace_cell $inst ${stem}SL
      if {[get_property $end slack_min] < $hold_margin} {
        replace_cell $inst $master
        break
      }
      incr swapped
    }
    if {[get_property $end slack_max] < $setup_margin} {
      incr left
    }
  }
  puts "flow: [llength $ends] input paths under the setup margin, $swapped buffers swapped to SLVT, $left paths still under it"
}
