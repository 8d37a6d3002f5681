#!/bin/bash
# Measured report on bad inputs: an instance one cycle late, and a power check without its VDDA
# line, must both fail. Both use the netlists of the last own-netlists run.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/measured_report
work=${CHECKS:-build/checks}/cases/measured_report
mkdir -p $work
passed=0
failed=0

# $1 case, $2 text the output must hold, then make variables
expect() {
  local name=$1 text=$2
  shift 2
  local output status
  output=$(make --no-print-directory -s measured-report CHECKS=$work/$name "$@" 2>&1)
  status=$?
  echo "$output" | grep -E '^FAIL|^measured_report:' | head -n 3
  if [ "$status" -ne 0 ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted a failure with '$text'"
    failed=$((failed + 1))
  fi
}

expect late_instance "u_capture_ne: chains of 3 registers over its 512 sample bits, 4 cycles measured" \
  MEASURED_LATENCY=$cases/late_instance.txt MEASURED_POWER=$cases/power.txt
expect no_vdda "no VDDA drop or no sampler power line" \
  MEASURED_LATENCY=$cases/good_latency.txt MEASURED_POWER=$cases/no_vdda.txt

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
