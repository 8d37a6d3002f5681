#!/bin/bash
# Spare report on the real layouts of both levels, which must pass, then on bad copies of them made
# by edit_def.py, which must fail for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/spares
work=${CHECKS:-build/checks}/cases/spares
cap_def=${SPARES_CAP_DEF:-build/trc_capture/spares.def}
top_def=${SPARES_TOP_DEF:-build/laterite_trc/final.def}
mkdir -p $work
asap7=$FLOW_HOME/platforms/asap7/lef
cell_lefs="$asap7/asap7_tech_1x_201209.lef $(for vt in L R SL; do echo $asap7/asap7sc7p5t_28_${vt}_1x_220121a.lef; done)
  $asap7/fakeram_256x64.lef"
top_lefs="$cell_lefs build/trc_capture/trc_capture.lef macros/trc_sampler/trc_sampler.lef"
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

# $1 case, $2 level, $3 DEF, $4 wanted exit, $5 text the output must hold, $6 settings
expect() {
  local output status lefs=$cell_lefs
  [ "$2" == laterite_trc ] && lefs=$top_lefs
  output=$(python3 scripts/spare_report.py --def $3 --settings ${6:-flow/$2/settings.tcl} \
    $(for lef in $lefs; do echo --lef $lef; done) --report $work/$1.txt 2>&1)
  status=$?
  echo "$output" | grep -- "$5" || echo "$output" | grep -E 'PASS|FAIL' | head -n 3
  verdict $1 $status "$output" $4 "$5"
}

# $1 case, $2 level, $3 DEF to edit, then the options of edit_def.py
edit() {
  local name=$1 level=$2 source=$3
  shift 3
  python3 $cases/edit_def.py $source $work/$name.def "$@" || { echo "FAILED $name: no bad copy"; failed=$((failed + 1)); }
}

# good layouts
expect good_capture trc_capture $cap_def 0 "spare_report: PASS 40 regions and 5 units"
expect good_top laterite_trc $top_def 0 "spare_report: PASS 27 regions and 2 units"

# one region without its group, through the make target, which must fail and still report both levels
edit region_lost trc_capture $cap_def --drop-group spare_grid_1_3
output=$(make --no-print-directory -s spare-report CHECKS=$work/region_lost SPARE_CAP_DEF=$work/region_lost.def \
  SPARE_TOP_DEF=$top_def 2>&1)
status=$?
[ "$status" -ne 0 ] && status=1
echo "$output" | grep -E 'PASS|FAIL'
verdict region_lost $status "$output" 1 "FAIL region 1,3 (65.03 62.02 82.00 81.97) lacks the kit: invx2 0 of 2"
[ -s $work/region_lost/spares_laterite_trc.txt ] || { echo "FAILED region_lost: no report of laterite_trc"; failed=$((failed + 1)); }

# a spare that a metal-only fix has taken: with the fix's map the report passes and counts it as taken,
# and a map that names a cell the layout lacks fails
edit taken_used trc_capture $cap_def --connect spare_grid_2_5_invx2_0 Y -
echo '{"cells": {"fixed": {"instance": "spare_grid_2_5_invx2_0"}}}' > $work/taken_used.json
echo '{"cells": {"fixed": {"instance": "spare_grid_2_5_invx2_9"}}}' > $work/taken_missing.json
for case in taken_used taken_missing; do
  output=$(python3 scripts/spare_report.py --def $work/taken_used.def --settings flow/trc_capture/settings.tcl \
    $(for lef in $cell_lefs; do echo --lef $lef; done) --taken $work/$case.json --report $work/$case.txt 2>&1)
  status=$?
  echo "$output" | grep -E 'PASS|FAIL|Taken' | head -n 3
  if [ $case == taken_used ]; then
    verdict $case $status "$output" 0 "Taken by a metal-only fix: 1 spares"
  else
    verdict $case $status "$output" 1 "FAIL taken spares missing from the layout: spare_grid_2_5_invx2_9"
  fi
done

# one of the bank's own groups lost
edit unit_short trc_capture $cap_def --drop-group spare_bank_1
expect unit_short trc_capture $work/unit_short.def 1 "FAIL unit bank: no group spare_bank_1"

edit top_unit_short laterite_trc $top_def --drop-group spare_arbiter_2
expect top_unit_short laterite_trc $work/top_unit_short.def 1 "FAIL unit arbiter: no group spare_arbiter_2"

# an output that drives a net
edit output_used trc_capture $cap_def --connect spare_grid_2_5_invx2_0 Y -
expect output_used trc_capture $work/output_used.def 1 "FAIL spare_grid_2_5_invx2_0/Y is an output and drives net"

# a spare input on functional logic, and one on no net
edit input_on_logic trc_capture $cap_def --move-pin spare_grid_0_0_nand2xp5_0 A -
expect input_on_logic trc_capture $work/input_on_logic.def 1 "FAIL spare_grid_0_0_nand2xp5_0/A is on net .*, driven by .*not by a spare tie cell alone"

edit input_open trc_capture $cap_def --move-pin spare_grid_0_0_nor2xp67_1 B none
expect input_open trc_capture $work/input_open.def 1 "FAIL spare_grid_0_0_nor2xp67_1/B is on no net"

# a spare flop on the clock, and one on another group's tie net
edit flop_clocked trc_capture $cap_def --move-pin spare_grid_2_5_sdfhx1_0 CLK clk
expect flop_clocked trc_capture $work/flop_clocked.def 1 "FAIL spare_grid_2_5_sdfhx1_0/CLK is on net clk, driven by PIN/clk"

edit flop_other_tie trc_capture $cap_def --move-pin spare_grid_2_5_sdfhx1_0 CLK spare_grid_2_6_tie_lo
expect flop_other_tie trc_capture $work/flop_other_tie.def 1 \
  "FAIL spare_grid_2_5_sdfhx1_0/CLK is on net spare_grid_2_6_tie_lo, not on its own tie net"

# a spare the legalizer may still move
edit not_fixed trc_capture $cap_def --status spare_marks_1_oai21xp5_0 PLACED
expect not_fixed trc_capture $work/not_fixed.def 1 "FAIL spare_marks_1_oai21xp5_0 is PLACED, not FIXED"

# settings and layouts that cannot be read
sed 's/^set spare_grid {4 10}/set spare_grid [list 4 10]/' flow/trc_capture/settings.tcl > $work/command_settings.tcl
expect command_settings trc_capture $cap_def 2 "FAIL cannot check the spares (.*cannot read" $work/command_settings.tcl
sed '/^set spare_unit_reach/d' flow/trc_capture/settings.tcl > $work/no_reach_settings.tcl
expect no_reach_settings trc_capture $cap_def 2 "FAIL cannot check the spares (.*no spare_unit_reach" $work/no_reach_settings.tcl
expect missing_def trc_capture $work/missing.def 2 "FAIL cannot check the spares (cannot read DEF"
head -n 2000 $cap_def > $work/truncated.def
expect truncated_def trc_capture $work/truncated.def 2 "FAIL cannot check the spares (the DEF ends inside a section"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
