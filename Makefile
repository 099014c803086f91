# FLOATSTONE-TMC

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/own.mk

SIGNOFF = signoff run
LEVELS = tmc_lane tmc_top

.PHONY: help ci bench mutants early signoff views equiv checks

help:
	@echo "make ci        the landing test (README)"
	@echo "make bench     both testbenches under the sign-off command"
	@echo "make lane-final, make top-final   the flow of one level to GDS"
	@echo "make views     hand-off views of both levels"
	@echo "make signoff   every level from a clean build to GDS, then sign-off"
	@echo "make model     the merge protocol model (outside CI)"

# Testbenches, coverage and mutants
bench:
	$(SIGNOFF) signoff/tmc_lane.toml --only lock,design,bench --out build/check/tmc_lane.bench
	$(SIGNOFF) signoff/tmc_top.toml --only lock,design,bench --out build/check/tmc_top.bench

mutants:
	$(SIGNOFF) signoff/tmc_lane.toml --only mutants --out build/check/tmc_lane.mutants
	$(SIGNOFF) signoff/tmc_top.toml --only mutants --out build/check/tmc_top.mutants

# Hand-off views
views: lane-final lane-abstract top-final top-abstract

# Full sign-off, one level after the other, then the project's own checks on the same layouts.
# Every step runs, and the target fails at the end if one failed. Give SIGNOFF_FLAGS=--record
# to write the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OWN = lane-check lane-equiv-synth lane-equiv lane-scan lane-xprop \
  top-equiv-synth top-equiv top-scan top-xprop own-checks top-skew

signoff: views
	@failed=""; \
	$(SIGNOFF) signoff/tmc_lane.toml $(SIGNOFF_FLAGS) || failed="$$failed tmc_lane"; \
	$(SIGNOFF) signoff/tmc_top.toml $(SIGNOFF_FLAGS) || failed="$$failed tmc_top"; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target LANE_CHECK_STAGE=6_final TOP_CHECK_STAGE=6_final \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels and every own check passed"

# Landing test
ci:
	bash scripts/ci.sh
