# Final views

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl
source $flow_root/flow/lib/views.tcl

read_liberties {slow fast}
read_stage 6_fill
read_constraints 1 signoff

write_views 6_final
