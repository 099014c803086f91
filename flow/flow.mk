# Implementation flow

FLOW_ROOT ?= $(CURDIR)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD_ROOT ?= build
# The flow scripts' platform files, from the OpenROAD flow scripts' installation on this machine
# unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR = $(FLOW_PLATFORM)/lib/NLDM

# Slow corner Liberty for synthesis, every Vt flavour
FLOW_SYNTH_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Lane inputs
LANE_RTL ?= rtl/tmc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC ?= constraints/tmc_lane_func.sdc
LANE_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
LANE_MACRO_LIBS = $(foreach macro,$(LANE_MACROS),$(FLOW_LIB_DIR)/$(macro).lib)
LANE_MACRO_LEFS = $(foreach macro,$(LANE_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef)
LANE_MACRO_GDS =
LANE_BLACKBOXES =
# Registers left without a clock gate; the picture header's enable comes from the sample skid
# too late for a gate's enable pin
LANE_UNGATED = u_ingress.u_seq.pic_hdr
LANE_BLOCK_VIEWS =
LANE_STITCH = flow/lib/stitch.tcl
# The top reads the lane's views from the lane's build folder; point LANE_VIEW_DIR elsewhere to
# place the top against views kept aside, without rebuilding the lane
LANE_VIEW_DIR ?= $(FLOW_BUILD_ROOT)/tmc_lane
LANE_VIEWS = $(LANE_VIEW_DIR)/tmc_lane.lef \
  $(foreach corner,slow typ fast,$(LANE_VIEW_DIR)/tmc_lane_$(corner).lib)

# Top inputs; the lanes stand in as their abstract
TOP_RTL ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/tmc_top_func.sdc
TOP_MACROS = fakeram_256x64 fakeram7_256x256
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(FLOW_LIB_DIR)/$(macro).lib) \
  $(LANE_VIEW_DIR)/tmc_lane_slow.lib
TOP_MACRO_LEFS = $(foreach macro,$(TOP_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef) \
  $(LANE_VIEW_DIR)/tmc_lane.lef
TOP_MACRO_GDS = $(LANE_VIEW_DIR)/6_final.gds
TOP_BLACKBOXES = tmc_lane
TOP_UNGATED =
TOP_BLOCK_VIEWS = $(LANE_VIEWS)
# The top stitches its own chains by clock domain, numbered after the lanes' chains
TOP_STITCH = flow/tmc_top/stitch.tcl

# Cell layouts for the GDS merge
FLOW_CELL_GDS = $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_CELL_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The ECO rounds' hook is an input of the rounds alone, so that the base stages keep their stamps
FLOW_COMMON = flow/lib/load.tcl flow/lib/report.tcl tools/tools.mk \
  $(filter-out tools/hooks/eco.tcl,$(wildcard tools/hooks/*.tcl))

.PHONY: FORCE

# Rewrite a stage's stamp only when the content of its inputs changed, so that a fresh
# checkout with new file dates reruns nothing. The GDS merges have stamps too, because a GDS
# written again differs in its time stamps, which the sign-off of a level above compares.
# The tool commands are written without the checkout's path, so that another checkout of the
# same commit that shares the build folder reruns nothing either.
define flow_stamp
@mkdir -p $(@D)
@{ echo "$(subst $(CURDIR)/,,$(PNR) $(SYNTH))"; md5sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@ $@.new; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Run a place-and-route stage: 1 design, 2 stage, 3 script, 4 constraints, 5 lane views if not
# LANE_VIEW_DIR
define flow_run
@mkdir -p $(FLOW_BUILD_ROOT)/$(1)/logs
@echo "flow: $(1) $(2)"
@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) LANE_DIR=$(abspath $(or $(5),$(LANE_VIEW_DIR))) \
  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/$(1)) FLOW_SDC=$(abspath $(4)) FLOW_HOOKS=$(FLOW_HOOKS) \
  bash -c 'set -o pipefail; $(PNR) $(abspath $(3)) 2>&1 | tee $(FLOW_BUILD_ROOT)/$(1)/logs/$(2).log'
endef

# A stage: 1 design, 2 output, 3 input, 4 script, 5 other inputs, 6 constraints, 7 lane views
define flow_stage
$(FLOW_BUILD_ROOT)/$(1)/$(2): $(FLOW_BUILD_ROOT)/$(1)/stamps/$(basename $(2)).md5
	$$(call flow_run,$(1),$(basename $(2)),$(4),$(6),$(7))

$(FLOW_BUILD_ROOT)/$(1)/stamps/$(basename $(2)).md5: $(FLOW_BUILD_ROOT)/$(1)/$(3) $(4) \
  flow/$(1)/setup.tcl $(5) $(6) $(wildcard constraints/$(1)_scan.sdc) $(FLOW_COMMON) FORCE
	$$(flow_stamp)
endef

# The stages of one level: 1 design, 2 prefix of its input variables
define flow_level
$(FLOW_BUILD_ROOT)/$(1)/1_synth.v: $(FLOW_BUILD_ROOT)/$(1)/stamps/1_synth.md5
	@mkdir -p $(FLOW_BUILD_ROOT)/$(1)/logs
	@echo "flow: $(1) 1_synth"
	@SYNTH_TOP=$(1) SYNTH_RTL="$($(2)_RTL)" SYNTH_SDC=$($(2)_SDC) SYNTH_LIBS="$(FLOW_SYNTH_LIBS) $($(2)_MACRO_LIBS)" \
	  SYNTH_BLACKBOXES="$($(2)_BLACKBOXES)" SYNTH_UNGATED="$($(2)_UNGATED)" SYNTH_OUT_DIR=$(FLOW_BUILD_ROOT)/$(1)/synth SYNTH_NETLIST=$$@ \
	  SYNTH_THREADS=$(SYNTH_THREADS) bash -c 'set -o pipefail; $(SYNTH) 2>&1 | tee $(FLOW_BUILD_ROOT)/$(1)/logs/1_synth.log'

$(FLOW_BUILD_ROOT)/$(1)/stamps/1_synth.md5: $($(2)_RTL) $($(2)_SDC) $($(2)_MACRO_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$$(flow_stamp)

$(call flow_stage,$(1),2_1_floorplan.odb,1_synth.v,flow/lib/floorplan.tcl,flow/$(1)/floorplan.tcl $($(2)_BLOCK_VIEWS),$($(2)_SDC))
$(call flow_stage,$(1),2_2_pins.odb,2_1_floorplan.odb,flow/lib/pins.tcl,flow/$(1)/floorplan.tcl,$($(2)_SDC))
$(call flow_stage,$(1),2_3_taps.odb,2_2_pins.odb,flow/lib/taps.tcl,flow/lib/scan.tcl,$($(2)_SDC))
$(call flow_stage,$(1),2_floorplan.odb,2_3_taps.odb,flow/lib/grid.tcl,flow/$(1)/floorplan.tcl,$($(2)_SDC))
$(call flow_stage,$(1),3_1_gplace.odb,2_floorplan.odb,flow/lib/gplace.tcl,,$($(2)_SDC))
$(call flow_stage,$(1),3_2_scan.odb,3_1_gplace.odb,$($(2)_STITCH),flow/lib/scan.tcl,$($(2)_SDC))
$(call flow_stage,$(1),3_place.odb,3_2_scan.odb,flow/lib/place.tcl,,$($(2)_SDC))
$(call flow_stage,$(1),4_cts.odb,3_place.odb,flow/lib/cts.tcl,flow/$(1)/clock.tcl flow/lib/port_registers.tcl,$($(2)_SDC))
$(call flow_stage,$(1),5_1_grt.odb,4_cts.odb,flow/lib/grt.tcl,,$($(2)_SDC))
$(call flow_stage,$(1),5_route.odb,5_1_grt.odb,flow/lib/route.tcl,,$($(2)_SDC))
$(call flow_stage,$(1),6_fill.odb,5_route.odb,flow/lib/fill.tcl,,$($(2)_SDC))
$(call flow_stage,$(1),6_final.odb,6_fill.odb,flow/lib/final.tcl,flow/lib/views.tcl,$($(2)_SDC))

$(FLOW_BUILD_ROOT)/$(1)/3_place.def: $(FLOW_BUILD_ROOT)/$(1)/3_place.odb
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=3_place FLOW_DEF=$$@ \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/$(1)) FLOW_SDC=$(abspath $($(2)_SDC)) \
	  $(PNR) $(abspath flow/lib/def.tcl) > $(FLOW_BUILD_ROOT)/$(1)/logs/3_place_def.log 2>&1

$(FLOW_BUILD_ROOT)/$(1)/6_final.gds: $(FLOW_BUILD_ROOT)/$(1)/stamps/6_final_gds.md5
	@echo "flow: $(1) 6_final.gds"
	@klayout -zz -rd def_file=$(FLOW_BUILD_ROOT)/$(1)/6_final.def -rd gds_file=$$@ \
	  -rd lyt_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_CELL_LEFS) $($(2)_MACRO_LEFS)" \
	  -rd cell_gds="$(FLOW_CELL_GDS) $($(2)_MACRO_GDS)" -r flow/lib/gds.py

$(FLOW_BUILD_ROOT)/$(1)/stamps/6_final_gds.md5: $(FLOW_BUILD_ROOT)/$(1)/6_final.odb flow/lib/gds.py $($(2)_MACRO_GDS) FORCE
	$$(flow_stamp)

$(FLOW_BUILD_ROOT)/$(1)/$(1)_%.lib: $(FLOW_BUILD_ROOT)/$(1)/6_final.odb flow/lib/abstract.tcl
	@echo "flow: $(1) abstract, $$* corner"
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=abstract FLOW_CORNER=$$* \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/$(1)) FLOW_SDC=$(abspath $($(2)_SDC)) \
	  $(PNR) $(abspath flow/lib/abstract.tcl) > $(FLOW_BUILD_ROOT)/$(1)/logs/abstract_$$*.log 2>&1

$(FLOW_BUILD_ROOT)/$(1)/$(1).lef: $(FLOW_BUILD_ROOT)/$(1)/$(1)_slow.lib
endef

$(eval $(call flow_level,tmc_lane,LANE))
$(eval $(call flow_level,tmc_top,TOP))

# Targets by level and stage
FLOW_TARGETS = synth:1_synth.v floorplan:2_floorplan.odb place:3_place.odb cts:4_cts.odb \
  grt:5_1_grt.odb route:5_route.odb final:6_final.gds
$(foreach target,$(FLOW_TARGETS),\
  $(eval .PHONY: lane-$(word 1,$(subst :, ,$(target))) top-$(word 1,$(subst :, ,$(target))))\
  $(eval lane-$(word 1,$(subst :, ,$(target))): $(FLOW_BUILD_ROOT)/tmc_lane/$(word 2,$(subst :, ,$(target))))\
  $(eval top-$(word 1,$(subst :, ,$(target))): $(FLOW_BUILD_ROOT)/tmc_top/$(word 2,$(subst :, ,$(target)))))

# Clock raise by ECO on the routed base. Each round is a stage on the one before, with the base
# constraints at the raised period.
ECO_PERIOD = 709.22
ECO_PERIOD_NS = 0.70922
LANE_ECO_SDC = constraints/tmc_lane_func_141.sdc
LANE_ECO_ROUNDS = eco_141_1
LANE_ECO_LAST = $(lastword $(LANE_ECO_ROUNDS))
ECO_INPUTS = flow/lib/eco.tcl flow/lib/views.tcl tools/hooks/eco.tcl

# The committed copy of a level's constraints is written again whenever its base or generator
# changes
constraints/%_func_141.sdc: constraints/%_func.sdc scripts/period_sdc.tcl
	tclsh scripts/period_sdc.tcl $< $@ $(ECO_PERIOD)

# So is the level's design description for the 1.41 GHz sign-off, whose bench, gate-level runs
# and power workload run core_clk at the raised period, and whose flow SDC is the revision's own
ECO_DESIGNS = designs/tmc_lane_141.json designs/tmc_top_141.json
designs/%_141.json: designs/%.json constraints/%_func_141.sdc scripts/period_json.py
	python3 scripts/period_json.py $< $@ $(ECO_PERIOD_NS) \
	  --sdc constraints/$*_func.sdc=constraints/$*_func_141.sdc

# A round: 1 design, 2 round, 3 stage it starts from, 4 settings, 5 constraints, 6 macro LEFs,
# 7 macro layouts, 8 lane views
define eco_round
$(call flow_stage,$(1),$(2).odb,$(strip $(3)).odb,flow/$(1)/$(2).tcl,$(ECO_INPUTS) $(4),$(5),$(8))

$(FLOW_BUILD_ROOT)/$(1)/$(2).gds: $(FLOW_BUILD_ROOT)/$(1)/stamps/$(2)_gds.md5
	@echo "flow: $(1) $(2).gds"
	@klayout -zz -rd def_file=$(FLOW_BUILD_ROOT)/$(1)/$(2).def -rd gds_file=$$@ \
	  -rd lyt_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_CELL_LEFS) $(6)" \
	  -rd cell_gds="$(FLOW_CELL_GDS) $(7)" -r flow/lib/gds.py

$(FLOW_BUILD_ROOT)/$(1)/stamps/$(2)_gds.md5: $(FLOW_BUILD_ROOT)/$(1)/$(2).odb flow/lib/gds.py $(7) FORCE
	$$(flow_stamp)
endef

# Each round starts from the one before it, the first from the signed-off base
LANE_ECO_STARTS = 6_final $(LANE_ECO_ROUNDS)
lane_eco_round = $(eval $(call eco_round,tmc_lane,$(word $(1),$(LANE_ECO_ROUNDS)),\
  $(word $(1),$(LANE_ECO_STARTS)),flow/tmc_lane/eco_141.tcl,$(LANE_ECO_SDC),\
  $(LANE_MACRO_LEFS),$(LANE_MACRO_GDS)))
$(foreach number,$(shell seq $(words $(LANE_ECO_ROUNDS))),$(call lane_eco_round,$(number)))

# Views of the last round for the top's clock raise, under the base's names so that the top can
# take them with LANE_VIEW_DIR=$(LANE_ECO_VIEW_DIR). The top reads the lane's layout as 6_final.gds.
LANE_ECO_VIEW_DIR = $(FLOW_BUILD_ROOT)/tmc_lane/views_141
LANE_ECO_VIEWS = $(LANE_ECO_VIEW_DIR)/tmc_lane.lef $(LANE_ECO_VIEW_DIR)/6_final.gds \
  $(foreach corner,slow typ fast,$(LANE_ECO_VIEW_DIR)/tmc_lane_$(corner).lib)

$(LANE_ECO_VIEW_DIR)/tmc_lane_%.lib: $(FLOW_BUILD_ROOT)/tmc_lane/$(LANE_ECO_LAST).odb flow/lib/abstract.tcl $(LANE_ECO_SDC)
	@echo "flow: tmc_lane $(LANE_ECO_LAST) abstract, $* corner"
	@mkdir -p $(@D)
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=tmc_lane FLOW_STAGE=abstract FLOW_CORNER=$* \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/tmc_lane) FLOW_SDC=$(abspath $(LANE_ECO_SDC)) \
	  FLOW_VIEW_STAGE=$(LANE_ECO_LAST) FLOW_VIEW_DIR=$(abspath $(@D)) \
	  $(PNR) $(abspath flow/lib/abstract.tcl) > $(@D)/abstract_$*.log 2>&1

$(LANE_ECO_VIEW_DIR)/tmc_lane.lef: $(LANE_ECO_VIEW_DIR)/tmc_lane_slow.lib

$(LANE_ECO_VIEW_DIR)/6_final.gds: $(FLOW_BUILD_ROOT)/tmc_lane/$(LANE_ECO_LAST).gds
	@mkdir -p $(@D)
	cp $< $@

# The top's rounds place the lanes as the views of their last round, which are inputs of every
# top round
TOP_ECO_SDC = constraints/tmc_top_func_141.sdc
TOP_ECO_ROUNDS = eco_141_1 eco_141_2
TOP_ECO_LAST = $(lastword $(TOP_ECO_ROUNDS))
TOP_ECO_STARTS = 6_final $(TOP_ECO_ROUNDS)
TOP_ECO_MACRO_LEFS = $(foreach macro,$(TOP_MACROS),$(FLOW_PLATFORM)/lef/$(macro).lef) \
  $(LANE_ECO_VIEW_DIR)/tmc_lane.lef
top_eco_round = $(eval $(call eco_round,tmc_top,$(word $(1),$(TOP_ECO_ROUNDS)),\
  $(word $(1),$(TOP_ECO_STARTS)),flow/tmc_top/eco_141.tcl flow/lib/port_budgets.tcl $(LANE_ECO_VIEWS),$(TOP_ECO_SDC),\
  $(TOP_ECO_MACRO_LEFS),$(LANE_ECO_VIEW_DIR)/6_final.gds,$(LANE_ECO_VIEW_DIR)))
$(foreach number,$(shell seq $(words $(TOP_ECO_ROUNDS))),$(call top_eco_round,$(number)))

# The top's abstract of its last round, with the lanes as their 1.41 GHz views, one corner a
# session as the base's
TOP_ECO_VIEW_DIR = $(FLOW_BUILD_ROOT)/tmc_top/views_141
TOP_ECO_VIEWS = $(TOP_ECO_VIEW_DIR)/tmc_top.lef \
  $(foreach corner,slow typ fast,$(TOP_ECO_VIEW_DIR)/tmc_top_$(corner).lib)

.PHONY: lane-eco-141 lane-abstract-141 top-eco-141 top-abstract-141
lane-eco-141: $(foreach round,$(LANE_ECO_ROUNDS),$(FLOW_BUILD_ROOT)/tmc_lane/$(round).gds)
lane-abstract-141: $(LANE_ECO_VIEWS)
top-eco-141: $(foreach round,$(TOP_ECO_ROUNDS),$(FLOW_BUILD_ROOT)/tmc_top/$(round).gds)
top-abstract-141: $(TOP_ECO_VIEWS)

$(TOP_ECO_VIEW_DIR)/tmc_top_%.lib: $(FLOW_BUILD_ROOT)/tmc_top/$(TOP_ECO_LAST).odb flow/lib/abstract.tcl \
  $(TOP_ECO_SDC) $(LANE_ECO_VIEWS)
	@echo "flow: tmc_top $(TOP_ECO_LAST) abstract, $* corner"
	@mkdir -p $(@D)
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=tmc_top FLOW_STAGE=abstract FLOW_CORNER=$* \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/tmc_top) FLOW_SDC=$(abspath $(TOP_ECO_SDC)) \
	  LANE_DIR=$(abspath $(LANE_ECO_VIEW_DIR)) FLOW_VIEW_STAGE=$(TOP_ECO_LAST) FLOW_VIEW_DIR=$(abspath $(@D)) \
	  $(PNR) $(abspath flow/lib/abstract.tcl) > $(@D)/abstract_$*.log 2>&1

$(TOP_ECO_VIEW_DIR)/tmc_top.lef: $(TOP_ECO_VIEW_DIR)/tmc_top_slow.lib

# Constraints of the hand-off views, resolved on each revision's routed layout in
# VIEW_SDC_DIR/REVISION/LEVEL_MODE.sdc, so that a timer without the sign-off command's budget
# procedures reads them
VIEW_SDC_DIR ?= $(FLOW_BUILD_ROOT)/view_sdc

# A view's constraints: 1 revision, 2 level, 3 stage, 4 mode, 5 constraints, 6 lane views
define view_sdc
$(VIEW_SDC_DIR)/$(1)/$(2)_$(4).sdc: $(FLOW_BUILD_ROOT)/$(2)/$(3).odb $(5) flow/lib/view_sdc.tcl flow/lib/load.tcl
	@echo "flow: $(2) $(3), constraints of the $(4) mode"
	@mkdir -p $$(@D)
	@FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(2) FLOW_STAGE=view_sdc \
	  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/$(2)) LANE_DIR=$(abspath $(6)) FLOW_VIEW_STAGE=$(3) \
	  FLOW_MODE_SDC=$(abspath $(5)) FLOW_VIEW_SDC=$(abspath $$@) \
	  $(PNR) $(abspath flow/lib/view_sdc.tcl) > $$(@D)/$(2)_$(4).log 2>&1
endef

$(eval $(call view_sdc,1.36,tmc_lane,6_final,func,constraints/tmc_lane_func.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.36,tmc_lane,6_final,shift,constraints/tmc_lane_shift.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.36,tmc_top,6_final,func,constraints/tmc_top_func.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.36,tmc_top,6_final,shift,constraints/tmc_top_shift.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.41,tmc_lane,$(LANE_ECO_LAST),func,$(LANE_ECO_SDC),$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.41,tmc_lane,$(LANE_ECO_LAST),shift,constraints/tmc_lane_shift.sdc,$(LANE_VIEW_DIR)))
$(eval $(call view_sdc,1.41,tmc_top,$(TOP_ECO_LAST),func,$(TOP_ECO_SDC),$(LANE_ECO_VIEW_DIR)))
$(eval $(call view_sdc,1.41,tmc_top,$(TOP_ECO_LAST),shift,constraints/tmc_top_shift.sdc,$(LANE_ECO_VIEW_DIR)))

view_sdc_files = $(foreach level,tmc_lane tmc_top,$(foreach mode,func shift,$(VIEW_SDC_DIR)/$(1)/$(level)_$(mode).sdc))

# Hand-off views of each revision in build/views/REVISION/LEVEL, linked from the build under
# names that do not depend on the stage: 1 revision, 2 level, 3 stage, 4 abstract folder
HANDOFF_ROOT = $(FLOW_BUILD_ROOT)/views
handoff = bash scripts/handoff.sh $(HANDOFF_ROOT)/$(1)/$(2) $(2) $(FLOW_BUILD_ROOT)/$(2)/$(3) $(4) \
  $(VIEW_SDC_DIR)/$(1)/$(2)_func.sdc $(VIEW_SDC_DIR)/$(1)/$(2)_shift.sdc

.PHONY: views-136 views-141
views-136: lane-final lane-abstract top-final top-abstract $(call view_sdc_files,1.36)
	@rm -rf $(HANDOFF_ROOT)/1.36
	@$(call handoff,1.36,tmc_lane,6_final,$(FLOW_BUILD_ROOT)/tmc_lane)
	@$(call handoff,1.36,tmc_top,6_final,$(FLOW_BUILD_ROOT)/tmc_top)

views-141: lane-eco-141 lane-abstract-141 top-eco-141 top-abstract-141 $(ECO_DESIGNS) $(call view_sdc_files,1.41)
	@rm -rf $(HANDOFF_ROOT)/1.41
	@$(call handoff,1.41,tmc_lane,$(LANE_ECO_LAST),$(LANE_ECO_VIEW_DIR))
	@$(call handoff,1.41,tmc_top,$(TOP_ECO_LAST),$(TOP_ECO_VIEW_DIR))

.PHONY: lane-abstract top-abstract lane-picture top-picture lane-check lane-check-bad
lane-abstract: $(LANE_VIEWS)
top-abstract: $(FLOW_BUILD_ROOT)/tmc_top/tmc_top.lef \
  $(foreach corner,slow typ fast,$(FLOW_BUILD_ROOT)/tmc_top/tmc_top_$(corner).lib)

# Picture of the routed lane of the base revision, reduced to 16 colours to keep it small,
# because its dense wiring compresses poorly. It reads what the flow has built and never starts
# the flow.
LANE_PICTURE_DIR ?= $(FLOW_BUILD_ROOT)/tmc_lane/picture
lane-picture:
	@test -f $(FLOW_BUILD_ROOT)/tmc_lane/6_final.def || { echo "flow: no routed lane"; exit 1; }
	@mkdir -p doc/images $(LANE_PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD_ROOT)/tmc_lane/6_final.def \
	  FLOW_IMAGE=$(abspath $(LANE_PICTURE_DIR)/tmc_lane.png) \
	  FLOW_LEFS="$(FLOW_CELL_LEFS) $(LANE_MACRO_LEFS)" \
	  openroad -threads $(PNR_THREADS) -no_init -exit flow/lib/picture.tcl
	convert $(LANE_PICTURE_DIR)/tmc_lane.png -colors 16 +dither doc/images/tmc_lane.png

# Picture of the routed top, with the lanes as their abstract, reduced to 64 colours to keep it small
# It reads what the flow has built and never starts the flow.
top-picture:
	@test -f $(FLOW_BUILD_ROOT)/tmc_top/6_final.def || { echo "flow: no routed top"; exit 1; }
	@mkdir -p doc/images $(FLOW_BUILD_ROOT)/tmc_top/picture
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_BUILD_ROOT)/tmc_top/6_final.def \
	  FLOW_IMAGE=$(abspath $(FLOW_BUILD_ROOT)/tmc_top/picture/tmc_top.png) \
	  FLOW_LEFS="$(FLOW_CELL_LEFS) $(TOP_MACRO_LEFS)" \
	  openroad -no_init -exit flow/lib/picture.tcl
	convert $(FLOW_BUILD_ROOT)/tmc_top/picture/tmc_top.png -resize 1200x -colors 64 doc/images/tmc_top.png

# Hold the placed lane and the flow settings to the floorplan and scan targets
FLOW_CHECK = FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=tmc_lane FLOW_STAGE=check \
  FLOW_BUILD_DIR=$(abspath $(FLOW_BUILD_ROOT)/tmc_lane) FLOW_SDC=$(abspath $(LANE_SDC)) \
  $(PNR) $(abspath scripts/check_floorplan.tcl)
lane-check: $(FLOW_BUILD_ROOT)/tmc_lane/3_place.def
	FLOW_CHECK_DEF=$< $(FLOW_CHECK)

# The same check on a bad floorplan, which must fail
lane-check-bad:
	@if FLOW_CHECK_DEF=tests/cases/lane_bad_floorplan.def $(FLOW_CHECK); then \
	  echo "flow: the check passed a bad floorplan"; exit 1; \
	else echo "flow: the check failed the bad floorplan, as it must"; fi
