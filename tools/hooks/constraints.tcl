# Session settings of the router

# Keep the reset gates in front of the registers, so that equivalence checking can match them
set_opt_config -keep_reset_gates 1

# Close every end that can meet, because a few port paths that cannot would otherwise stop
# setup repair early for the whole block
set_opt_config -close_reachable 1

# Trade more area for period before setup repair stops, where the level asks for it
if {[info exists repair_area_per_period]} {
  set_opt_config -area_per_period $repair_area_per_period
}
