# Clock tree options of the router

# Bound the skew, which the tree builder would otherwise spend on timing
lappend cts_tool_options -max_skew $clock_skew_target

# Aim the tree at a tight slew, which keeps the top's tree shallow
if {[info exists clock_max_slew]} {
  lappend cts_tool_options -max_slew $clock_max_slew
}
