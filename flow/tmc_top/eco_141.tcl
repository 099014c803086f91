# Collector top clock raise to 1.41 GHz

# Margins over sign-off's uncertainty, in ps, as in the lane's rounds. On the base at 709.22 ps the
# router read up to 3.2 ps more setup slack and 0.8 ps more hold slack than sign-off on the
# narrow register paths.
set eco_setup_margin 5
set eco_hold_margin 4

# Input budgets tighter than the constraints, in ps, so that with the margins above they cover the
# router's optimism of up to 12.9 ps in setup and 7.8 ps in hold at the input ends
set eco_input_setup 8
set eco_input_hold 4

# Repair options common to the rounds; the router's hook adds its own
set eco_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set eco_hold_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Legalise within a box that keeps every move under the 5 um limit, x plus y
set eco_legal_box {4 1}
