#!/bin/bash
# Clock slew on bad inputs: a partition SPEF whose first leaf clock net carries ten times its
# capacitance must fail with its figure, and a missing SPEF and the top's SPEF in the partition's
# place must fail too. All use the partition netlist of the last own-netlists run.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock_slew
work=${CHECKS:-build/checks}/cases/clock_slew
netlists=${OWN_WORK:-build/work_own}/netlists
# The checks may not be in the Makefile yet.
grep -q timing_detail.mk Makefile || export MAKEFILES=scripts/timing_detail.mk
passed=0
failed=0

# $1 case, $2 text the output must hold, then make variables
expect() {
  local name=$1 text=$2
  shift 2
  local output status
  output=$(make --no-print-directory -s clock-slew-trc_capture-func-SS CHECKS=$work/$name "$@" 2>&1)
  status=$?
  echo "$output" | grep -E '^clock_slew:' | head -n 3
  if [ "$status" -ne 0 ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted a failure with '$text'"
    failed=$((failed + 1))
  fi
}

# a leaf clock net ten times heavier
mkdir -p $work/heavy_leaf/spef
if python3 $cases/scale_net.py $netlists/trc_capture.spef $work/heavy_leaf/spef/trc_capture.spef --factor 10; then
  expect heavy_leaf "FAIL trc_capture func SS worst .* pins over" DETAIL_CAPTURE_SPEF=$work/heavy_leaf/spef/trc_capture.spef
  grep -h 'over 60' $work/heavy_leaf/clock_slew_trc_capture_func_SS.rpt
else
  echo "FAILED heavy_leaf: no SPEF to scale"
  failed=$((failed + 1))
fi

expect missing_spef "cannot read $cases/missing/trc_capture.spef" DETAIL_CAPTURE_SPEF=$cases/missing/trc_capture.spef

expect foreign_spef "drivers have no parasitics" DETAIL_CAPTURE_SPEF=$netlists/laterite_trc.spef

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
