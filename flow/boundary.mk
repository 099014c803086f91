# Boundary filter control, 1.41 GHz revision

# The change is one patch to the RTL and testbench, applied to a copy, so that the released
# sources keep building both 1.0 revisions. The copy is refreshed file by file on content, so an
# unchanged file keeps its date.
BOUNDARY_PATCH = eco/boundary_control.patch
BOUNDARY_ROOT = $(FLOW_BUILD_ROOT)/boundary
BOUNDARY_SRC = $(BOUNDARY_ROOT)/src
BOUNDARY_RTL = $(patsubst %,$(BOUNDARY_SRC)/%,$(TOP_RTL))
BOUNDARY_SYNTH = $(BOUNDARY_ROOT)/tmc_top/1_synth.v
BOUNDARY_SDC = $(TOP_ECO_SDC)

.PHONY: boundary-src boundary-synth
boundary-src:
	@rm -rf $(BOUNDARY_ROOT)/patched
	@mkdir -p $(BOUNDARY_ROOT)/patched $(BOUNDARY_SRC)
	@cp -r rtl tb $(BOUNDARY_ROOT)/patched/
	@patch -s -p1 -d $(BOUNDARY_ROOT)/patched --no-backup-if-mismatch -r - < $(BOUNDARY_PATCH) \
	  || { echo "boundary: $(BOUNDARY_PATCH) does not apply"; exit 1; }
	@rsync -rc --delete $(BOUNDARY_ROOT)/patched/ $(BOUNDARY_SRC)/
	@rm -rf $(BOUNDARY_ROOT)/patched
	@echo "boundary: sources patched in $(BOUNDARY_SRC)"

$(BOUNDARY_RTL): boundary-src ;

# Patched top, synthesized as the base top is, at the raised clock
boundary-synth: $(BOUNDARY_SYNTH)

$(BOUNDARY_SYNTH): $(BOUNDARY_ROOT)/tmc_top/stamps/1_synth.md5
	@mkdir -p $(BOUNDARY_ROOT)/tmc_top/logs
	@echo "flow: boundary tmc_top 1_synth"
	@SYNTH_TOP=tmc_top SYNTH_RTL="$(BOUNDARY_RTL)" SYNTH_SDC=$(BOUNDARY_SDC) \
	  SYNTH_LIBS="$(FLOW_SYNTH_LIBS) $(TOP_MACRO_LIBS)" SYNTH_BLACKBOXES="$(TOP_BLACKBOXES)" \
	  SYNTH_UNGATED="$(TOP_UNGATED)" SYNTH_OUT_DIR=$(BOUNDARY_ROOT)/tmc_top/synth SYNTH_NETLIST=$@ \
	  SYNTH_THREADS=$(SYNTH_THREADS) bash -c 'set -o pipefail; $(SYNTH) 2>&1 | tee $(BOUNDARY_ROOT)/tmc_top/logs/1_synth.log'

$(BOUNDARY_ROOT)/tmc_top/stamps/1_synth.md5: boundary-src $(BOUNDARY_SDC) $(TOP_MACRO_LIBS) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ echo "$(subst $(CURDIR)/,,$(PNR) $(SYNTH))"; md5sum $(BOUNDARY_RTL) $(filter-out boundary-src FORCE,$^); } > $@.new
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of boundary 1_synth changed"; fi

# Rounds on the routed top of the last 1.41 GHz round: the change itself, then spare cells
BOUNDARY_ROUNDS = eco_boundary_1 eco_spares_1
BOUNDARY_LAST = $(lastword $(BOUNDARY_ROUNDS))
BOUNDARY_START = $(TOP_ECO_LAST)
BOUNDARY_STARTS = $(TOP_ECO_LAST) $(BOUNDARY_ROUNDS)
BOUNDARY_INPUTS = flow/tmc_top/eco_141.tcl flow/tmc_top/eco_scan.tcl flow/tmc_top/floorplan.tcl \
  flow/lib/port_budgets.tcl scripts/function_net.py $(LANE_ECO_VIEWS)
boundary_round = $(eval $(call eco_round,tmc_top,$(word $(1),$(BOUNDARY_ROUNDS)),\
  $(word $(1),$(BOUNDARY_STARTS)),$(BOUNDARY_INPUTS),$(TOP_ECO_SDC),\
  $(TOP_ECO_MACRO_LEFS),$(LANE_ECO_VIEW_DIR)/6_final.gds,$(LANE_ECO_VIEW_DIR)))
$(foreach number,$(shell seq $(words $(BOUNDARY_ROUNDS))),$(call boundary_round,$(number)))

.PHONY: top-eco-boundary
top-eco-boundary: $(foreach round,$(BOUNDARY_ROUNDS),$(FLOW_BUILD_ROOT)/tmc_top/$(round).gds)

# The top's abstract of the revision's last round, one corner a session
BOUNDARY_VIEW_DIR = $(FLOW_BUILD_ROOT)/tmc_top/views_141_boundary
BOUNDARY_VIEWS = $(BOUNDARY_VIEW_DIR)/tmc_top.lef \
  $(foreach corner,slow typ fast,$(BOUNDARY_VIEW_DIR)/tmc_top_$(corner).lib)

.PHONY: top-abstract-boundary views-141-boundary
top-abstract-boundary: $(BOUNDARY_VIEWS)

$(BOUNDARY_VIEW_DIR)/tmc_top_%.lib: $(FLOW_BUILD_ROOT)/tmc_top/$(BOUNDARY_LAST).odb flow/lib/abstract.tcl \
  $(TOP_ECO_SDC) $(LANE_ECO_VIEWS)
	@echo "flow: tmc_top $(BOUNDARY_LAST) abstract, $* corner"
	@mkdir -p $(@D)
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=tmc_top FLOW_STAGE=abstract FLOW_CORNER=$* \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/tmc_top) FLOW_SDC=$(abspath $(TOP_ECO_SDC)) \
	  LANE_DIR=$(abspath $(LANE_ECO_VIEW_DIR)) FLOW_VIEW_STAGE=$(BOUNDARY_LAST) FLOW_VIEW_DIR=$(abspath $(@D)) \
	  $(PNR) $(abspath flow/lib/abstract.tcl) > $(@D)/abstract_$*.log 2>&1

$(BOUNDARY_VIEW_DIR)/tmc_top.lef: $(BOUNDARY_VIEW_DIR)/tmc_top_slow.lib

# Hand-off views of the revision: the lane as its 1.41 GHz round, the top as its last round
$(eval $(call view_sdc,1.41-boundary,tmc_lane,$(LANE_ECO_LAST),func,$(LANE_ECO_SDC),$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.41-boundary,tmc_lane,$(LANE_ECO_LAST),shift,constraints/tmc_lane_shift.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.41-boundary,tmc_top,$(BOUNDARY_LAST),func,$(TOP_ECO_SDC),$(LANE_ECO_VIEW_DIR)))
$(eval $(call view_sdc,1.41-boundary,tmc_top,$(BOUNDARY_LAST),shift,constraints/tmc_top_shift.sdc,$(LANE_ECO_VIEW_DIR)))

views-141-boundary: boundary-synth lane-eco-141 lane-abstract-141 top-eco-boundary top-abstract-boundary \
  $(call view_sdc_files,1.41-boundary)
	@rm -rf $(HANDOFF_ROOT)/1.41-boundary
	@$(call handoff,1.41-boundary,tmc_lane,$(LANE_ECO_LAST),$(LANE_ECO_VIEW_DIR))
	@$(call handoff,1.41-boundary,tmc_top,$(BOUNDARY_LAST),$(BOUNDARY_VIEW_DIR))

# The top's view against the revision's sign-off run; the lane's views are those of the 1.41 GHz
# revision, which views-check-1.41-tmc_lane covers
$(eval $(call views_check_target,1.41-boundary,tmc_top,tmc_top_141_boundary,$(TOP_MACROS),--block tmc_lane=$(HANDOFF_ROOT)/1.41-boundary/tmc_lane))
