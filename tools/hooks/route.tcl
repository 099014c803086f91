# Repair on the routed wires

# Repair hold and setup against extracted wires, route the changes and extract again. The flow's
# estimates missed hold at the SRAM inputs by up to 14 ps, which only the routed wires show.
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $rc_rules]

# Repair hold again at the sign-off clock
# Repair above times setup at the raised clock, so it leaves hold short where setup has room
# only at the sign-off clock, as on the top's reset input. This pass reads the sign-off
# constraints and mends those ends, keeping setup met at the sign-off clock.
if {[info exists repair_hold_at_signoff] && $repair_hold_at_signoff} {
  read_constraints 1 signoff
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rc_rules]
}
