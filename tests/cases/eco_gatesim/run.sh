#!/bin/bash
# Gate-level run of a small fixed netlist: the netlist as fixed must pass its testbench, and a copy
# with the sticky bit's reset term moved onto the clear must fail it.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_gatesim
fixed=tests/cases/eco_equiv/fixed.v
work=${CHECKS:-build/checks}/cases/eco_gatesim
rm -rf $work && mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit (0 or 1), $3 text the output must hold, $4 netlist
expect() {
  local output status
  output=$(make --no-print-directory -s eco-gatesim ECO_GATESIM_TOP=sticky_tb ECO_GATESIM_FILES=$cases/sticky_tb.sv \
    ECO_GATESIM_NETLISTS=$4 ECO_GATESIM_WORK=$work/$1 ECO_GATESIM_PLUSARGS= 2>&1)
  status=$?
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep -E 'BENCH|eco_gatesim:'
  if [ "$status" -eq "$2" ] && echo "$output" | grep -q -- "$3"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    failed=$((failed + 1))
  fi
}

expect fixed 0 'eco_gatesim: PASS' $fixed

sed 's/spare_bank_2_nand2xp5_1 (.Y(lost_next_n), .A(run)/spare_bank_2_nand2xp5_1 (.Y(lost_next_n), .A(lost_clear)/' \
  $fixed > $work/reset_on_clear.v
if cmp -s $fixed $work/reset_on_clear.v; then
  echo "FAILED reset_on_clear: the connection could not be moved"
  failed=$((failed + 1))
else
  expect reset_on_clear 1 'BENCH FAIL' $work/reset_on_clear.v
fi

expect no_netlist 1 'eco_gatesim: FAIL (cannot read' $work/missing.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
