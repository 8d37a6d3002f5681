#!/bin/bash
# Equivalence of the partition's netlist with release 1.3: the netlist as built must pass with the
# SRAM clock gates and the packer mends stated, fail at the SRAM clock pins without the gates and
# fail without the packer mends (the prover may end there without an answer, which fails the check
# as well, so this case shows only that the check refuses the netlist), the netlist of a copy of rtl/
# with LINE_LOST moved from bit 5 to bit 6 of STATUS must fail as not equivalent, and pass once the
# move is stated to the reference as a change or as a module, while stated changes that do not fit
# and a checkout without git history must fail before any proof.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/equiv_release
work=${CHECKS:-build/checks}/cases/equiv_release
netlist=${RELEASE_NETLIST:-build/trc_capture/synth.v}
rm -rf $work && mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit (0 or 1), $3 text the verdict must hold, then make's arguments
expect() {
  local name=$1 wanted=$2 pattern=$3 output status
  shift 3
  output=$(make --no-print-directory -s equiv-release-trc_capture CHECKS=$work/$name "$@" 2>&1)
  status=$?
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep '^equiv-release' | tail -n 1 | cut -c1-200
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$pattern"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$pattern'"
    failed=$((failed + 1))
  fi
}

expect as_built 0 '^equiv-release trc_capture: PASS' RELEASE_NETLIST_trc_capture=$netlist
if [ "$failed" -ne 0 ]; then
  echo "the netlist as built does not pass, so the other cases say nothing"
  echo "$passed passed, $failed failed"
  exit 1
fi
expect unstated_gate 1 'not equivalent.*differs at .*u_sram.u_macro.clk' RELEASE_NETLIST_trc_capture=$netlist \
  RELEASE_CHANGES=releases/1.5-packer-faults.patch
# Without the packer mends the prover finds no relation between the packer's registers and ends
# with no answer (exit 2), or it finds the difference (exit 1): either fails the check.
expect unstated_packer 1 '^equiv-release trc_capture: FAIL (.* exit [12], \(not equivalent\|no answer\)' \
  RELEASE_NETLIST_trc_capture=$netlist \
  RELEASE_CHANGES=releases/1.4-sram-clock-gate.patch

# the moved bit, synthesized as the flow does
mkdir -p $work/moved
cp -r rtl $work/moved/
patch -s -d $work/moved -p1 < $cases/moved_line_lost.patch \
  && make --no-print-directory -s BUILD=$work/moved_build \
    CAP_RTL="$(echo $work/moved/rtl/capture/*.v $work/moved/rtl/common/*.v)" \
    $work/moved_build/trc_capture/synth.v > $work/moved_synth.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 5 $work/moved_synth.log
  echo "FAILED moved_line_lost: no netlist of the moved bit"
  failed=$((failed + 1))
else
  moved=RELEASE_NETLIST_trc_capture=$work/moved_build/trc_capture/synth.v
  expect moved_line_lost 1 'exit 1, not equivalent' $moved
  expect stated_change 0 '^equiv-release trc_capture: PASS' $moved \
    RELEASE_CHANGES="releases/1.4-sram-clock-gate.patch releases/1.5-packer-faults.patch $cases/moved_line_lost.patch"
  expect stated_module 0 '^equiv-release trc_capture: PASS' $moved \
    RELEASE_MODULES=$work/moved/rtl/capture/trc_cfg_regs.v
fi

# stated changes that do not fit
sed 's/26.d0, line_lost, bank_state/27'"'"'d0, line_lost, bank_state/' $cases/moved_line_lost.patch > $work/stale.patch
expect stale_change 1 'stale.patch does not apply to the RTL of' RELEASE_NETLIST_trc_capture=$netlist \
  RELEASE_CHANGES=$work/stale.patch
sed 's/^module trc_cfg_regs/module trc_cfg_registers/' rtl/capture/trc_cfg_regs.v > $work/trc_cfg_registers.v
expect unknown_module 1 'module trc_cfg_registers is defined in 0 files of the release' \
  RELEASE_NETLIST_trc_capture=$netlist RELEASE_MODULES=$work/trc_cfg_registers.v

# no git history
output=$(GIT_DIR=$work/no_history make --no-print-directory -s equiv-release-trc_capture CHECKS=$work/no_history \
  RELEASE_NETLIST_trc_capture=$netlist 2>&1)
status=$?
echo "$output" | grep '^equiv-release' | tail -n 1
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^equiv-release trc_capture: FAIL (commit .* git history)'; then
  echo "ok no_history: exit $status"
  passed=$((passed + 1))
else
  echo "FAILED no_history: exit $status, wanted a failure on the missing history"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
