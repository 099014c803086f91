# Global route

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 4_cts
read_constraints 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $report_dir/5_1_grt.congestion.rpt

# Repair against the routed wires, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt.congestion.rpt
estimate_parasitics -global_routing

report_stage 5_1_grt
save_stage 5_1_grt
