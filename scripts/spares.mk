# Spare-cell islands of the top

# Checked layout, by default the spare round's DEF, and its report beside it
SPARES_DEF ?= $(FLOW_BUILD_ROOT)/tmc_top/eco_spares_1.def
SPARES_REPORT ?= $(dir $(SPARES_DEF))own/spares.rpt
SPARES_SCRATCH ?= $(FLOW_BUILD_ROOT)/own/cases

# Islands, reach and mix of the specification
SPARES_ISLANDS = 62
SPARES_REACH = 50
SPARES_MIX = TIEHIx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:1 INVx1_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:1 \
  NOR2x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1

# Check a layout: 1 DEF, 2 report
spares_check = python3 scripts/check_spares.py $(1) $(addprefix --lef ,$(FLOW_CELL_LEFS)) \
  --mix "$(SPARES_MIX)" --islands $(SPARES_ISLANDS) --reach $(SPARES_REACH) --report $(2)

# The spare round's layout with island s16, in the middle of the south strip, left out
SPARES_CASE = tests/cases/spares_missing_island.def
SPARES_CASE_REPORT = $(SPARES_SCRATCH)/spares.rpt

.PHONY: top-spares top-spares-bad

top-spares:
	@test -f $(SPARES_DEF) || { echo "spares: no layout $(SPARES_DEF)"; exit 1; }
	@$(call spares_check,$(SPARES_DEF),$(SPARES_REPORT))

# The case must fail on the rows that lost their island, not on a fault of the run
top-spares-bad:
	@rm -f $(SPARES_CASE_REPORT)
	@if $(call spares_check,$(SPARES_CASE),$(SPARES_CASE_REPORT)); then \
	  echo "spares: the check passed a layout with an island missing"; exit 1; fi
	@grep -q "^result FAIL, .*out of reach of every island" $(SPARES_CASE_REPORT) \
	  || { echo "spares: the check failed the case for another reason"; exit 1; }
	@echo "spares: the check failed the layout with an island missing, as it must"
