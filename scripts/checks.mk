# Equivalence, scan-shift and four-state checks

include $(FLOW_ROOT)/tools/equiv.mk
include $(FLOW_ROOT)/tools/sim.mk

VER_ROOT = $(FLOW_BUILD_ROOT)/ver
PHYSICAL_CELLS = FILLER\w*|DECAP\w*|TAPCELL\w*

# Checked netlists, by default those of the last stage that CI reaches
LANE_CHECK_STAGE ?= 5_route
TOP_CHECK_STAGE ?= 5_route
LANE_SYNTH_NETLIST ?= $(FLOW_BUILD_ROOT)/tmc_lane/1_synth.v
TOP_SYNTH_NETLIST ?= $(FLOW_BUILD_ROOT)/tmc_top/1_synth.v
LANE_NETLIST ?= $(VER_ROOT)/tmc_lane/layout/$(LANE_CHECK_STAGE).v
TOP_NETLIST ?= $(VER_ROOT)/tmc_top/layout/$(TOP_CHECK_STAGE).v
LANE_CHECK_RTL ?= $(LANE_RTL)
TOP_CHECK_RTL ?= $(TOP_RTL)
LANE_CHAIN_LOG ?= $(FLOW_BUILD_ROOT)/tmc_lane/logs/3_2_scan.log
TOP_CHAIN_LOG ?= $(FLOW_BUILD_ROOT)/tmc_top/logs/3_2_scan.log

LANE_EQUIV_LIBS = $(FLOW_SYNTH_LIBS) $(LANE_MACRO_LIBS)
TOP_EQUIV_LIBS = $(FLOW_SYNTH_LIBS) $(foreach macro,$(TOP_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)

.PHONY: lane-equiv lane-equiv-synth lane-equiv-bad top-equiv top-equiv-synth \
  lane-scan lane-scan-bad top-scan lane-xprop lane-xprop-bad top-xprop top-xprop-bad checks

checks: lane-equiv-synth lane-equiv lane-scan lane-xprop top-equiv-synth top-equiv top-scan top-xprop

# Netlist of a layout stage, written again whenever the stage's database is newer. The flow is
# not started from here: a missing database fails the check.
define layout_netlist
$(VER_ROOT)/$(1)/layout/%.v: FORCE
	@test -f $(FLOW_BUILD_ROOT)/$(1)/$$*.odb || { echo "checks: no $(FLOW_BUILD_ROOT)/$(1)/$$*.odb"; exit 1; }
	@if [ ! -f $$@ ] || [ $(FLOW_BUILD_ROOT)/$(1)/$$*.odb -nt $$@ ]; then \
	  mkdir -p $$(@D); echo "checks: netlist of $(1) $$*"; \
	  FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=$$* FLOW_NETLIST=$(abspath $$@) \
	    FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/$(1)) FLOW_SDC=$(abspath $(2)) \
	    $(PNR) $(abspath scripts/write_netlist.tcl) > $$(@D)/$$*.log 2>&1 || { tail -5 $$(@D)/$$*.log; exit 1; }; \
	fi
endef
$(eval $(call layout_netlist,tmc_lane,$(LANE_SDC)))
$(eval $(call layout_netlist,tmc_top,$(TOP_SDC)))

# Equivalence of a netlist with the RTL: 1 level, 2 check name, 3 netlist, 4 black boxes,
# 5 libraries, 6 RTL, 7 clocks, 8 resets, 9 scan outputs of the level's own chains. The copy
# drives those low, as the RTL does, and puts each scan flop back to its plain twin once its SE is
# seen to follow scan_en.
define equiv_prove
	@test -f $(3) || { echo "equiv: no netlist $(3)"; exit 1; }
	@mkdir -p $(VER_ROOT)/$(1)
	@rm -f $(VER_ROOT)/$(1)/$(2).pass $(VER_ROOT)/$(1)/$(2).status
	@echo "equiv: $(1) $(2), netlist $(3)"
	@python3 scripts/netlist_copy.py $(3) $(VER_ROOT)/$(1)/$(2).v --top $(1) --tie-output '$(9)' \
	  --plain-flops scan_en --drop-cells '$(PHYSICAL_CELLS)'
	@echo "equiv: reference of the RTL"
	@$(call equiv_reference,$(1),$(VER_ROOT)/$(1)/$(2).reference.v,$(4),$(5),$(6)) \
	  > $(VER_ROOT)/$(1)/$(2).reference.log 2>&1 || { tail -5 $(VER_ROOT)/$(1)/$(2).reference.log; exit 1; }
	@cd $(VER_ROOT) && $(call equiv_job,$(1)/$(2).yaml,$(1),$(1)/$(2).reference.v,$(1)/$(2).v,$(7),$(8),$(5))
	@cd -P $(VER_ROOT) && { $(call equiv_run,$(1)/$(2).yaml) 2>&1; echo $$? > $(1)/$(2).status; } | tee $(1)/$(2).out
endef

# Pass only on a proof, and note it with the netlist's checksum
define equiv_judge
	@if [ "$$(cat $(VER_ROOT)/$(1)/$(2).status)" = 0 ]; then \
	  md5sum $(3) > $(VER_ROOT)/$(1)/$(2).pass; echo "equiv: $(1) $(2) proved equivalent"; \
	else echo "equiv: $(1) $(2) FAILED, exit $$(cat $(VER_ROOT)/$(1)/$(2).status), no proof"; exit 1; fi
endef

lane-equiv-synth:
	$(call equiv_prove,tmc_lane,synth,$(LANE_SYNTH_NETLIST),,$(LANE_EQUIV_LIBS),$(LANE_CHECK_RTL),core_clk,core_rst_n,scan_out)
	$(call equiv_judge,tmc_lane,synth,$(LANE_SYNTH_NETLIST))

lane-equiv: $(LANE_NETLIST)
	$(call equiv_prove,tmc_lane,layout,$(LANE_NETLIST),,$(LANE_EQUIV_LIBS),$(LANE_CHECK_RTL),core_clk,core_rst_n,scan_out)
	$(call equiv_judge,tmc_lane,layout,$(LANE_NETLIST))

top-equiv-synth:
	$(call equiv_prove,tmc_top,synth,$(TOP_SYNTH_NETLIST),tmc_lane,$(TOP_EQUIV_LIBS),$(TOP_CHECK_RTL),core_clk ring_clk,core_rst_n ring_rst_n,scan_out[35:32])
	$(call equiv_judge,tmc_top,synth,$(TOP_SYNTH_NETLIST))

top-equiv: $(TOP_NETLIST)
	$(call equiv_prove,tmc_top,layout,$(TOP_NETLIST),tmc_lane,$(TOP_EQUIV_LIBS),$(TOP_CHECK_RTL),core_clk ring_clk,core_rst_n ring_rst_n,scan_out[35:32])
	$(call equiv_judge,tmc_top,layout,$(TOP_NETLIST))

# The lane's synthesis netlist with the gate in front of dec_tready changed must be disproved
lane-equiv-bad:
	@mkdir -p $(VER_ROOT)/tmc_lane
	@python3 scripts/break_gate.py $(LANE_SYNTH_NETLIST) $(VER_ROOT)/tmc_lane/broken_gate.v --top tmc_lane --port dec_tready
	$(call equiv_prove,tmc_lane,bad,$(VER_ROOT)/tmc_lane/broken_gate.v,,$(LANE_EQUIV_LIBS),$(LANE_CHECK_RTL),core_clk,core_rst_n,scan_out)
	@if [ "$$(cat $(VER_ROOT)/tmc_lane/bad.status)" = 1 ]; then \
	  echo "equiv: the changed gate was found, as it must be"; \
	else echo "equiv: the changed gate was NOT found (exit $$(cat $(VER_ROOT)/tmc_lane/bad.status))"; exit 1; fi

# Scan shift through every chain of a stitched netlist, in the simulator, with cell models read
# from the slow corner's Liberty. The run keeps only what drives the scan outputs in shift mode:
# D pins and clock-gate enables are tied low, so a flop or gate that does not follow scan_en
# breaks its chain. Every register starts unknown, so a chain must also flush clean.
SCAN_MODELS = $(VER_ROOT)/scan/cells.v
SCAN_MACRO_MODELS = $(foreach macro,$(sort $(LANE_MACROS) $(TOP_MACROS)),tb/models/$(macro).sv)

$(SCAN_MODELS): $(FLOW_SYNTH_LIBS)
	@mkdir -p $(@D)
	@echo "scan: cell models from the slow corner's Liberty"
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(FLOW_SYNTH_LIBS); opt -purge; write_verilog -noattr $@"

# 1 level, 2 run name, 3 netlist, 4 bench top, 5 bench, 6 chain report, 7 stand-ins, 8 more plusargs
define scan_shift
	@test -f $(3) || { echo "scan: no netlist $(3)"; exit 1; }
	@test -f $(6) || { echo "scan: no chain report $(6)"; exit 1; }
	@mkdir -p $(VER_ROOT)/scan/$(2)
	@rm -f $(VER_ROOT)/scan/$(2)/run.log
	@echo "scan: $(1) netlist $(3)"
	@python3 scripts/netlist_copy.py $(3) $(VER_ROOT)/scan/$(2)/netlist.v --top $(1) --drop-cells '$(PHYSICAL_CELLS)'
	@python3 scripts/scan_cone.py $(VER_ROOT)/scan/$(2)/netlist.v $(VER_ROOT)/scan/$(2)/cone.v --top $(1) \
	  --models $(SCAN_MODELS) $(SCAN_MACRO_MODELS) $(7) --tie 'SDF:D' --tie 'ICG:ENA' \
	  --clock-gate-model asap7_icg --wrappers $(VER_ROOT)/scan/$(2)/clock_gates.v
	@printf '%s\n' tb/scan/asap7_icg.sv $(VER_ROOT)/scan/$(2)/clock_gates.v $(SCAN_MODELS) $(SCAN_MACRO_MODELS) $(7) \
	  $(VER_ROOT)/scan/$(2)/cone.v tb/scan/scan_chain_check.sv $(5) > $(VER_ROOT)/scan/$(2)/files.f
	@echo "scan: chains of the flow's report $(6):"
	@sed -n 's/^flow: scan chain \([0-9]*\) \(on [a-z_]* \)\{0,1\}has \([0-9]*\) flops.*$$/  chain \1, \3 flops/p' $(6)
	@{ $(call sim_run,$(VER_ROOT)/scan/$(2)/files.f,$(4),1) \
	  $$(sed -n 's/^flow: scan chain \([0-9]*\) \(on [a-z_]* \)\{0,1\}has \([0-9]*\) flops.*$$/+expect_\1=\3/p' $(6)) $(8) 2>&1; \
	  echo "exit $$?"; } | tee $(VER_ROOT)/scan/$(2)/run.log
endef

scan_judge = @grep -qx "BENCH PASS" $(VER_ROOT)/scan/$(1)/run.log && grep -qx "exit 0" $(VER_ROOT)/scan/$(1)/run.log \
  || { echo "scan: $(1) FAILED"; exit 1; }

lane-scan: $(SCAN_MODELS) $(LANE_NETLIST)
	$(call scan_shift,tmc_lane,tmc_lane,$(LANE_NETLIST),tmc_lane_scan_tb,tb/scan/tmc_lane_scan_tb.sv,$(LANE_CHAIN_LOG))
	$(call scan_judge,tmc_lane)

# Each lane stands in as one flop a chain, which shows the top's wiring of the lane chains
TOP_SCAN_LANES = $(foreach chain,$(shell seq 0 31),+expect_$(chain)=1)

top-scan: $(SCAN_MODELS) $(TOP_NETLIST)
	$(call scan_shift,tmc_top,tmc_top,$(TOP_NETLIST),tmc_top_scan_tb,tb/scan/tmc_top_scan_tb.sv,$(TOP_CHAIN_LOG),tb/scan/tmc_lane_stub.sv,$(TOP_SCAN_LANES))
	$(call scan_judge,tmc_top)

# A small lane netlist whose chain 5 is cut must fail on that chain alone
lane-scan-bad: $(SCAN_MODELS)
	$(call scan_shift,tmc_lane,bad,tests/cases/lane_scan_broken.v,tmc_lane_scan_tb,tb/scan/tmc_lane_scan_tb.sv,tests/cases/lane_scan_broken.log,,+max_length=64)
	@if grep -q "chain 5 is broken" $(VER_ROOT)/scan/bad/run.log && ! grep -qx "exit 0" $(VER_ROOT)/scan/bad/run.log \
	  && [ "$$(grep -c 'shifts through 4 flops' $(VER_ROOT)/scan/bad/run.log)" = 7 ]; then \
	  echo "scan: the cut chain was found, and only that one, as it must be"; \
	else echo "scan: the cut chain was NOT found"; exit 1; fi

# Four-state run of each level's RTL from an unknown state: no control output may be unknown once
# the reset has been held for its minimum length
XPROP_MODELS = $(wildcard tb/models/*.sv)

# 1 level, 2 run name, 3 RTL, 4 bench
define xprop_run
	@mkdir -p $(VER_ROOT)/xprop
	@rm -f $(VER_ROOT)/xprop/$(2).log
	@printf '%s\n' $(3) $(XPROP_MODELS) $(4) > $(VER_ROOT)/xprop/$(2).f
	@echo "xprop: $(1), $(words $(3)) RTL files"
	@{ $(call sim_run,$(VER_ROOT)/xprop/$(2).f,$(1)_xprop_tb,1) 2>&1; echo "exit $$?"; } | tee $(VER_ROOT)/xprop/$(2).log
endef

# Pass only on a clean run that ends in BENCH PASS
xprop_judge = @grep -qx "BENCH PASS" $(VER_ROOT)/xprop/$(1).log && grep -qx "exit 0" $(VER_ROOT)/xprop/$(1).log \
  || { echo "xprop: $(1) FAILED"; exit 1; }

lane-xprop:
	$(call xprop_run,tmc_lane,tmc_lane,$(LANE_RTL),tb/xprop/tmc_lane_xprop_tb.sv)
	$(call xprop_judge,tmc_lane)

top-xprop:
	$(call xprop_run,tmc_top,tmc_top,$(TOP_RTL),tb/xprop/tmc_top_xprop_tb.sv)
	$(call xprop_judge,tmc_top)

# The same runs with one register's reset taken out of a copy of its module, which must fail on
# the port behind it: 1 level, 2 RTL, 3 module file, 4 register, 5 port, 6 bench if not the
# level's own, 7 run name if not LEVEL_bad
define xprop_bad
	@mkdir -p $(VER_ROOT)/xprop/$(or $(7),$(1)_bad)
	@python3 scripts/drop_reset.py $(3) $(VER_ROOT)/xprop/$(or $(7),$(1)_bad)/$(notdir $(3)) --register $(4)
	$(call xprop_run,$(1),$(or $(7),$(1)_bad),$(filter-out $(3),$(2)) $(VER_ROOT)/xprop/$(or $(7),$(1)_bad)/$(notdir $(3)),$(or $(6),tb/xprop/$(1)_xprop_tb.sv))
	@if grep -q "$(5) is x" $(VER_ROOT)/xprop/$(or $(7),$(1)_bad).log && ! grep -qx "exit 0" $(VER_ROOT)/xprop/$(or $(7),$(1)_bad).log; then \
	  echo "xprop: the missing reset shows on $(5), as it must"; \
	else echo "xprop: the missing reset was NOT found on $(5)"; exit 1; fi
endef

lane-xprop-bad:
	$(call xprop_bad,tmc_lane,$(LANE_RTL),rtl/lane/lane_skid.sv,ready_q,dec_tready)

top-xprop-bad:
	$(call xprop_bad,tmc_top,$(TOP_RTL),rtl/top/top_skid.sv,count,tile0_dec_tready)

# Equivalence of each round of the clock raise with the frozen RTL
LANE_ECO_EQUIV = $(addprefix lane-equiv-,$(LANE_ECO_ROUNDS))

.PHONY: lane-equiv-eco $(LANE_ECO_EQUIV)

lane-equiv-eco:
	@failed=""; \
	for target in $(LANE_ECO_EQUIV); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "equiv: failed:$$failed"; exit 1; fi

$(LANE_ECO_EQUIV): lane-equiv-%: $(VER_ROOT)/tmc_lane/layout/%.v
	$(call equiv_prove,tmc_lane,$*,$<,,$(LANE_EQUIV_LIBS),$(LANE_CHECK_RTL),core_clk,core_rst_n,scan_out)
	$(call equiv_judge,tmc_lane,$*,$<)

# The same for each round of the top, with the lanes as black boxes
TOP_ECO_EQUIV = $(addprefix top-equiv-,$(TOP_ECO_ROUNDS))

.PHONY: top-equiv-eco $(TOP_ECO_EQUIV)

top-equiv-eco:
	@failed=""; \
	for target in $(TOP_ECO_EQUIV); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "equiv: failed:$$failed"; exit 1; fi

$(TOP_ECO_EQUIV): top-equiv-%: $(VER_ROOT)/tmc_top/layout/%.v
	$(call equiv_prove,tmc_top,$*,$<,tmc_lane,$(TOP_EQUIV_LIBS),$(TOP_CHECK_RTL),core_clk ring_clk,core_rst_n ring_rst_n,scan_out[35:32])
	$(call equiv_judge,tmc_top,$*,$<)
