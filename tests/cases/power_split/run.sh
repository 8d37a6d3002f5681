#!/bin/bash
# The power split on a small level that adds up, with and without an SRAM clock gate, and the SRAM
# activity check on a monitor log that agrees with its activity, then both on bad copies, each of
# which must fail for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
good=tests/cases/power_split/good
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# $1 case, $2 wanted exit, $3 text the output must hold, $4 sign-off folder
expect() {
  local output status
  output=$(python3 scripts/power_split.py --report "$4" --name "$1" --liberty $good/sram.lib 2>&1)
  status=$?
  echo "$output" | grep -E "power_split $1: (PASS|FAIL)" | sed 's/^/  /'
  if [ $status -eq "$2" ] && grep -qF -- "$3" <<< "$output"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    failed=$((failed + 1))
  fi
}

# $1 case: a copy of the good level to spoil
copy() {
  cp -r $good "$scratch/$1"
  echo "$scratch/$1"
}

expect good 0 "power_split good: PASS, rows 2.166 mW against sign-off 2.166 mW" $good

folder=$(copy truncated_table)
head -n 4 $good/power/instances.tsv > $folder/power/instances.tsv
expect truncated_table 1 "FAIL, rows 2.163 mW against sign-off 2.166 mW (-0.170%, at most 0.1%)" $folder

folder=$(copy missing_column)
cut -f 1-5 $good/power/instances.tsv > $folder/power/instances.tsv
expect missing_column 1 "instances.tsv: no column total_w" $folder

folder=$(copy short_row)
sed -i '5s/\t[^\t]*$//' $folder/power/instances.tsv
expect short_row 1 "instances.tsv:5: 5 fields, the header has 6" $folder

folder=$(copy unassigned)
printf '_000009_\tINVx1_ASAP7_75t_R\t1e-09\t1e-09\t1e-09\t3e-09\n' >> $folder/power/instances.tsv
expect unassigned 1 "1 instances in no row: _000009_" $folder

folder=$(copy missing_activity)
rm $folder/activity/activity.tcl
expect missing_activity 1 "cannot read $folder/activity/activity.tcl" $folder

folder=$(copy unparsed_activity)
sed -i 's/{2e+09 0.5}$/{2e+09 half}/' $folder/activity/activity.tcl
expect unparsed_activity 1 "activity.tcl:1: cannot read" $folder

folder=$(copy missing_clock_pin)
sed -i '/value\\\[1\\\]\\$_DFF_P_.CLK/d' $folder/activity/activity.tcl
expect missing_clock_pin 1 "activity has no pin u_count.value[1]\$_DFF_P_.CLK" $folder

# an SRAM behind a clock gate of its own, through a buffer, has a row apart from the register gates
gated=tests/cases/power_split/gated
expect gated 0 "SRAM clock gates (ICG at the SRAM clock pins)          1     0.002" $gated
expect gated_rows 0 "power_split gated_rows: PASS, rows 0.369 mW against sign-off 0.369 mW" $gated

folder="$scratch/gate_shared"
cp -r $gated $folder
sed -i -e 's/( u_gate.u_icg GCLK ) ( u_hold.data\$_DFFE_PP_ CLK )/( u_gate.u_icg GCLK )/' \
  -e 's/u_macro clk ) + USE CLOCK ;/u_macro clk ) ( u_hold.data$_DFFE_PP_ CLK ) + USE CLOCK ;/' $folder/layout/final.def
expect gate_shared 1 "clock gate u_bank.g_bank[0].u_sram_gate.u_icg drives 1 SRAM clock pins and 1 other pins" $folder

# SRAM activity of a monitor log against a small partition's sign-off activity
sram=tests/cases/power_split/sram

# $1 case, $2 wanted exit, $3 text the output must hold, $4 monitor log
activity() {
  local output status
  output=$(python3 tests/power/sram_activity.py --log "$4" --report $sram/report \
    --instance laterite_trc_tb.dut.u_capture_sw --liberty $good/sram.lib 2>&1)
  status=$?
  echo "$output" | grep -E "sram_activity: (PASS|FAIL)" | sed 's/^/  /'
  if [ $status -eq "$2" ] && grep -qF -- "$3" <<< "$output"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    failed=$((failed + 1))
  fi
}

activity sram_good 0 "sram_activity: PASS, the counts of u_capture_sw and sign-off's duty and toggles differ by 0.0" \
  $sram/run.log

sed 's/instance run g_bank\[0\].g_sram\[2\] cycles 100 write 10 read 10/instance run g_bank[0].g_sram[2] cycles 100 write 12 read 8/' \
  $sram/run.log > "$scratch/disagree.log"
activity sram_disagree 1 "sram_activity: FAIL, the counts of u_capture_sw and sign-off's duty and toggles differ by 2.0" \
  "$scratch/disagree.log"

sed 's/^BENCH PASS$/BENCH FAIL: 1 errors, first: drain/' $sram/run.log > "$scratch/bench_failed.log"
activity sram_bench_failed 1 "the bench did not pass" "$scratch/bench_failed.log"

grep -v 'instance run g_bank\[1\].g_sram\[3\]' $sram/run.log > "$scratch/missing_line.log"
activity sram_missing_line 1 "has no instance run line for g_bank[1].g_sram[3]" "$scratch/missing_line.log"

sed 's/write 5 read 5 idle 90/write 5 read 5 idle 91/' $sram/run.log > "$scratch/bad_sum.log"
activity sram_bad_sum 1 "write, read and idle do not add up to 100 cycles" "$scratch/bad_sum.log"

echo "power split cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
