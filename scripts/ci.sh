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

# Lock, design, bench and mutants of each level
step "lock" signoff lock
for level in tmc_lane tmc_top; do
  step "${level} function" signoff run signoff/${level}.toml --only lock,design,bench,mutants --out build/ci/${level}.function
done

# Flow at full size through detailed routing, then the checks on its results
step "tmc_lane flow" make lane-route lane-place-def
step "tmc_lane early sign-off" signoff run signoff/tmc_lane.toml --early build/tmc_lane/3_place.def --out build/ci/tmc_lane.early
step "tmc_lane floorplan targets" make lane-check lane-check-bad
step "tmc_lane flow results" python3 scripts/flow_gate.py tmc_lane
step "tmc_lane equivalence" make lane-equiv

step "tmc_top flow" make top-route top-place-def
step "tmc_top early sign-off" signoff run signoff/tmc_top.toml --early build/tmc_top/3_place.def --out build/ci/tmc_top.early
step "tmc_top flow results" python3 scripts/flow_gate.py tmc_top
step "tmc_top equivalence" make top-equiv

if [ ${#failed[@]} -eq 0 ]; then
  echo "ci: every step passed"
  exit 0
fi
echo "ci: failed steps: ${failed[*]}"
exit 1
