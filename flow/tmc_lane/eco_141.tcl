# Tile lane clock raise to 1.41 GHz

# Margins over sign-off's uncertainty, in ps. On the base at 709.22 ps the router read up to
# 4.1 ps more setup slack and 3.2 ps more hold slack than sign-off on paths that do not end at an
# output port.
set eco_setup_margin 5
set eco_hold_margin 4

# Repair options common to the rounds; the router's hook adds its own
set eco_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set eco_hold_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}

# Legalise within a box that keeps every move under the 5 um limit, x plus y
set eco_legal_box {4 1}
