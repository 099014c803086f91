# Netlist of a layout stage

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_stage $stage
write_verilog $::env(FLOW_NETLIST)
puts "checks: wrote $::env(FLOW_NETLIST)"
