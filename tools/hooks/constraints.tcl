# Session settings of the router

# Keep the reset gates in front of the registers, so that equivalence checking can match them
set_opt_config -keep_reset_gates 1

# Close every end that can meet, because a few port paths that cannot would otherwise stop
# setup repair early for the whole block
set_opt_config -close_reachable 1

# Trade more area for period before setup repair stops. At the default the lane's repair
# stopped with 57% of the free area unused and its worst internal path 0.4 ps from the period.
set_opt_config -area_per_period 20
