#!/bin/bash
# The chip's edge check on release 1.4's functional constraints, which count every budget from the
# register nearest the mean: it must fail at SS on the inputs' latest arrival. It runs on the built
# top and needs the own-netlists of the last layout.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${CHECKS:-build/checks}/cases/chip_edge
rm -rf $work && mkdir -p $work

output=$(make --no-print-directory -s timing-detail-edge-case CHECKS=$work \
  DETAIL_SDC_ROOT=tests/cases/chip_edge/constraints 2>&1)
status=$?
echo "$output" | grep '^chip_edge:' | sed 's/^/  /'
if [ "$status" -ne 0 ] && echo "$output" | grep -q "^chip_edge: FAIL laterite_trc func SS, a budget is short by"; then
  echo "ok release_1_4_constraints: exit $status"
  echo "chip edge cases: 1 passed, 0 failed"
else
  echo "FAILED release_1_4_constraints: exit $status, wanted a budget short at SS"
  echo "chip edge cases: 0 passed, 1 failed"
  exit 1
fi
