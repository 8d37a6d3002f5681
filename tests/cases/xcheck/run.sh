#!/bin/bash
# The four-state reset run on a copy of the RTL with trace_valid left unreset: it must fail and
# name trace_valid, which the run on the RTL as it is must not name.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${CHECKS:-build/checks}/cases/xcheck
rm -rf $work && mkdir -p $work/rtl
cp -r rtl/top rtl/common rtl/capture $work/rtl/
patch -s -d $work/rtl -p1 < tests/cases/xcheck/unreset_trace_valid.patch \
  || { echo "FAILED unreset_trace_valid: the patch no longer applies"; echo "0 passed, 1 failed"; exit 1; }

reference=$(make --no-print-directory -s xcheck CHECKS=$work/reference 2>&1)
output=$(make --no-print-directory -s xcheck CHECKS=$work/patched XCHECK_RTL=$work/rtl 2>&1)
status=$?
echo "$output" | grep "xcheck: " | head -n 2 || echo "$output" | tail -n 3
if echo "$reference" | grep -q 'xcheck: .*trace_valid'; then
  echo "FAILED unreset_trace_valid: the RTL as it is already shows trace_valid unknown"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'xcheck: FAIL, unknown after reset: .*trace_valid'; then
  echo "ok unreset_trace_valid: exit $status"
  echo "1 passed, 0 failed"
else
  echo "FAILED unreset_trace_valid: exit $status, wanted a failure that names trace_valid"
  echo "0 passed, 1 failed"
  exit 1
fi
