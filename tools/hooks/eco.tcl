# Repair settings of the router in ECO rounds

# Keep logic and pins as they are: no cone is rebuilt, no pin swapped, no inverter dropped
set_opt_config -keep_logic 1

# Move no cell for wire length or off sagging rails, copy no register and never place the die
# again, so that only new and resized cells reach the legaliser
lappend eco_repair_options -skip_cell_moves -skip_remap -skip_placing_again -copy_registers off
lappend eco_hold_options -skip_cell_moves -skip_placing_again
