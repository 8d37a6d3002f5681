#!/bin/bash
# Flat timing on bad inputs: a missing partition SPEF, constraints that no layout meets and a path
# group that names no cells must each fail, the second after printing its figures. Both use the netlists of the last flat run.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_timing
work=${CHECKS:-build/checks}/cases/flat_timing
# The checks may not be in the Makefile yet.
grep -q signoff_own.mk Makefile || export MAKEFILES=scripts/signoff_own.mk
passed=0
failed=0

# $1 case, $2 text the output must hold, then make variables
expect() {
  local name=$1 text=$2
  shift 2
  local output status
  output=$(make --no-print-directory -s flat-timing-func-SS FLAT_NAMED=1 CHECKS=$work/$name "$@" 2>&1)
  status=$?
  echo "$output" | grep -E '^flat_timing:' | head -n 6
  if [ "$status" -ne 0 ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted a failure with '$text'"
    failed=$((failed + 1))
  fi
}

expect missing_spef "cannot read $cases/missing/trc_capture.spef" FLAT_CAPTURE_SPEF=$cases/missing/trc_capture.spef
expect tight_clock "FAIL func SS, worst slack -" FLAT_SDC_DIR=$cases/tight
expect unmatched_path_group "path group mask_to_arbiter: no cells match" FLAT_PATH_GROUPS=$cases/unmatched_group.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
