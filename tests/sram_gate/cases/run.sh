#!/bin/bash
# The edge check on a hand-made log that meets the relation, then on bad copies, each of which must fail
# for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/sram_gate/cases
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# $1 case, $2 wanted exit, $3 text the output must hold, $4 log, $5 the run's exit status
expect() {
  local output status
  output=$(python3 tests/sram_gate/sram_edges.py --log "$4" --exit-status "$5" 2>&1)
  status=$?
  echo "$output" | grep -E "sram_edges: (PASS|FAIL)" | sed 's/^/  /'
  if [ $status -eq "$2" ] && grep -qF -- "$3" <<< "$output"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    failed=$((failed + 1))
  fi
}

expect good 0 "sram_edges: PASS" $cases/good.log 0

expect mismatch 1 "u_capture_se slice 2: 8 + 9 = 17 edges for 8 lines drained, wanted 16" $cases/mismatch.log 0

sed 's/^BENCH PASS$/BENCH FAIL: 1 errors, first: workload/' $cases/good.log > "$scratch/bench_failed.log"
expect bench_failed 1 "the bench did not pass (BENCH FAIL: 1 errors, first: workload)" "$scratch/bench_failed.log" 0

head -n 1 $cases/good.log > "$scratch/stopped.log"
expect stopped 1 "the bench did not pass (exit status 1, last line is not BENCH PASS" "$scratch/stopped.log" 1

expect bad_status 1 "the bench did not pass (exit status 139)" $cases/good.log 139

grep -v 'u_capture_ne.u_sram_edges bank 1 slice 3' $cases/good.log > "$scratch/missing_count.log"
expect missing_count 1 "no count for u_capture_ne bank 1 slice 3" "$scratch/missing_count.log" 0

grep -v 'instance 2 lines' $cases/good.log > "$scratch/missing_tag.log"
expect missing_tag 1 "no count for trace lines of tag 2" "$scratch/missing_tag.log" 0

sed 's/u_capture_sw.u_sram_edges written 10 read 10/u_capture_sw.u_sram_edges written 10 read 9/' $cases/good.log \
  > "$scratch/left_behind.log"
expect left_behind 1 "u_capture_sw: 10 lines written, 9 read and 10 drained" "$scratch/left_behind.log" 0

sed 's/slice 1 edges 12$/slice 1 edges twelve/' $cases/good.log > "$scratch/unreadable.log"
expect unreadable 1 'cannot read "SRAM_EDGES laterite_trc_tb.dut.u_capture_sw.u_sram_edges bank 0 slice 1 edges twelve"' \
  "$scratch/unreadable.log" 0

echo "sram edge cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
