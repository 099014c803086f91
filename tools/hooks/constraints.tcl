# Session settings of the router

# Keep the reset gates in front of the registers, so that equivalence checking can match them
set_opt_config -keep_reset_gates 1
