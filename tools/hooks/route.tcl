# Repair on the routed wires

# Repair hold and setup against extracted wires, route the changes and extract again. The flow's
# estimates missed hold at the SRAM inputs by up to 14 ps, which only the routed wires show.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rc_rules]
