# Simulator

ifndef SIM_MK
SIM_MK := 1

# Four-state run of a bench from a file list: 1 list, 2 bench top, 3 seed. Registers and
# memories start unknown, and $error ends the run with exit 1.
sim_run = $(SIM) -f $(1) --top $(2) --seed $(3)

endif
