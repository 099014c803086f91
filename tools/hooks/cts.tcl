# Clock tree options of the router

# Bound the skew, which the tree builder would otherwise spend on timing
lappend cts_tool_options -max_skew $clock_skew_target
