#!/bin/bash
# Equivalence of a fixed netlist with its patched RTL, on a small fix made by hand: the netlist as
# fixed must pass, a copy with the sticky bit's reset term moved onto the clear must fail as not
# equivalent, and a stale synthesis, a spare map or a netlist that does not fit must fail before any
# proof.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_equiv
work=${CHECKS:-build/checks}/cases/eco_equiv
rm -rf $work && mkdir -p $work
passed=0
failed=0

# The options are make's own variables, so they are passed unexpanded.
proof() {
  local name=$1 netlist=$2 map=$3
  shift 3
  make --no-print-directory -s eco-equiv-fixed ECO_EQUIV_TOP=sticky ECO_EQUIV_DIR=$work/$name \
    ECO_EQUIV_NETLIST=$netlist ECO_EQUIV_MAP=$map ECO_EQUIV_RTL=$cases/sticky.v \
    ECO_EQUIV_SYNTH="-sdc $cases/sticky.sdc" \
    ECO_EQUIV_OPTIONS='$(addprefix --lib ,$(EQUIV_CELL_LIBS)) --clock clk $(EQUIV_SCAN_OPTIONS)' "$@" 2>&1
}

# $1 case, $2 wanted exit (0 or 1), $3 text the output must hold, then the netlist, the map and
# make's other arguments
expect() {
  local name=$1 wanted=$2 pattern=$3 output status
  shift 3
  output=$(proof $name "$@")
  status=$?
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep -E 'PASS|FAIL' | tail -n 1
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$pattern"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$pattern'"
    failed=$((failed + 1))
  fi
}

expect fixed 0 '^equiv sticky: PASS' $cases/fixed.v $cases/fix.json

# The fix's own synthesis must equal a fresh one of the patched RTL.
cp $work/fixed/synth.v $work/fix_synth.v 2>/dev/null
expect fix_synthesis 0 '^equiv sticky: PASS' $cases/fixed.v $cases/fix.json ECO_EQUIV_FLOW_SYNTH=$work/fix_synth.v
expect stale_synthesis 1 'FAIL (the patched RTL now synthesizes to another netlist' $cases/fixed.v $cases/fix.json \
  ECO_EQUIV_FLOW_SYNTH=$cases/fixed.v

# reset term on the clear
sed 's/spare_bank_2_nand2xp5_1 (.Y(lost_next_n), .A(run)/spare_bank_2_nand2xp5_1 (.Y(lost_next_n), .A(lost_clear)/' \
  $cases/fixed.v > $work/reset_on_clear.v
if cmp -s $cases/fixed.v $work/reset_on_clear.v; then
  echo "FAILED reset_on_clear: the connection could not be moved"
  failed=$((failed + 1))
else
  expect reset_on_clear 1 'exit 1, not equivalent' $work/reset_on_clear.v $cases/fix.json
fi

# a map whose flop the netlist lacks, and no netlist
sed 's/spare_bank_2_sdfhx1_0/spare_bank_2_sdfhx1_1/' $cases/fix.json > $work/other_flop.json
expect other_flop 1 'FAIL (the spare map does not fit the netlist)' $cases/fixed.v $work/other_flop.json
expect no_netlist 1 'FAIL (cannot read' $work/missing.v $cases/fix.json

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
