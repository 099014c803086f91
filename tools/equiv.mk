# Equivalence checker

ifndef EQUIV_MK
EQUIV_MK := 1

EQUIV_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800

# Reference of the RTL: 1 top, 2 output, 3 black boxes, 4 libraries, 5 sources
equiv_reference = TMPDIR=/tmp gatesyn ref --top $(1) -o $(2) --findings $(2).findings \
  $(addprefix --blackbox ,$(3)) $(addprefix --lib ,$(4)) $(5)

# Job file: 1 job, 2 top, 3 reference, 4 netlist, 5 clocks, 6 resets, 7 libraries. Paths count
# from the folder that the proof runs in.
equiv_job = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
  bash $(abspath $(EQUIV_DIR)/equiv/job.sh) $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(7)

# Proof of one job. It refuses paths through a link and inputs in its own folder, so run it in
# the real folder above the inputs.
equiv_run = $(EQUIV) --config $(1)

endif
