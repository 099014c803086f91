# Detailed route

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_liberties {slow fast}
read_stage 5_1_grt
read_constraints 1

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/5_route.drc.rpt -verbose 1
flow_hook route

save_stage 5_route
