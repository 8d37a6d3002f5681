#!/bin/bash
# The latency verdict on simulation logs: the good one must pass, the others fail for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/latency
work=${CHECKS:-build/checks}/cases/latency
mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit, $3 text the output must hold
expect() {
  local name=$1 wanted=$2 text=$3
  local output status
  output=$(python3 scripts/latency_report.py --netlist $name.log --log $cases/$name.log --report $work/$name.txt 2>&1)
  status=$?
  echo "$output" | grep -E 'FAIL|fault' | head -n 3
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$text'"
    failed=$((failed + 1))
  fi
}

expect good 0 "latency: PASS"
expect unequal 1 "the latencies differ: \[3, 4\]"
expect slow 1 "5 cycles is outside 1 to 4"
expect early_sync 1 "the latencies differ: \[2, 3\]"
expect truncated 1 "holds results for instances \[0, 1, 2\], not 0 to 3"
expect missing 1 "latency: FAIL (\[Errno 2\]"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
