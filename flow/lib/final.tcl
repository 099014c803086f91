# Final views

source $::env(FLOW_ROOT)/flow/lib/load.tcl
source $flow_root/flow/lib/report.tcl

read_liberties {slow fast}
read_stage 6_fill
read_constraints 1 signoff

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# The kit has one set of extraction rules, so one SPEF serves every corner. It is read for each
# corner, as sign-off reads it.
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

report_clock_skew -digits 1 > $report_dir/6_final.skew.rpt
report_stage 6_final [clock_figures]
