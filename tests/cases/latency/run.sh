#!/bin/bash
# The latency verdict on simulation logs: the good one must pass, the others fail for the right reason.
# Then the routed top with one sample register held in shift must lose its samples.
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

# routed top with smp_data_q[0] of the partition netlist always shifting
netlists=${OWN_WORK:-build/work_own}/netlists
asap7=$FLOW_HOME/platforms/asap7/lef
lefs=$(for vt in L R SL; do echo --lef $asap7/asap7sc7p5t_28_${vt}_1x_220121a.lef; done)
mkdir -p $work/held
python3 tests/cases/scan_shift/break_chain.py --mode always-shift $netlists/trc_capture.v $work/held.v \
  'smp_data_q[0]$_DFF_P_'
python3 scripts/latency_report.py --netlist $netlists/laterite_trc.v --netlist $work/held.v $lefs \
  --lef $asap7/fakeram_256x64.lef --lef macros/trc_sampler/trc_sampler.lef --probes $work/held/latency_probes.svh
output=$(make --no-print-directory latency-sim LATENCY_WORK=$work/held LATENCY_REPORT=$work/held.txt \
  LATENCY_NETLISTS="$netlists/laterite_trc_sim.v $work/held.v" 2>&1)
status=$?
echo "$output" | grep -E 'FAIL|fault' | head -n 3
if [ "$status" -ne 0 ] && echo "$output" | grep -q "instance cycles held no sample of the last 16 launches"; then
  echo "ok held_register: exit $status"
  passed=$((passed + 1))
else
  echo "FAILED held_register: exit $status, wanted a failure for samples held no sample"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
