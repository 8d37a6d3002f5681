#!/bin/bash
# Chain tracing on small netlists (a forked chain, a flop on no chain, also beside a tied-off spare
# flop, one that ends on a synchronizer's first stage and a partition scan_in that reaches logic must
# fail, while spare flops alone off the chains pass), then the shift
# simulation of the routed top given a wrong length, a partition netlist with a flop cut out of
# chain 0, and one with a flop of chain 3 held out of shift. Each simulation must lose exactly the chain that was broken.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/scan_shift
work=${CHECKS:-build/checks}/cases/scan_shift
netlists=${OWN_WORK:-build/work_own}/netlists
mkdir -p $work
asap7=$FLOW_HOME/platforms/asap7/lef
passed=0
failed=0

# $1 name, $2 exit, $3 output, $4 wanted exit, $5 text the output must hold
verdict() {
  if [ "$2" -eq "$4" ] && echo "$3" | grep -q -- "$5"; then
    echo "ok $1: exit $2"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $2, wanted $4 with '$5'"
    failed=$((failed + 1))
  fi
}

# $1 case, $2 wanted exit, $3 text the output must hold
expect_trace() {
  local output status
  output=$(python3 scripts/scan_shift.py --top laterite_trc --netlist $cases/$1.v \
    --lef $asap7/asap7sc7p5t_28_R_1x_220121a.lef --chains 1 --sync-first-stage '*sync*stage1*' \
    --plusargs $work/$1.plusargs --report $work/$1.txt 2>&1)
  status=$?
  echo "$output" | tail -n 2
  verdict $1 $status "$output" $2 "$3"
}

expect_trace good 0 "0       4       L      1  u_capture_sw/u_flop_c"
expect_trace branch 1 "the chain after u_flop_a reaches 2 scan elements"
expect_trace unchained 1 "1 scan flops are on no chain, the first u_flop_d"
expect_trace spare_unchained 0 "2 spare flops (spare_\*) are on no chain by plan, tied off"
expect_trace spare_and_unchained 1 "1 scan flops are on no chain, the first u_flop_d"
expect_trace spare_clocked 1 "scan flops are on no chain, the first u_capture_sw/spare_grid_0_0_sdfhx1_0"
expect_trace scan_in_logic 1 "scan_in\[0\] reaches nand1/A, not only scan inputs"
expect_trace sync_end 1 "segment ends on the synchronizer stage u_lock_sync.u_stage1"
expect_trace missing 1 "cannot trace the chains"

# $1 case, $2 partition netlist, $3 plusargs, $4 text the output must hold
expect_shift() {
  local output status
  output=$(make --no-print-directory scan-shift-sim SCAN_WORK=$work/$1 SCAN_LOG=$work/$1.log \
    SCAN_NETLISTS="$netlists/laterite_trc_sim.v $2" SCAN_PLUSARGS=$3 2>&1)
  status=$?
  # make reports a failed recipe as 2
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep -E 'carries|FAIL' | head -n 3
  verdict $1 $status "$output" 1 "$4"
}

# the routed top's chains, as the lengths every simulation is held to
lefs=$(for vt in L R SL; do echo --lef $asap7/asap7sc7p5t_28_${vt}_1x_220121a.lef; done)
python3 scripts/scan_shift.py --top laterite_trc --netlist $netlists/laterite_trc.v \
  --netlist $netlists/trc_capture.v $lefs --lef $asap7/fakeram_256x64.lef \
  --lef macros/trc_sampler/trc_sampler.lef --plusargs $work/top.plusargs --report $work/top.txt > $work/top.out 2>&1
status=$?
verdict top_trace $status "$(cat $work/top.out)" 0 "scan_shift: total"
last() { awk -v chain=$1 '$1 == chain { print $5 }' $work/top.txt | sed 's#^u_capture_[a-z]*/##'; }

sed 's/^+length0=\([0-9]*\)/echo +length0=$((\1 + 1))/e' $work/top.plusargs > $work/long.plusargs
expect_shift long_chain $netlists/trc_capture.v $work/long.plusargs \
  "chain 0 carries the pattern after $(awk -F= '/^\+length0=/ { print $2 }' $work/top.plusargs) cycles"

python3 $cases/break_chain.py --mode remove $netlists/trc_capture.v $work/removed.v "$(last 0)"
expect_shift removed_flop $work/removed.v $work/top.plusargs \
  "chain 0 carries the pattern after $(( $(awk -F= '/^\+length0=/ { print $2 }' $work/top.plusargs) - 4 )) cycles"

python3 $cases/break_chain.py --mode never-shift $netlists/trc_capture.v $work/held.v "$(last 3)"
expect_shift held_flop $work/held.v $work/top.plusargs "chain 3 never carries the pattern"

for name in long_chain removed_flop held_flop; do
  if ! grep -q "scan_shift: FAIL, 1 chains lost the pattern" $work/$name.log 2>/dev/null; then
    echo "FAILED $name: more than the broken chain lost the pattern"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
