# Tool commands

ifndef TOOLS_MK
TOOLS_MK := 1

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# Synthesis
SYNTH_THREADS ?= 4
SYNTH = TMPDIR=/tmp gatesyn $(TOOLS_DIR)/synth.tcl

# Place and route, pinned to 4 threads so that runs repeat exactly
PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# Tool-specific settings that the flow scripts source at their hook points
FLOW_HOOKS = $(abspath $(TOOLS_DIR)/hooks)

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck

endif
