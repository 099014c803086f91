# Final views of a stage

# Write the database, DEF, netlist and parasitics of a routed stage, and report it
proc write_views {name {figures {}}} {
  # Write the database and the DEF before extraction, which drops the router's patches
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v

  # The kit has one set of extraction rules, so one SPEF serves every corner. It is read for each
  # corner, as sign-off reads it.
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/$name.spef
  }

  report_clock_skew -digits 1 > $::report_dir/$name.skew.rpt
  report_stage $name [dict merge [clock_figures] $figures]
}
