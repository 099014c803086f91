# Placement with repair

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 3_2_scan
read_constraints 0

# Place again with timing, now that the chains are stitched
global_placement -density $place_density -routability_driven -timing_driven -incremental
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fan-out, the scan enable tree among them
set_max_fanout $max_fanout [current_design]
buffer_ports
if {[info exists keep_port_buffers] && $keep_port_buffers} {
  keep_port_buffers
}
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup against the raised clock
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

report_stage 3_place
save_stage 3_place
