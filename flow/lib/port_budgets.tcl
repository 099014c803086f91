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
