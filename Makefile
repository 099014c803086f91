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

# Full sign-off, one level after the other
signoff: views
	$(SIGNOFF) signoff/tmc_lane.toml
	$(SIGNOFF) signoff/tmc_top.toml

# Landing test
ci:
	bash scripts/ci.sh
