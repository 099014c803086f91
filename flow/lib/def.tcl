# DEF of a stage

source $::env(FLOW_ROOT)/flow/lib/load.tcl

read_stage $stage
write_def $::env(FLOW_DEF)
