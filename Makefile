# FLOATSTONE-TMC

SHELL := /bin/bash
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/own.mk
include flow/boundary.mk
include scripts/boundary_checks.mk
include scripts/spares.mk

SIGNOFF = signoff run
LEVELS = tmc_lane tmc_top

.PHONY: help ci bench mutants early signoff views equiv checks

help:
	@echo "make ci        the landing test (README)"
	@echo "make bench     both testbenches under the sign-off command"
	@echo "make lane-final, make top-final   the flow of one level to GDS"
	@echo "make views     hand-off views of both levels, every revision"
	@echo "make signoff   every level of every revision from a clean build to GDS, then sign-off"
	@echo "make model     the merge protocol model (outside CI)"

# Testbenches, coverage and mutants
bench:
	$(SIGNOFF) signoff/tmc_lane.toml --only lock,design,bench --out build/check/tmc_lane.bench
	$(SIGNOFF) signoff/tmc_top.toml --only lock,design,bench --out build/check/tmc_top.bench

mutants:
	$(SIGNOFF) signoff/tmc_lane.toml --only mutants --out build/check/tmc_lane.mutants
	$(SIGNOFF) signoff/tmc_top.toml --only mutants --out build/check/tmc_top.mutants

# Hand-off views of every revision, in build/views/1.36, build/views/1.41 and
# build/views/1.41-boundary
views: views-136 views-141 views-141-boundary

# Full sign-off of both revisions, one configuration after the other, then the project's own
# checks on the same layouts. Every step runs, and the target fails at the end if one failed.
# The last line names each failed step, with the key of its open item where signoff/pending
# lists its miss. Give SIGNOFF_FLAGS=--record to write the runs' figures to runs/signoff.csv,
# or --release for the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS = tmc_lane tmc_top tmc_lane_141 tmc_top_141 tmc_top_141_boundary
SIGNOFF_OWN = lane-check lane-equiv-synth lane-equiv lane-scan lane-xprop \
  top-check top-equiv-synth top-equiv top-scan top-xprop $(OWN_CHECKS) top-skew
SIGNOFF_OWN_141 = lane-equiv-eco top-equiv-eco $(OWN_ECO_CHECKS) $(OWN_TOP_ECO_CHECKS) ir-split-141 \
  $(VIEWS_CHECKS) views-check-bad
SIGNOFF_OWN_BOUNDARY = top-equiv-boundary-synth top-equiv-boundary $(OWN_BOUNDARY_CHECKS) top-spares \
  views-check-1.41-boundary-tmc_top

signoff: views $(FLOW_BUILD_ROOT)/tmc_top/3_place.def
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	for target in $(SIGNOFF_OWN) $(SIGNOFF_OWN_141) $(SIGNOFF_OWN_BOUNDARY); do \
	  $(MAKE) --no-print-directory $$target LANE_CHECK_STAGE=6_final TOP_CHECK_STAGE=6_final \
	    || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then \
	  named=""; \
	  for step in $$failed; do \
	    key=$$(bash scripts/pending_key.sh $$step) && grep -q "^$$key " signoff/pending \
	      && step="$$step (open item $$key)"; \
	    named="$${named:+$$named, }$$step"; \
	  done; \
	  echo "signoff: failed: $$named"; exit 1; \
	fi; \
	echo "signoff: every revision of both levels and every own check passed"

# Landing test
ci:
	bash scripts/ci.sh
