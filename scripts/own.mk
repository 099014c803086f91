# Own physical checks and flat timing

# The checks read what the flow has built and never start it. A missing layout or report then
# fails the check, instead of starting hours of flow.
OWN_LANE_DIR ?= $(FLOW_BUILD_ROOT)/tmc_lane
OWN_TOP_DIR ?= $(FLOW_BUILD_ROOT)/tmc_top
OWN_LANE_REPORTS ?= $(OWN_LANE_DIR)/own
OWN_TOP_REPORTS ?= $(OWN_TOP_DIR)/own
OWN_SIGNOFF_DIR ?= $(FLOW_BUILD_ROOT)/signoff
OWN_SCRATCH = $(FLOW_BUILD_ROOT)/own
OWN_CASES = tests/cases

# Targets of the specification
LANE_UTIL_TARGET = 62.0
# The lane outline is frozen, so the starting utilisation may fall below the target as the cells
# change; the floorplan itself stops above it
LANE_UTIL_TOLERANCE = 1.5
SLVT_LIMIT = 28.0
LANE_SKEW_LIMIT = 60
TOP_SKEW_LIMIT = 120
IR_TOTAL_LIMIT = 3.0

# Run a script in the router: 1 level, 2 script, 3 log name, 4 settings
own_tcl = FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=own \
  FLOW_BUILD_DIR=$(abspath $(OWN_SCRATCH)) LANE_DIR=$(abspath $(LANE_VIEW_DIR)) $(4) \
  bash -c 'set -o pipefail; mkdir -p $(OWN_SCRATCH)/logs; \
  $(PNR) $(abspath $(2)) 2>&1 | tee $(OWN_SCRATCH)/logs/$(3).log | \
  grep --line-buffered -E "^(util|slvt|flat|columns): |ERROR|^Error"'

# Run a check on a bad input, which it must fail: 1 check, 2 command
own_bad = if $(2); then echo "own: $(1) passed a bad input"; exit 1; \
  else echo "own: $(1) failed the bad input, as it must"; fi

# Make every target of a list, and fail at the end if one failed
own_all = failed=""; \
  for target in $(1); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
  if [ -n "$$failed" ]; then echo "own: failed:$$failed"; exit 1; else echo "own: passed: $(1)"; fi

OWN_CHECKS = lane-util slvt-lane slvt-top lane-skew ir-split flat-timing top-columns
OWN_BAD = lane-util-bad slvt-bad lane-skew-bad ir-split-bad flat-timing-bad top-columns-bad \
  eco-move-bad eco-touched-bad eco-clock-bad route-drc-bad

.PHONY: own-checks own-bad $(OWN_CHECKS) $(OWN_BAD) ir-split-141 top-skew top-columns-case \
  slvt-lane slvt-top slvt-lane-eco slvt-top-eco flat-timing-func flat-timing-shift

own-checks:
	@$(call own_all,$(OWN_CHECKS))

own-bad:
	@$(call own_all,$(OWN_BAD))

# Lane starting utilisation, on the floorplan with scan flops
lane_util = $(call own_tcl,tmc_lane,scripts/lane_util.tcl,$(1),\
  OWN_UTIL_TARGET=$(LANE_UTIL_TARGET) OWN_UTIL_TOLERANCE=$(LANE_UTIL_TOLERANCE) $(2))

lane-util:
	@$(call lane_util,lane_util,OWN_LAYOUT=$(abspath $(OWN_LANE_DIR)/2_floorplan.odb) \
	  OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/lane_util.rpt))

lane-util-bad:
	@$(call own_bad,lane-util,$(call lane_util,lane_util_bad,OWN_LAYOUT=$(abspath $(OWN_CASES)/lane_util_low.def) \
	  OWN_REPORT=$(abspath $(OWN_SCRATCH)/cases/lane_util.rpt)))

# SLVT share at each level, in the base and the ECO revision. The ECO revision's targets read
# its round databases and join slvt once make builds the rounds.
slvt_share = $(call own_tcl,$(1),scripts/slvt_share.tcl,$(2),OWN_SLVT_LIMIT=$(SLVT_LIMIT) $(3))

slvt:
	@$(call own_all,slvt-lane slvt-top)

slvt-lane:
	@$(call slvt_share,tmc_lane,slvt_lane,OWN_LAYOUT=$(abspath $(OWN_LANE_DIR)/6_final.odb) \
	  OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/slvt_base.rpt))

slvt-top:
	@$(call slvt_share,tmc_top,slvt_top,OWN_LAYOUT=$(abspath $(OWN_TOP_DIR)/6_final.odb) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/slvt_base.rpt))

slvt-lane-eco:
	@$(call slvt_share,tmc_lane,slvt_lane_eco,OWN_LAYOUT=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).odb) \
	  OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/slvt_eco.rpt))

slvt-top-eco:
	@$(call slvt_share,tmc_top,slvt_top_eco,OWN_LAYOUT=$(abspath $(OWN_TOP_DIR)/$(TOP_ECO_LAST).odb) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/slvt_eco.rpt))

slvt-bad:
	@$(call own_bad,slvt,$(call slvt_share,tmc_lane,slvt_bad,OWN_LAYOUT=$(abspath $(OWN_CASES)/slvt_heavy.def) \
	  OWN_REPORT=$(abspath $(OWN_SCRATCH)/cases/slvt.rpt)))

# Clock skew and timing on final netlists with their parasitics, at the slow and fast corners
final_timing = $(call own_tcl,$(1),scripts/flat_timing.tcl,$(2),$(3))

# Skew inside the lane alone. The clock tree is the same in both modes.
lane-skew:
	@$(call final_timing,tmc_lane,lane_skew,OWN_TOP=tmc_lane OWN_MODE=func OWN_JUDGE=skew \
	  OWN_SKEW_LIMIT=$(LANE_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS)" \
	  OWN_NETLISTS=$(abspath $(OWN_LANE_DIR)/6_final.v) OWN_TOP_SPEF=$(abspath $(OWN_LANE_DIR)/6_final.spef) \
	  OWN_SDC=$(abspath constraints/tmc_lane_func.sdc) OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/lane_skew.rpt))

# The same on the last round of the clock raise, at its own period
lane-skew-eco:
	@$(call final_timing,tmc_lane,lane_skew_eco,OWN_TOP=tmc_lane OWN_MODE=func OWN_JUDGE=skew \
	  OWN_SKEW_LIMIT=$(LANE_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS)" \
	  OWN_NETLISTS=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).v) \
	  OWN_TOP_SPEF=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).spef) \
	  OWN_SDC=$(abspath $(LANE_ECO_SDC)) OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/lane_skew_eco.rpt))

lane-skew-bad:
	@$(call own_bad,lane-skew,$(call final_timing,tmc_lane,lane_skew_bad,OWN_TOP=skewed_block OWN_MODE=case \
	  OWN_JUDGE=skew OWN_SKEW_LIMIT=$(LANE_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS)" \
	  OWN_NETLISTS=$(abspath $(OWN_CASES)/skewed_clock.v) OWN_TOP_SPEF=none \
	  OWN_SDC=$(abspath $(OWN_CASES)/skewed_clock.sdc) OWN_REPORT=$(abspath $(OWN_SCRATCH)/cases/lane_skew.rpt)))

# The top with its four lanes, each lane's parasitics read under its instance path
flat_top = $(call final_timing,tmc_top,$(1),OWN_TOP=tmc_top OWN_BLOCK=tmc_lane OWN_BLOCK_COUNT=4 \
  OWN_SKEW_LIMIT=$(TOP_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS) $(TOP_MACROS)" \
  OWN_NETLISTS="$(abspath $(OWN_LANE_DIR)/6_final.v) $(abspath $(OWN_TOP_DIR)/6_final.v)" \
  OWN_TOP_SPEF=$(abspath $(OWN_TOP_DIR)/6_final.spef) OWN_BLOCK_SPEF=$(abspath $(OWN_LANE_DIR)/6_final.spef) $(2))

top-skew:
	@$(call flat_top,top_skew,OWN_MODE=func OWN_JUDGE=skew OWN_SDC=$(abspath constraints/tmc_top_func.sdc) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/top_skew.rpt))

flat-timing:
	@$(call own_all,flat-timing-func flat-timing-shift)

flat-timing-func flat-timing-shift: flat-timing-%:
	@$(call flat_top,flat_timing_$*,OWN_MODE=$* OWN_JUDGE="slack skew" OWN_SDC=$(abspath constraints/tmc_top_$*.sdc) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/flat_timing_$*.rpt))

flat-timing-bad:
	@$(call own_bad,flat-timing,$(call final_timing,tmc_top,flat_timing_bad,OWN_TOP=skewed_top \
	  OWN_BLOCK=skewed_block OWN_BLOCK_COUNT=1 OWN_MODE=case OWN_JUDGE="slack skew" \
	  OWN_SKEW_LIMIT=$(TOP_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS) $(TOP_MACROS)" \
	  OWN_NETLISTS=$(abspath $(OWN_CASES)/skewed_clock.v) OWN_TOP_SPEF=none OWN_BLOCK_SPEF=none \
	  OWN_SDC=$(abspath $(OWN_CASES)/skewed_clock.sdc) OWN_REPORT=$(abspath $(OWN_SCRATCH)/cases/flat_timing.rpt)))

# Route usage of the top's south strip west of lane 1, on the stored global route
COLUMN_LIMIT = 70
route_columns = $(call own_tcl,tmc_top,scripts/route_columns.tcl,$(1),OWN_COLUMN_LIMIT=$(COLUMN_LIMIT) \
  OWN_COLUMN_LAYERS="M4 M6" OWN_COLUMN_EAST=u_lane1 $(2))

top-columns:
	@$(call route_columns,top_columns,OWN_LAYOUT=$(abspath $(OWN_TOP_DIR)/5_1_grt.odb) \
	  OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/route_columns.rpt))

# Two hundred wires along a strip of ten rows must fail on the limit, not on a fault of the run.
# The case holds no route, so the check routes it with the stage's layer settings.
COLUMNS_CASE_REPORT = $(OWN_SCRATCH)/cases/route_columns.rpt

top-columns-case:
	@$(call route_columns,top_columns_bad,OWN_LAYOUT=$(abspath $(OWN_CASES)/crowded_strip.def) \
	  OWN_REPORT=$(abspath $(COLUMNS_CASE_REPORT)))

top-columns-bad:
	@rm -f $(COLUMNS_CASE_REPORT)
	@if $(MAKE) --no-print-directory top-columns-case; then \
	  echo "own: top-columns passed a crowded strip"; exit 1; fi; \
	if ! grep -q "^result *FAIL, M4 at .* of its adjusted tracks" $(COLUMNS_CASE_REPORT); then \
	  echo "own: top-columns failed the crowded strip for another reason"; exit 1; fi; \
	echo "own: top-columns failed the crowded strip, as it must"

# Floorplan and scan targets of the top, on its placed layout and the flow's settings
TOP_CHECK_DEF ?= $(OWN_TOP_DIR)/3_place.def
TOP_CHECK_CASE_LOG = $(OWN_SCRATCH)/logs/top_check_bad.log

# Run the check: 1 log name, 2 settings
top_check = FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=tmc_top FLOW_STAGE=check \
  FLOW_BUILD_DIR=$(abspath $(OWN_SCRATCH)) LANE_DIR=$(abspath $(LANE_VIEW_DIR)) \
  FLOW_CHECK_LIMITS=$(abspath signoff/tmc_top.limits.toml) $(2) \
  bash -c 'set -o pipefail; mkdir -p $(OWN_SCRATCH)/logs; \
  $(PNR) $(abspath scripts/check_floorplan_top.tcl) 2>&1 | tee $(OWN_SCRATCH)/logs/$(1).log | \
  grep --line-buffered -E "^check: |ERROR|^Error"'

.PHONY: top-check top-check-bad

top-check:
	@$(call top_check,top_check,FLOW_CHECK_DEF=$(abspath $(TOP_CHECK_DEF)))

# A floorplan and settings off every target must fail each check, and none may stop the run
top-check-bad:
	@rm -f $(TOP_CHECK_CASE_LOG)
	@if $(call top_check,top_check_bad,FLOW_CHECK_DEF=$(abspath $(OWN_CASES)/top_bad_floorplan.def) \
	  FLOW_CHECK_SETTINGS=$(abspath $(OWN_CASES)/top_bad_settings.tcl)); then \
	  echo "own: top-check passed a bad floorplan"; exit 1; fi; \
	if ! grep -q "^check: 0 passed, [0-9][0-9]* failed$$" $(TOP_CHECK_CASE_LOG); then \
	  echo "own: top-check did not fail every check on the bad floorplan"; exit 1; fi; \
	echo "own: top-check failed every check on the bad floorplan, as it must"

# Router violations of a level's detailed route. The router writes its report on every run and
# leaves it empty when clean, so a missing report fails as well as a violation: 1 report
route_drc = bash -c 'test -f $(1) || { echo "own: no router report $(1)"; exit 1; }; \
  if [ -s $(1) ]; then echo "own: router violations in $(1), $$(grep -c . $(1)) lines"; exit 1; fi; \
  echo "own: no router violations in $(1)"'

.PHONY: lane-route-drc top-route-drc route-drc-bad

lane-route-drc:
	@$(call route_drc,$(OWN_LANE_DIR)/reports/5_route.drc.rpt)

top-route-drc:
	@$(call route_drc,$(OWN_TOP_DIR)/reports/5_route.drc.rpt)

# A report with one short, and no report at all
route-drc-bad:
	@$(call own_bad,route-drc,$(call route_drc,$(OWN_CASES)/route_drc_short.rpt))
	@$(call own_bad,route-drc without a report,$(call route_drc,$(OWN_SCRATCH)/cases/absent.drc.rpt))

# IR drop of the two levels added per rail, from their sign-off reports
ir-split:
	python3 scripts/ir_split.py --limit $(IR_TOTAL_LIMIT) --report $(OWN_TOP_REPORTS)/ir_split.rpt \
	  --level tmc_lane $(OWN_SIGNOFF_DIR)/tmc_lane/report.json $(OWN_LANE_DIR)/6_final.def \
	  --level tmc_top $(OWN_SIGNOFF_DIR)/tmc_top/report.json $(OWN_TOP_DIR)/6_final.def

# The same sum for the 1.41 GHz revision, from its configurations' sign-off reports on the
# last rounds' layouts
ir-split-141:
	@mkdir -p $(OWN_TOP_REPORTS)
	python3 scripts/ir_split.py --limit $(IR_TOTAL_LIMIT) --report $(OWN_TOP_REPORTS)/ir_split_141.rpt \
	  --level tmc_lane $(OWN_SIGNOFF_DIR)/tmc_lane_141/report.json $(OWN_LANE_DIR)/$(LANE_ECO_LAST).def \
	  --level tmc_top $(OWN_SIGNOFF_DIR)/tmc_top_141/report.json $(OWN_TOP_DIR)/$(TOP_ECO_LAST).def

ir-split-bad:
	@$(call own_bad,ir-split,python3 scripts/ir_split.py --limit $(IR_TOTAL_LIMIT) \
	  --report $(OWN_SCRATCH)/cases/ir_split.rpt \
	  --level tmc_lane $(OWN_CASES)/ir_split_lane.json --level tmc_top $(OWN_CASES)/ir_split_top.json)

# Timing at the raised clock of the ECO revision, ECO_PERIOD in the flow

# Time a routed level at the raised clock: 1 level, 2 log name, 3 settings
timing_141 = FLOW_ROOT=$(abspath $(FLOW_ROOT)) FLOW_LEVEL=$(1) FLOW_STAGE=own \
  FLOW_BUILD_DIR=$(abspath $(OWN_SCRATCH)) LANE_DIR=$(abspath $(LANE_VIEW_DIR)) CORE_PERIOD=$(ECO_PERIOD) $(3) \
  bash -c 'set -o pipefail; mkdir -p $(OWN_SCRATCH)/logs; \
  $(PNR) $(abspath scripts/timing_141.tcl) 2>&1 | tee $(OWN_SCRATCH)/logs/$(2).log | \
  grep --line-buffered -E "^timing: |ERROR|^Error"'

# Take 6_final.odb with the flow's SPEF, else 5_route.odb, which the script extracts: 1 build folder
timing_141_layout = $(abspath $(firstword $(wildcard $(1)/6_final.odb $(1)/5_route.odb) $(1)/6_final.odb))
timing_141_spef = $(if $(wildcard $(1)/6_final.odb),$(abspath $(1)/6_final.spef),extract)

# One level: 1 level, 2 build folder, 3 report folder
level_timing_141 = $(call timing_141,$(1),$(1)_timing_141,OWN_LAYOUT=$(call timing_141_layout,$(2)) \
  OWN_SPEF=$(call timing_141_spef,$(2)) OWN_SDC=$(abspath constraints/$(1)_func.sdc) \
  OWN_REPORT=$(abspath $(3)/timing_141.rpt))

.PHONY: lane-timing-141 top-timing-141 timing-141-bad lane-timing-141-eco

lane-timing-141:
	@$(call level_timing_141,tmc_lane,$(OWN_LANE_DIR),$(OWN_LANE_REPORTS))

top-timing-141:
	@$(call level_timing_141,tmc_top,$(OWN_TOP_DIR),$(OWN_TOP_REPORTS))

# The lane's last ECO round, with its own SPEF and constraints
lane-timing-141-eco:
	@$(call timing_141,tmc_lane,tmc_lane_timing_141_eco,OWN_LAYOUT=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).odb) \
	  OWN_SPEF=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).spef) OWN_SDC=$(abspath $(LANE_ECO_SDC)) \
	  OWN_REPORT=$(abspath $(OWN_LANE_REPORTS)/timing_141_eco.rpt))

# A chain of 48 buffers that misses the raised clock by far must fail on the cell count, and the
# same case without its SPEF must fail too
TIMING_141_CASE = OWN_LAYOUT=$(abspath $(OWN_CASES)/slow_chain.def) OWN_SDC=$(abspath $(OWN_CASES)/slow_chain.sdc)
TIMING_141_CASE_REPORT = $(OWN_SCRATCH)/cases/timing_141.rpt

timing-141-bad:
	@rm -f $(TIMING_141_CASE_REPORT)
	@if $(call timing_141,tmc_lane,timing_141_bad,$(TIMING_141_CASE) \
	  OWN_SPEF=$(abspath $(OWN_CASES)/slow_chain.spef) OWN_REPORT=$(abspath $(TIMING_141_CASE_REPORT))); then \
	  echo "own: timing-141 passed a case over the limit"; exit 1; fi; \
	if ! grep -q "^result FAIL, .* exceed the limit" $(TIMING_141_CASE_REPORT); then \
	  echo "own: timing-141 failed the case over the limit for another reason"; exit 1; fi; \
	echo "own: timing-141 failed the case over the limit, as it must"
	@$(call own_bad,timing-141 without a SPEF,$(call timing_141,tmc_lane,timing_141_bad_spef,$(TIMING_141_CASE) \
	  OWN_SPEF=$(abspath $(OWN_SCRATCH)/cases/absent.spef) OWN_REPORT=$(abspath $(OWN_SCRATCH)/cases/timing_141_spef.rpt)))

# Limits of the clock raise by ECO, on the last round's layout against the signed-off base:
# the farthest cell move, the cells touched over all rounds and the unchanged clock tree
ECO_MAX_MOVE = 5
ECO_MAX_TOUCHED_PCT = 3.0
OWN_ECO_CHECKS = eco-move eco-touched eco-clock slvt-lane-eco lane-skew-eco

# Compare two layouts: 1 check, 2 base DEF, 3 layout DEF, 4 report
eco_compare = python3 scripts/eco_compare.py $(1) --base $(2) --layout $(3) --max-move $(ECO_MAX_MOVE) \
  --max-touched-pct $(ECO_MAX_TOUCHED_PCT) --report $(4)

# Check a bad case, which must fail for its own reason: 1 check, 2 case
define eco_compare_bad
	@mkdir -p $(OWN_SCRATCH)/cases
	@rm -f $(OWN_SCRATCH)/cases/eco_$(1).rpt
	@if $(call eco_compare,$(1),$(OWN_CASES)/eco_base.def,$(OWN_CASES)/$(2).def,$(OWN_SCRATCH)/cases/eco_$(1).rpt); then \
	  echo "own: eco-$(1) passed $(2)"; exit 1; fi
	@grep -q "^result FAIL, [^c]" $(OWN_SCRATCH)/cases/eco_$(1).rpt \
	  || { echo "own: eco-$(1) failed $(2) for another reason"; exit 1; }
	@echo "own: eco-$(1) failed $(2), as it must"
endef

.PHONY: own-checks-eco $(OWN_ECO_CHECKS) eco-move-bad eco-touched-bad eco-clock-bad lane-skew-eco

own-checks-eco:
	@$(call own_all,$(OWN_ECO_CHECKS))

eco-move eco-touched eco-clock: eco-%:
	@mkdir -p $(OWN_LANE_REPORTS)
	@$(call eco_compare,$*,$(OWN_LANE_DIR)/6_final.def,$(OWN_LANE_DIR)/$(LANE_ECO_LAST).def,$(OWN_LANE_REPORTS)/eco_$*.rpt)

# A cell moved 5.4 um, two cells resized of 35 (limit 1), and a resized clock buffer
eco-move-bad:
	$(call eco_compare_bad,move,eco_far_move)

eco-touched-bad:
	$(call eco_compare_bad,touched,eco_many_touched)

eco-clock-bad:
	$(call eco_compare_bad,clock,eco_clock_changed)

# The same limits on the top's last round, with the lanes' cases above for the shared script
OWN_TOP_ECO_CHECKS = top-eco-move top-eco-touched top-eco-clock slvt-top-eco flat-timing-141

.PHONY: own-checks-top-eco top-eco-move top-eco-touched top-eco-clock

own-checks-top-eco:
	@$(call own_all,$(OWN_TOP_ECO_CHECKS))

top-eco-move top-eco-touched top-eco-clock: top-eco-%:
	@mkdir -p $(OWN_TOP_REPORTS)
	@$(call eco_compare,$*,$(OWN_TOP_DIR)/6_final.def,$(OWN_TOP_DIR)/$(TOP_ECO_LAST).def,$(OWN_TOP_REPORTS)/eco_$*.rpt)

# Flat timing of the top's last round with four lanes of theirs, in both modes. The shift mode
# runs at 100 MHz in both revisions, so it keeps its base constraints. 1 log name, 2 settings,
# 3 top stage if not the last round of the clock raise
flat_top_141 = $(call final_timing,tmc_top,$(1),OWN_TOP=tmc_top OWN_BLOCK=tmc_lane OWN_BLOCK_COUNT=4 \
  OWN_SKEW_LIMIT=$(TOP_SKEW_LIMIT) OWN_MACROS="$(LANE_MACROS) $(TOP_MACROS)" \
  OWN_NETLISTS="$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).v) $(abspath $(OWN_TOP_DIR)/$(or $(3),$(TOP_ECO_LAST)).v)" \
  OWN_TOP_SPEF=$(abspath $(OWN_TOP_DIR)/$(or $(3),$(TOP_ECO_LAST)).spef) \
  OWN_BLOCK_SPEF=$(abspath $(OWN_LANE_DIR)/$(LANE_ECO_LAST).spef) $(2))

.PHONY: flat-timing-141 flat-timing-141-func flat-timing-141-shift

flat-timing-141:
	@$(call own_all,flat-timing-141-func flat-timing-141-shift)

flat-timing-141-func:
	@$(call flat_top_141,flat_timing_141_func,OWN_MODE=func OWN_JUDGE="slack skew" \
	  OWN_SDC=$(abspath $(TOP_ECO_SDC)) OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/flat_timing_141_func.rpt))

flat-timing-141-shift:
	@$(call flat_top_141,flat_timing_141_shift,OWN_MODE=shift OWN_JUDGE="slack skew" \
	  OWN_SDC=$(abspath constraints/tmc_top_shift.sdc) OWN_REPORT=$(abspath $(OWN_TOP_REPORTS)/flat_timing_141_shift.rpt))

# Hand-off constraints read in a fresh timer
# Each view is timed twice at every mode and corner, against the sign-off run of its
# configuration. With the parasitics that sign-off extracted, only the constraints can differ.
# The view takes one reference register for all corners, while sign-off picks one at each
# corner alone, and the two registers' arrivals lie up to 3.1 ps apart, which moves the port
# paths' slack by as much. With the view's own SPEF, which the flow extracts with other via
# resistances, slacks also move by up to 1% of the period. Sign-off itself calls two runs'
# slacks the same within 2% of the period.
VIEWS_SIGNOFF_DIR ?= $(OWN_SIGNOFF_DIR)
VIEWS_SIGNOFF_PREFIX ?=
VIEWS_CHECK_DIR ?= $(OWN_SCRATCH)/views
VIEWS_EXACT_TOLERANCE = 5
VIEWS_SPEF_SHARE = 0.02

# Time one view: 1 revision, 2 level, 3 configuration, 4 SRAMs, 5 blocks, 6 run name, 7 options
views_check = python3 scripts/view_sdc_check.py --level $(2) --view $(HANDOFF_ROOT)/$(1)/$(2) \
  --signoff $(VIEWS_SIGNOFF_DIR)/$(VIEWS_SIGNOFF_PREFIX)$(3)/report.json --platform $(FLOW_PLATFORM) \
  --macros "$(4)" $(5) --jobs $(PNR_THREADS) --work $(VIEWS_CHECK_DIR)/$(1)/$(2)_$(6) \
  --report $(VIEWS_CHECK_DIR)/$(1)/$(2)_$(6).rpt $(7)

# Both timings of one view: 1 revision, 2 level, 3 configuration, 4 SRAMs, 5 blocks
define views_check_target
.PHONY: views-check-$(1)-$(2)
views-check-$(1)-$(2):
	@status=0; \
	$$(call views_check,$(1),$(2),$(3),$(4),$(5),exact,--parasitics signoff --tolerance $$(VIEWS_EXACT_TOLERANCE)) \
	  || status=1; \
	$$(call views_check,$(1),$(2),$(3),$(4),$(5),spef,--parasitics view --tolerance-share $$(VIEWS_SPEF_SHARE)) \
	  || status=1; \
	exit $$$$status
endef

# The top is read with the lanes as their timing models of the same revision, as sign-off reads it
$(eval $(call views_check_target,1.36,tmc_lane,tmc_lane,$(LANE_MACROS),))
$(eval $(call views_check_target,1.36,tmc_top,tmc_top,$(TOP_MACROS),--block tmc_lane=$(HANDOFF_ROOT)/1.36/tmc_lane))
$(eval $(call views_check_target,1.41,tmc_lane,tmc_lane_141,$(LANE_MACROS),))
$(eval $(call views_check_target,1.41,tmc_top,tmc_top_141,$(TOP_MACROS),--block tmc_lane=$(HANDOFF_ROOT)/1.41/tmc_lane))

VIEWS_CHECKS = views-check-1.36-tmc_lane views-check-1.36-tmc_top views-check-1.41-tmc_lane views-check-1.41-tmc_top

.PHONY: views-check views-check-bad
views-check:
	@$(call own_all,$(VIEWS_CHECKS))

# A lane view whose setup uncertainty is 30 ps larger must fail on the setup slack, and an
# empty view folder must fail too
VIEWS_CASE_DIR = $(VIEWS_CHECK_DIR)/cases
VIEWS_CASE = --modes func --corners SS --parasitics signoff --tolerance $(VIEWS_EXACT_TOLERANCE)

views-check-bad:
	@mkdir -p $(VIEWS_CASE_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/1.41/tmc_lane_case.rpt
	@sed 's/^set_clock_uncertainty -setup 21.3000 core_clk$$/set_clock_uncertainty -setup 51.3000 core_clk/' \
	  $(HANDOFF_ROOT)/1.41/tmc_lane/tmc_lane_func.sdc > $(VIEWS_CASE_DIR)/tmc_lane_func.sdc
	@if cmp -s $(HANDOFF_ROOT)/1.41/tmc_lane/tmc_lane_func.sdc $(VIEWS_CASE_DIR)/tmc_lane_func.sdc; then \
	  echo "own: views-check case changed no constraint"; exit 1; fi
	@if $(call views_check,1.41,tmc_lane,tmc_lane_141,$(LANE_MACROS),,case,$(VIEWS_CASE) \
	  --sdc func=$(VIEWS_CASE_DIR)/tmc_lane_func.sdc); then \
	  echo "own: views-check passed a changed constraint"; exit 1; fi; \
	if ! grep -q "^func   SS  setup .* OVER$$" $(VIEWS_CHECK_DIR)/1.41/tmc_lane_case.rpt; then \
	  echo "own: views-check failed the changed constraint for another reason"; exit 1; fi; \
	echo "own: views-check failed the changed constraint, as it must"
	@$(call own_bad,views-check on an empty view folder,python3 scripts/view_sdc_check.py --level tmc_lane \
	  --view $(VIEWS_CASE_DIR) --signoff $(VIEWS_SIGNOFF_DIR)/$(VIEWS_SIGNOFF_PREFIX)tmc_lane_141/report.json \
	  --platform $(FLOW_PLATFORM) --macros "$(LANE_MACROS)" --modes func --corners SS --parasitics view \
	  --tolerance $(VIEWS_EXACT_TOLERANCE) --work $(VIEWS_CASE_DIR)/absent --report $(VIEWS_CASE_DIR)/absent.rpt)

# Committed copies that make writes from other files: the 1.41 GHz constraints and design
# descriptions must equal what their generators write now from the committed sources, since a
# fresh checkout gives every file the same date and make then keeps a stale copy
GENERATED_DIR = $(OWN_SCRATCH)/generated
GENERATED_COMMITTED ?= .
.PHONY: generated-check generated-check-bad
generated-check:
	@work=$(GENERATED_DIR)/written; rm -rf $$work; mkdir -p $$work; stale=""; \
	for level in tmc_lane tmc_top; do \
	  tclsh scripts/period_sdc.tcl constraints/$${level}_func.sdc $$work/$${level}_func_141.sdc $(ECO_PERIOD) \
	    > $$work/$${level}_sdc.log || { echo "own: generated: period_sdc.tcl failed for $$level"; exit 1; }; \
	  python3 scripts/period_json.py designs/$${level}.json $$work/$${level}_141.json $(ECO_PERIOD_NS) \
	    --sdc constraints/$${level}_func.sdc=constraints/$${level}_func_141.sdc > $$work/$${level}_json.log \
	    || { echo "own: generated: period_json.py failed for $$level"; exit 1; }; \
	  cmp -s $$work/$${level}_func_141.sdc $(GENERATED_COMMITTED)/constraints/$${level}_func_141.sdc \
	    || stale="$$stale constraints/$${level}_func_141.sdc"; \
	  cmp -s $$work/$${level}_141.json $(GENERATED_COMMITTED)/designs/$${level}_141.json \
	    || stale="$$stale designs/$${level}_141.json"; \
	done; \
	if [ -n "$$stale" ]; then echo "own: generated: committed copies differ from their generators' output:$$stale"; exit 1; fi; \
	echo "own: generated: the 1.41 GHz constraints and design descriptions of both levels are current"

# A committed design description that misses one run of the bench must fail
generated-check-bad:
	@rm -rf $(GENERATED_DIR)/cases; mkdir -p $(GENERATED_DIR)/cases/designs $(GENERATED_DIR)/cases/constraints
	@cp constraints/tmc_lane_func_141.sdc constraints/tmc_top_func_141.sdc $(GENERATED_DIR)/cases/constraints/
	@cp designs/tmc_top_141.json $(GENERATED_DIR)/cases/designs/
	@grep -v '"+test=start_ahead +seed=14"' designs/tmc_lane_141.json | sed 's/"+test=gating +seed=13",/"+test=gating +seed=13"/' \
	  > $(GENERATED_DIR)/cases/designs/tmc_lane_141.json
	@if cmp -s designs/tmc_lane_141.json $(GENERATED_DIR)/cases/designs/tmc_lane_141.json; then \
	  echo "own: generated-check case changed nothing"; exit 1; fi
	@$(call own_bad,generated-check,$(MAKE) --no-print-directory generated-check GENERATED_COMMITTED=$(GENERATED_DIR)/cases)
