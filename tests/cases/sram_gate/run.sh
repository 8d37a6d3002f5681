#!/bin/bash
# The gated SRAM against a free-running copy: with the kit's clock gate model the run must pass, and
# the assertion in trc_sram_256x64 must fire on a gate that loses one enabled edge and on one whose
# enable is stuck at 1.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/sram_gate
work=${CHECKS:-build/checks}/cases/sram_gate
rm -rf $work && mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit (0 or 1), $3 text the output must hold, $4 clock gate model
expect() {
  local name=$1 wanted=$2 pattern=$3 output status
  output=$(make --no-print-directory -s sram-gate-sim CHECKS=$work/$name SRAM_GATE_CELLS=$4 2>&1)
  status=$?
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep -E '^(sram|ERROR)' | head -n 4 | sed 's/^/  /'
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$pattern"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$pattern'"
    failed=$((failed + 1))
  fi
}

expect kit_model 0 "^sram-gate: PASS" tests/models/asap7_seq.v
expect dropped_edge 1 "SRAM access without its clock edge" $cases/icg_dropped_edge.v
expect stuck_enable 1 "SRAM clock edge without an access" $cases/icg_stuck_enable.v
expect missing_model 1 "sram-gate: FAIL (cannot read" $cases/icg_missing.v

echo "sram gate cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
