#!/bin/bash
# Landing test

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

failed=()

# Run one step and note a failure without stopping
step() {
  local name=$1
  shift
  echo "ci: ${name}"
  local started=$SECONDS
  if "$@"; then
    echo "ci: ${name} passed in $((SECONDS - started)) s"
  else
    echo "ci: ${name} FAILED after $((SECONDS - started)) s"
    failed+=("${name}")
  fi
}

# Run a step whose miss is an open item in signoff/pending, under the key that
# scripts/pending_key.sh gives its check
open_step() {
  local check=$1
  shift
  local name=$1
  shift
  local key
  if ! key=$(bash scripts/pending_key.sh "${check}"); then
    echo "ci: ${name} FAILED, the check ${check} has no open item key"
    failed+=("${name}")
    return
  fi
  echo "ci: ${name}"
  if "$@"; then
    echo "ci: ${name} passed"
    if grep -q "^${key} " signoff/pending; then
      echo "ci: ${name} passed, so the open item ${key} must leave signoff/pending"
      failed+=("${name}")
    fi
  elif grep -q "^${key} " signoff/pending; then
    echo "ci: ${name} missed, listed as open item ${key}: $(grep "^${key} " signoff/pending | cut -c1-160)"
  else
    echo "ci: ${name} FAILED"
    failed+=("${name}")
  fi
}

# Lock, design and bench of each level
step "lock" signoff lock
step "generated copies of the 1.41 GHz constraints and design descriptions" make generated-check
step "generated copies on a stale copy" make generated-check-bad
for level in tmc_lane tmc_top; do
  step "${level} design and bench" signoff run signoff/${level}.toml --only lock,design,bench --out build/ci/${level}.function
done

# Four-state runs of both levels' RTL
step "tmc_lane four-state reset" make lane-xprop
step "tmc_lane four-state reset on a bad input" make lane-xprop-bad
step "tmc_top four-state reset" make top-xprop
step "tmc_top four-state reset on a bad input" make top-xprop-bad

# Lane flow at full size to GDS and its views, and the checks on it
step "tmc_lane flow" make lane-final lane-abstract build/tmc_lane/3_place.def
step "tmc_lane early sign-off" signoff run signoff/tmc_lane.toml --early build/tmc_lane/3_place.def --out build/ci/tmc_lane.early
open_step lane-check "tmc_lane floorplan and scan targets" make lane-check
step "tmc_lane floorplan check on a bad floorplan" make lane-check-bad
open_step lane-route-drc "tmc_lane router violations" make lane-route-drc
step "tmc_lane equivalence of synthesis" make lane-equiv-synth
step "tmc_lane equivalence of the routed netlist" make lane-equiv LANE_CHECK_STAGE=6_final
step "tmc_lane equivalence on a bad netlist" make lane-equiv-bad
step "tmc_lane scan shift" make lane-scan LANE_CHECK_STAGE=6_final
step "tmc_lane scan shift on a broken chain" make lane-scan-bad
step "tmc_lane utilisation" make lane-util
open_step lane-skew "tmc_lane skew" make lane-skew
step "SLVT share of the lane" make slvt-lane
step "own checks on bad inputs" make own-bad

# The lane's 1.41 GHz round on its routed database, its proof and its own checks
step "tmc_lane 1.41 GHz round" make lane-eco-141
step "tmc_lane 1.41 GHz round equivalence" make lane-equiv-eco
step "tmc_lane 1.41 GHz round checks" make own-checks-eco

# Top flow to GDS against the lane's views, and the checks on it
step "tmc_top flow" make top-final build/tmc_top/3_place.def
step "tmc_top early sign-off" signoff run signoff/tmc_top.toml --early build/tmc_top/3_place.def --out build/ci/tmc_top.early
open_step top-check "tmc_top floorplan and scan targets" make top-check
step "tmc_top floorplan check on a bad floorplan" make top-check-bad
open_step top-route-drc "tmc_top router violations" make top-route-drc
open_step top-equiv "tmc_top equivalence" bash -c 'make top-equiv-synth && make top-equiv TOP_CHECK_STAGE=6_final'
open_step top-scan "tmc_top scan shift" make top-scan TOP_CHECK_STAGE=6_final
open_step slvt-top "SLVT share of the top" make slvt-top
open_step flat-timing "flat timing across the hierarchy" make flat-timing
open_step top-columns "tmc_top route usage west of lane 1" make top-columns

# The top's 1.41 GHz round against the lanes' 1.41 GHz views, its proof and its own checks
step "1.41 GHz sign-off configurations" bash -c 'signoff validate signoff/tmc_lane_141.toml && signoff validate signoff/tmc_top_141.toml'
step "tmc_lane 1.41 GHz views" make lane-abstract-141
step "tmc_top 1.41 GHz round" make top-eco-141
step "tmc_top 1.41 GHz round equivalence" make top-equiv-eco
step "tmc_top 1.41 GHz round checks" make own-checks-top-eco

# Early sign-off of the 1.41 GHz revisions on the base's placed layouts. The base is placed
# against the raised period, and the rounds only change the routed layouts, so the revisions
# have no placed layout of their own.
step "tmc_lane_141 early sign-off" signoff run signoff/tmc_lane_141.toml --early build/tmc_lane/3_place.def \
  --out build/ci/tmc_lane_141.early
step "tmc_top_141 early sign-off" signoff run signoff/tmc_top_141.toml --early build/tmc_top/3_place.def \
  --out build/ci/tmc_top_141.early

# Timing of both routed levels at the 1.41 GHz period, against the ECO's 3% of cells
step "tmc_lane cells on paths failing at 1.41 GHz" make lane-timing-141
open_step top-timing-141 "tmc_top cells on paths failing at 1.41 GHz" make top-timing-141
step "1.41 GHz count on a bad input" make timing-141-bad

# The boundary filter control on the 1.41 GHz top: the patched sources and bench, the rounds on
# the last 1.41 GHz round, their proofs against the patched RTL and their own checks
step "boundary revision configuration" signoff validate signoff/tmc_top_141_boundary.toml
step "boundary patch" make boundary-src
step "tmc_top_141_boundary design and bench" signoff run signoff/tmc_top_141_boundary.toml --only lock,design,bench --out build/ci/tmc_top_141_boundary.function
step "boundary four-state reset" make top-xprop-boundary
step "boundary four-state reset on a bad input" make top-xprop-boundary-bad
step "boundary rounds" make top-eco-boundary
step "boundary equivalence of the patched synthesis" bash -c 'make boundary-synth && make top-equiv-boundary-synth'
# The patched top has no placed layout of its own, because its rounds change the routed layout,
# so its early sign-off reads its synthesis
step "tmc_top_141_boundary early sign-off" bash -c 'make boundary-synth && \
  signoff run signoff/tmc_top_141_boundary.toml --early build/boundary/tmc_top/1_synth.v \
  --out build/ci/tmc_top_141_boundary.early'
step "boundary equivalence of the rounds" make top-equiv-boundary
step "boundary equivalence on a bad netlist" make top-equiv-boundary-bad
for check in boundary-frozen slvt-top-boundary boundary-skew flat-timing-boundary top-scan-boundary top-spares; do
  step "boundary check ${check}" make ${check}
done
open_step top-columns-boundary "boundary route usage west of lane 1" make top-columns-boundary
step "boundary checks on bad inputs" bash -c 'make boundary-frozen-bad boundary-skew-bad top-scan-boundary-bad \
  top-columns-boundary-bad top-spares-bad'

# Coverage and mutants of each level, last because mutants take the longest
# A miss is an open item only where signoff/pending lists it
for level in tmc_lane tmc_top tmc_top_141_boundary; do
  step "${level} coverage" signoff run signoff/${level}.toml --only coverage --out build/ci/${level}.coverage
  step "${level} mutants" signoff run signoff/${level}.toml --only mutants --out build/ci/${level}.mutants
done

echo "ci: open items in signoff/pending: $(grep -c . signoff/pending)"
if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: every step passed or is a listed open item"
  exit 0
fi
echo "ci: failed steps: ${failed[*]}"
exit 1
