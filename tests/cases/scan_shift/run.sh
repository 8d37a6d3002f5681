#!/bin/bash
# Chain tracing on small netlists (a forked chain and one that ends on a synchronizer's first stage
# must fail), then the shift simulation of the last scan-shift build told a chain one flop too long.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/scan_shift
work=${CHECKS:-build/checks}/cases/scan_shift
mkdir -p $work
lefs="--lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
passed=0
failed=0

# $1 case, $2 wanted exit, $3 text the output must hold
expect_trace() {
  local name=$1 wanted=$2 text=$3
  local output status
  output=$(python3 scripts/scan_shift.py --top laterite_trc --netlist $cases/$name.v $lefs --chains 1 \
    --sync-first-stage '*sync*stage1*' --plusargs $work/$name.plusargs --report $work/$name.txt 2>&1)
  status=$?
  echo "$output" | tail -n 2
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$text'"
    failed=$((failed + 1))
  fi
}

expect_trace good 0 "0       4       1      1  u_capture_sw/u_flop_c"
expect_trace branch 1 "the chain after u_flop_a reaches 2 scan elements"
expect_trace sync_end 1 "segment ends on the synchronizer stage u_lock_sync.u_stage1"
expect_trace missing 1 "cannot trace the chains"

# A real chain told one flop more than it has must lose the pattern.
scan=${SCAN_WORK:-build/work_own/scan}
if [ -x $scan/obj/Vscan_shift_tb ] && [ -r $scan/plusargs.txt ]; then
  longer=$(awk -F= '/^\+length0=/ { print $2 + 1 }' $scan/plusargs.txt)
  output=$($scan/obj/Vscan_shift_tb +verilator+rand+reset+2 $(grep -v '^+length0=' $scan/plusargs.txt) \
    +length0=$longer 2>&1)
  status=$?
  echo "$output" | grep -E '^scan_shift: (chain 0|FAIL)' | head -n 3
  if [ "$status" -ne 0 ] && echo "$output" | grep -q "scan_shift: FAIL, 1 chains lost the pattern"; then
    echo "ok long_chain: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED long_chain: exit $status, wanted chain 0 alone to lose the pattern"
    failed=$((failed + 1))
  fi
else
  echo "FAILED long_chain: no scan-shift build in $scan, run make scan-shift first"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
