#!/bin/bash
# Open item key of an own check

# Print the key under which a miss of the named check stands in signoff/pending, and exit 1 for
# a check that has no such key. The landing test and make signoff both read this table.
case ${1:-} in
  lane-check) echo check_tmc_lane_floorplan ;;
  lane-route-drc) echo flow_tmc_lane_drc ;;
  lane-skew) echo skew_tmc_lane ;;
  top-check) echo check_tmc_top_floorplan ;;
  top-route-drc) echo flow_tmc_top_drc ;;
  top-equiv-synth | top-equiv) echo equiv_tmc_top ;;
  top-scan) echo scan_tmc_top ;;
  slvt-top) echo slvt_tmc_top ;;
  flat-timing | flat-timing-func | flat-timing-shift) echo flat_timing ;;
  top-columns) echo top_columns ;;
  top-columns-boundary) echo top_columns_boundary ;;
  top-timing-141) echo eco_scope_tmc_top ;;
  *) exit 1 ;;
esac
