#!/bin/bash
# Equivalence job file

set -euo pipefail

job=$1
top=$2
reference=$3
netlist=$4
clocks=$5
resets=$6
shift 6

if [ ! -f "${reference}.findings" ]; then
  echo "equiv: no findings of the reference ${reference}"
  exit 1
fi

# Quote each word of a list
quoted() {
  local item
  local out=()
  for item in "$@"; do
    out+=("'${item}'")
  done
  local IFS=,
  echo "[${out[*]}]"
}

{
  echo "input_paths:"
  echo "  - ['${reference}', '${reference}.boxes']"
  echo "  - ['${netlist}', '${reference}.boxes']"
  echo "verilog_design1_top: '${top}'"
  echo "verilog_design2_top: '${top}'"
  echo "liberty_files: $(quoted "$@")"
  echo "mode: replace"
  # Let an unknown of the RTL (a default of x, a read past the end of an array) take any value
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "${reference}.findings"; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  # shellcheck disable=SC2086
  echo "clock: $(quoted ${clocks})"
  # Compare from a reset of every domain, as the interface requires before use. Without it a
  # state machine that synthesis coded anew can start in a state that the RTL lacks.
  # shellcheck disable=SC2086
  echo "reset: {$(printf '%s: 0, ' ${resets} | sed 's/, $//')}"
  echo "reset_cycles: 4"
  # Hold the scan enable low, as in functional operation
  echo "constants: {scan_en: 0}"
  # The ring crossing has two clocks, whose glitches and crossings are left to the sign-off check.
  # Count the reset in rounds of every clock, because by default no tick of either counts then.
  if [ "$(wc -w <<< "${clocks}")" -gt 1 ]; then
    echo "control_rule: off"
    echo "settle_on: each_clock"
  fi
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL:-1800}"
  echo "report_json: ${job%.yaml}.report.json"
  echo "log_file: ${job%.yaml}.log"
} > "${job}"
echo "equiv: job ${job}"
