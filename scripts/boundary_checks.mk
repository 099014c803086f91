# Own checks of the boundary filter revision

# The revision is the 1.41 GHz top with TOP_CFG, built by rounds on the routed database of the
# clock raise's last round. These checks read what the flow has built and never start it.
# Include this file after scripts/checks.mk and scripts/own.mk, because its rules take VER_ROOT
# and the round list when they are read.
BOUNDARY_SRC ?= $(FLOW_BUILD_ROOT)/boundary/src
BOUNDARY_RTL ?= $(BOUNDARY_SRC)/rtl/tmc_pkg.sv $(sort $(wildcard $(BOUNDARY_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(BOUNDARY_SRC)/rtl/lane/*.sv)) $(sort $(wildcard $(BOUNDARY_SRC)/rtl/top/*.sv))
BOUNDARY_SYNTH ?= $(FLOW_BUILD_ROOT)/boundary/tmc_top/1_synth.v
BOUNDARY_ROUNDS ?= eco_boundary_1 eco_spares_1
BOUNDARY_LAST ?= eco_spares_1
BOUNDARY_START ?= eco_141_2

BOUNDARY_SIGNOFF ?= $(OWN_SIGNOFF_DIR)/tmc_top_141_boundary
BOUNDARY_LANE_SIGNOFF ?= $(OWN_SIGNOFF_DIR)/tmc_lane_141
BOUNDARY_NETLIST = $(VER_ROOT)/tmc_top/layout/$(BOUNDARY_LAST).v

OWN_BOUNDARY_CHECKS = boundary-frozen slvt-top-boundary boundary-skew flat-timing-boundary \
  top-scan-boundary top-xprop-boundary ir-split-boundary top-columns-boundary
OWN_BOUNDARY_BAD = boundary-frozen-bad slvt-bad boundary-skew-bad flat-timing-bad top-scan-boundary-bad \
  top-xprop-boundary-bad ir-split-bad top-columns-boundary-bad

.PHONY: own-checks-boundary own-bad-boundary $(OWN_BOUNDARY_CHECKS) $(OWN_BOUNDARY_BAD) \
  top-equiv-boundary top-equiv-boundary-synth top-equiv-boundary-bad \
  flat-timing-boundary-func flat-timing-boundary-shift

own-checks-boundary:
	@$(call own_all,$(OWN_BOUNDARY_CHECKS))

own-bad-boundary:
	@$(call own_all,$(OWN_BOUNDARY_BAD))

# Fail early where the patched copy is missing or incomplete
define boundary_sources
	@test -f $(BOUNDARY_SRC)/rtl/top/top_regs.sv || { echo "boundary: no patched RTL in $(BOUNDARY_SRC)"; exit 1; }
	@for file in $(BOUNDARY_RTL); do test -f $$file || { echo "boundary: no $$file"; exit 1; }; done
	@echo "boundary: patched RTL of $(BOUNDARY_SRC), $(words $(BOUNDARY_RTL)) files"
endef

# Equivalence of each round and of the patched synthesis with the patched RTL, lanes as black boxes
BOUNDARY_EQUIV = $(addprefix top-equiv-boundary-,$(BOUNDARY_ROUNDS))
BOUNDARY_CLOCKS = core_clk ring_clk
BOUNDARY_RESETS = core_rst_n ring_rst_n
boundary_equiv = $(call equiv_prove,tmc_top,$(1),$(2),tmc_lane,$(TOP_EQUIV_LIBS),$(BOUNDARY_RTL),$(BOUNDARY_CLOCKS),$(BOUNDARY_RESETS),scan_out[35:32])

.PHONY: $(BOUNDARY_EQUIV)

top-equiv-boundary:
	@failed=""; \
	for target in $(BOUNDARY_EQUIV); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "equiv: failed:$$failed"; exit 1; fi

$(BOUNDARY_EQUIV): top-equiv-boundary-%: $(VER_ROOT)/tmc_top/layout/%.v
	$(boundary_sources)
	$(call boundary_equiv,boundary_$*,$<)
	$(call equiv_judge,tmc_top,boundary_$*,$<)

top-equiv-boundary-synth:
	$(boundary_sources)
	$(call boundary_equiv,boundary_synth,$(BOUNDARY_SYNTH))
	$(call equiv_judge,tmc_top,boundary_synth,$(BOUNDARY_SYNTH))

# The last round with the buffer in front of tile0_dec_tready turned into an inverter must be
# disproved. A fault in the new logic is no quick bad case: the start round, and eco_boundary_1
# with the AND of cross_bs bit 0 made an OR (--instance eco_boundary_cross_bs_0), each used the
# whole budget without a counterexample, because the change shows at a port only after a ring
# write and a boundary record. Both end in exit 2, which fails the proof.
BOUNDARY_BROKEN = $(VER_ROOT)/tmc_top/boundary_broken_gate.v
BOUNDARY_BROKEN_GATE = --port tile0_dec_tready

top-equiv-boundary-bad: $(BOUNDARY_NETLIST)
	$(boundary_sources)
	@python3 scripts/break_gate.py $< $(BOUNDARY_BROKEN) --top tmc_top $(BOUNDARY_BROKEN_GATE)
	$(call boundary_equiv,boundary_bad,$(BOUNDARY_BROKEN))
	@if [ "$$(cat $(VER_ROOT)/tmc_top/boundary_bad.status)" = 1 ]; then \
	  echo "equiv: the changed gate of $(BOUNDARY_LAST) was found, as it must be"; \
	else echo "equiv: the changed gate of $(BOUNDARY_LAST) was NOT found (exit $$(cat $(VER_ROOT)/tmc_top/boundary_bad.status))"; exit 1; fi

# Frozen start layout: no start cell moved or removed, and the clock tree kept, but for the
# clock pins of new flops on existing leaf nets, which the report names
boundary_compare = python3 scripts/eco_compare.py $(1) --base $(2) --layout $(3) --max-move 0 \
  --new-flop-clocks --report $(4) $(5)

BOUNDARY_START_DEF = $(OWN_TOP_DIR)/$(BOUNDARY_START).def

boundary-frozen:
	@mkdir -p $(OWN_TOP_REPORTS)
	@failed=""; previous=$(BOUNDARY_START); \
	for round in $(BOUNDARY_ROUNDS); do \
	  for check in move removed clock; do \
	    echo "boundary: $$round against $(BOUNDARY_START), $$check"; \
	    report=$(OWN_TOP_REPORTS)/boundary_$${round}_$$check.rpt; \
	    $(call boundary_compare,$$check,$(BOUNDARY_START_DEF),$(OWN_TOP_DIR)/$$round.def,$$report,--previous $(OWN_TOP_DIR)/$$previous.def) \
	      || failed="$$failed $$round:$$check"; \
	  done; \
	  previous=$$round; \
	done; \
	if [ -n "$$failed" ]; then echo "boundary: frozen start FAILED:$$failed"; exit 1; fi; \
	echo "boundary: no start cell of $(BOUNDARY_START) moved or removed, clock tree kept"

# The case with a new flop on a leaf net and a spare must pass and name the flop's clock pin.
# Each other case must fail for its own reason.
BOUNDARY_FROZEN_CASES = move:eco_one_site removed:eco_removed clock:eco_clock_buffer clock:eco_clock_changed

boundary-frozen-bad:
	@mkdir -p $(OWN_SCRATCH)/cases
	@for check in move removed clock; do \
	  report=$(OWN_SCRATCH)/cases/boundary_new_flop_$$check.rpt; \
	  $(call boundary_compare,$$check,$(OWN_CASES)/eco_base.def,$(OWN_CASES)/eco_new_flop.def,$$report) > /dev/null \
	    || { echo "own: boundary-frozen failed the allowed new flop on $$check"; exit 1; }; \
	done
	@grep -q 'clk_leaf: boundary_q\\\[0\\\]/CLK' $(OWN_SCRATCH)/cases/boundary_new_flop_clock.rpt \
	  || { echo "own: boundary-frozen did not name the new flop's clock pin"; exit 1; }
	@echo "own: boundary-frozen passed the new flop on a leaf net and named its clock pin"
	@for entry in $(BOUNDARY_FROZEN_CASES); do \
	  check=$${entry%%:*}; layout=$${entry#*:}; report=$(OWN_SCRATCH)/cases/boundary_$${layout}.rpt; \
	  rm -f $$report; \
	  if $(call boundary_compare,$$check,$(OWN_CASES)/eco_base.def,$(OWN_CASES)/$$layout.def,$$report) > /dev/null; then \
	    echo "own: boundary-frozen $$check passed $$layout"; exit 1; fi; \
	  grep -q "^result FAIL, [^c]" $$report || { echo "own: boundary-frozen $$check failed $$layout for another reason"; exit 1; }; \
	  echo "own: boundary-frozen $$check failed $$layout, as it must: $$(sed -n 's/^result FAIL, //p' $$report)"; \
	done

# SLVT share of the last round
slvt-top-boundary:
	@$(call slvt_share,tmc_top,slvt_top_boundary,OWN_LAYOUT=$(abspath $(OWN_TOP_DIR)/$(BOUNDARY_LAST).odb) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/slvt_boundary.rpt))

# Skew inside each lane and over both levels, and flat timing of the last round with the lanes of
# the clock raise, at the slow and fast corners
boundary-skew:
	@$(call flat_top_141,boundary_skew,OWN_MODE=func OWN_JUDGE=skew OWN_BLOCK_SKEW_LIMIT=$(LANE_SKEW_LIMIT) \
	  OWN_SDC=$(abspath $(TOP_ECO_SDC)) OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/boundary_skew.rpt),$(BOUNDARY_LAST))

flat-timing-boundary:
	@$(call own_all,flat-timing-boundary-func flat-timing-boundary-shift)

flat-timing-boundary-func flat-timing-boundary-shift: flat-timing-boundary-%:
	@$(call flat_top_141,flat_timing_boundary_$*,OWN_MODE=$* OWN_JUDGE="slack skew" \
	  OWN_SDC=$(abspath $(if $(filter func,$*),$(TOP_ECO_SDC),constraints/tmc_top_shift.sdc)) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/flat_timing_boundary_$*.rpt),$(BOUNDARY_LAST))

# The skewed case's block spreads its registers over 267 ps at the slow corner, which the lane
# limit must find
BOUNDARY_SKEW_CASE_REPORT = $(OWN_SCRATCH)/cases/boundary_skew.rpt

boundary-skew-bad:
	@rm -f $(BOUNDARY_SKEW_CASE_REPORT)
	@if $(call final_timing,tmc_top,boundary_skew_bad,OWN_TOP=skewed_top OWN_BLOCK=skewed_block OWN_BLOCK_COUNT=1 \
	  OWN_MODE=case OWN_JUDGE=skew OWN_SKEW_LIMIT=$(TOP_SKEW_LIMIT) OWN_BLOCK_SKEW_LIMIT=$(LANE_SKEW_LIMIT) \
	  OWN_MACROS="$(LANE_MACROS) $(TOP_MACROS)" OWN_NETLISTS=$(abspath $(OWN_CASES)/skewed_clock.v) \
	  OWN_TOP_SPEF=none OWN_BLOCK_SPEF=none OWN_SDC=$(abspath $(OWN_CASES)/skewed_clock.sdc) \
	  OWN_REPORT=$(abspath $(BOUNDARY_SKEW_CASE_REPORT))); then \
	  echo "own: boundary-skew passed a skewed block"; exit 1; fi; \
	if ! grep -q "^FAIL skew/case/slow/clk/u_block: " $(BOUNDARY_SKEW_CASE_REPORT); then \
	  echo "own: boundary-skew failed the skewed block for another reason"; exit 1; fi; \
	echo "own: boundary-skew failed the skewed block on the lane limit, as it must"

# Scan shift through every chain of the last round. The chain lengths are the flow's, replaced
# by the last length that a round logged for each chain it changed, and the spare flops are
# listed apart.
BOUNDARY_SCAN_LOGS ?= $(foreach round,$(BOUNDARY_ROUNDS),$(FLOW_BUILD_ROOT)/tmc_top/logs/$(round).log)
BOUNDARY_SCAN_BENCH = $(BOUNDARY_SRC)/tb/scan/tmc_top_scan_tb.sv

# 1 run name, 2 round logs
define boundary_scan
	@mkdir -p $(VER_ROOT)/scan
	@rm -f $(VER_ROOT)/scan/$(1).chains
	@python3 scripts/scan_chains.py $(TOP_CHAIN_LOG) $(addprefix --round-log ,$(2)) --netlist $(BOUNDARY_NETLIST) \
	  --top tmc_top --output $(VER_ROOT)/scan/$(1).chains || echo "scan: chain table FAILED, judged after the shift"
	$(call scan_shift,tmc_top,$(1),$(BOUNDARY_NETLIST),tmc_top_scan_tb,$(BOUNDARY_SCAN_BENCH),$(VER_ROOT)/scan/$(1).chains,tb/scan/tmc_lane_stub.sv,$(TOP_SCAN_LANES))
endef

top-scan-boundary: $(SCAN_MODELS) $(BOUNDARY_NETLIST)
	$(call boundary_scan,tmc_top_boundary,$(BOUNDARY_SCAN_LOGS))
	$(call scan_judge,tmc_top_boundary)
	@grep -q "^result PASS" $(VER_ROOT)/scan/tmc_top_boundary.chains \
	  || { echo "scan: tmc_top_boundary FAILED, $$(sed -n 's/^result FAIL, //p' $(VER_ROOT)/scan/tmc_top_boundary.chains)"; exit 1; }
	@echo "scan: every chain of $(BOUNDARY_LAST) shifts at its logged length"

# A round log that claims three flops more on chain 34 than the netlist holds must fail on that
# chain, and on the count of flops
BOUNDARY_SCAN_BAD_LOG = $(VER_ROOT)/scan/tmc_top_boundary_bad.round.log

top-scan-boundary-bad: $(SCAN_MODELS) $(BOUNDARY_NETLIST)
	@mkdir -p $(VER_ROOT)/scan
	@sed -n 's/^flow: scan chain 34 .*has \([0-9]*\) flops.*/\1/p' $(TOP_CHAIN_LOG) | tail -1 \
	  | awk '/^[0-9]+$$/ { print "flow: scan chain 34 has " $$1 + 3 " flops" }' > $(BOUNDARY_SCAN_BAD_LOG)
	@grep -q "^flow: scan chain 34 has" $(BOUNDARY_SCAN_BAD_LOG) || { echo "scan: no chain 34 in $(TOP_CHAIN_LOG)"; exit 1; }
	@echo "scan: round log claims $$(cat $(BOUNDARY_SCAN_BAD_LOG))"
	$(call boundary_scan,tmc_top_boundary_bad,$(BOUNDARY_SCAN_LOGS) $(BOUNDARY_SCAN_BAD_LOG))
	@if grep -q "ERROR chain 34 has [0-9]* flops, the flow reported" $(VER_ROOT)/scan/tmc_top_boundary_bad/run.log \
	  && ! grep -qx "exit 0" $(VER_ROOT)/scan/tmc_top_boundary_bad/run.log \
	  && grep -q "^result FAIL, [0-9]" $(VER_ROOT)/scan/tmc_top_boundary_bad.chains; then \
	  echo "scan: the short chain 34 was found, as it must be"; \
	else echo "scan: the short chain 34 was NOT found"; exit 1; fi

# Four-state reset run of the patched RTL with the patched bench, which also checks the new
# register and its copy in the merge
BOUNDARY_XPROP_BENCH = $(BOUNDARY_SRC)/tb/xprop/tmc_top_xprop_tb.sv
BOUNDARY_REGS = $(BOUNDARY_SRC)/rtl/top/top_regs.sv
BOUNDARY_REGS_BIT = u_regs.filter_across\[0\]

# Refuse a bench that leaves the new bits out, since its run would pass without them
define boundary_xprop_bench
	@grep -q "u_regs.filter_across" $(BOUNDARY_XPROP_BENCH) && grep -q "u_merge.filter_across_q" $(BOUNDARY_XPROP_BENCH) \
	  || { echo "xprop: $(BOUNDARY_XPROP_BENCH) does not check the boundary filter bits"; exit 1; }
endef

top-xprop-boundary:
	$(boundary_sources)
	$(boundary_xprop_bench)
	$(call xprop_run,tmc_top,tmc_top_boundary,$(BOUNDARY_RTL),$(BOUNDARY_XPROP_BENCH))
	$(call xprop_judge,tmc_top_boundary)

top-xprop-boundary-bad:
	$(boundary_sources)
	$(boundary_xprop_bench)
	$(call xprop_bad,tmc_top,$(BOUNDARY_RTL),$(BOUNDARY_REGS),filter_across,$(BOUNDARY_REGS_BIT),$(BOUNDARY_XPROP_BENCH),tmc_top_boundary_bad)

# IR drop of the lane's 1.41 GHz round and the last round, added per rail
ir-split-boundary:
	@mkdir -p $(OWN_TOP_REPORTS)
	python3 scripts/ir_split.py --limit $(IR_TOTAL_LIMIT) --report $(OWN_TOP_REPORTS)/ir_split_boundary.rpt \
	  --level tmc_lane $(BOUNDARY_LANE_SIGNOFF)/report.json $(OWN_LANE_DIR)/$(LANE_ECO_LAST).def \
	  --level tmc_top $(BOUNDARY_SIGNOFF)/report.json $(OWN_TOP_DIR)/$(BOUNDARY_LAST).def

# Route usage west of lane 1 on each round's stored global route, against the route of the top
# that the rounds start from (commit 98bba6b): no judged layer fuller and no more overflow in the
# strip
BOUNDARY_COLUMNS_REFERENCE = M4 79.2 M6 69.3
BOUNDARY_COLUMNS_OVERFLOW = 43 44
BOUNDARY_COLUMNS = $(addprefix top-columns-boundary-,$(BOUNDARY_ROUNDS))
boundary_columns = $(call route_columns,$(1),OWN_COLUMN_REFERENCE="$(BOUNDARY_COLUMNS_REFERENCE)" \
  OWN_COLUMN_REFERENCE_OVERFLOW="$(BOUNDARY_COLUMNS_OVERFLOW)" $(2))

.PHONY: $(BOUNDARY_COLUMNS) top-columns-boundary-case

top-columns-boundary:
	@$(call own_all,$(BOUNDARY_COLUMNS))

$(BOUNDARY_COLUMNS): top-columns-boundary-%:
	@$(call boundary_columns,top_columns_$*,OWN_COLUMN_ECO_ROUTE=1 OWN_LAYOUT=$(abspath $(OWN_TOP_DIR)/$*.odb) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/route_columns_$*.rpt))

BOUNDARY_COLUMNS_CASE_REPORT = $(OWN_SCRATCH)/cases/route_columns_boundary.rpt

top-columns-boundary-case:
	@$(call boundary_columns,top_columns_boundary_bad,OWN_LAYOUT=$(abspath $(OWN_CASES)/crowded_strip.def) \
	  OWN_REPORT=$(abspath $(BOUNDARY_COLUMNS_CASE_REPORT)))

top-columns-boundary-bad:
	@rm -f $(BOUNDARY_COLUMNS_CASE_REPORT)
	@if $(MAKE) --no-print-directory top-columns-boundary-case; then \
	  echo "own: top-columns-boundary passed a crowded strip"; exit 1; fi; \
	if ! grep -q "^result *FAIL, M4 at .* of its adjusted tracks (reference $(word 2,$(BOUNDARY_COLUMNS_REFERENCE))%)" $(BOUNDARY_COLUMNS_CASE_REPORT); then \
	  echo "own: top-columns-boundary failed the crowded strip for another reason"; exit 1; fi; \
	echo "own: top-columns-boundary failed the crowded strip, as it must"
