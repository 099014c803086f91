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

# Run a step whose miss is an open item under its own key in signoff/pending
open_step() {
  local key=$1
  shift
  local name=$1
  shift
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
for level in tmc_lane tmc_top; do
  step "${level} design and bench" signoff run signoff/${level}.toml --only lock,design,bench --out build/ci/${level}.function
done

# Lane flow at full size through detailed routing, and the checks on the placed lane
step "tmc_lane flow" make lane-route build/tmc_lane/3_place.def
step "tmc_lane early sign-off" signoff run signoff/tmc_lane.toml --early build/tmc_lane/3_place.def --out build/ci/tmc_lane.early
open_step check_tmc_lane_floorplan "tmc_lane floorplan and scan targets" make lane-check
step "tmc_lane floorplan check on a bad floorplan" make lane-check-bad
open_step flow_tmc_lane_drc "tmc_lane router violations" bash -c '[ ! -s build/tmc_lane/reports/5_route.drc.rpt ]'

# Top flow, as far as it goes until it first routes
open_step flow_tmc_top "tmc_top flow" make top-route
open_step equiv_tmc_lane "tmc_lane equivalence" test -f build/tmc_lane/equiv.pass

echo "ci: open items in signoff/pending: $(grep -c . signoff/pending)"
if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: every step passed or is a listed open item"
  exit 0
fi
echo "ci: failed steps: ${failed[*]}"
exit 1
