#!/bin/bash
# Spare map of a small register block: the fix resolves with a decoy passed over, and bad fix files
# must fail for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco_spare_map
work=${CHECKS:-build/checks}/cases/eco_spare_map
rm -rf $work && mkdir -p $work
passed=0
failed=0
lefs=()
for vt in L R SL; do
  lefs+=(--lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done

# $1 case, $2 wanted exit, $3 text the output must hold, $4 fix file
expect() {
  local output status
  output=$(python3 flow/eco/spare_map.py --def $cases/regs.def --fix $4 "${lefs[@]}" \
    --liberty-dir "$FLOW_HOME/platforms/asap7/lib/NLDM" --tcl $work/$1.tcl --report $work/$1.json 2>&1)
  status=$?
  echo "$output" > $work/$1.out
  if [ "$status" -eq "$2" ] && grep -q -- "$3" <<< "$output"; then
    echo "ok $1: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $1: exit $status, wanted $2 with '$3'"
    sed 's/^/   | /' <<< "$output"
    failed=$((failed + 1))
  fi
}

# $1 case, then sed's expression, which must change the good fix file
edit() {
  sed "$2" $cases/lost.fix > $work/$1.fix
  if cmp -s $cases/lost.fix $work/$1.fix; then
    echo "FAILED $1: the edit changed nothing"
    failed=$((failed + 1))
    return 1
  fi
}

# The decoy beside the group equals ~rst on every pattern, but its cone also reads other_q, so the
# buffered copy of rst_q's output is taken.
expect good 0 'spare_map: 5 taps, 10 spares, 1 moved pins' $cases/lost.fix
if ! grep -q '^spare_map: tap run  *rst_far .*(2 of 3 nets that agreed on the patterns)' $work/good.out; then
  echo "FAILED good: tap run is not rst_far with the decoy passed over"
  failed=$((failed + 1))
fi

# taps
edit decoy_only 's/^tap run = not rst$/tap run = not rst at u_decoy/' \
  && expect decoy_only 1 'no net within 60.0 um carries tap run = not rst on every value .* (1 agreed on the patterns)' \
    $work/decoy_only.fix
edit no_carrier 's/^tap run = not rst$/tap run = not (rst or valid)/' \
  && expect no_carrier 1 'carries tap run .* (0 agreed on the patterns)' $work/no_carrier.fix
edit constant 's/^tap run = not rst$/tap run = rst and not rst/' \
  && expect constant 1 'tap run is constant on every pattern' $work/constant.fix
edit register_lost 's/^register valid valid_q/register valid valid_r/' \
  && expect register_lost 1 'no register valid_r' $work/register_lost.fix
edit pin_open 's|rdata_q\[5\]$_DFF_P_/D$|rdata_q[5]$_DFF_P_/SE|' \
  && expect pin_open 1 'pin rdata_q\[5\]$_DFF_P_/SE is on no net' $work/pin_open.fix

# spares
edit kit_short '$a gate spare_read NOR2xp67 A=status_n B=run' \
  && expect kit_short 1 'no NOR2xp67 left in spare_bank_2' $work/kit_short.fix
edit no_group 's/^group spare_bank_2$/group spare_bank_7/' \
  && expect no_group 1 'no spare group spare_bank_7' $work/no_group.fix
edit net_exists 's/^gate status_write NOR2xp67/gate zero NOR2xp67/' \
  && expect net_exists 1 'new net zero already exists' $work/net_exists.fix
edit unknown_signal 's/^gate lost_read NOR2xp67 A=status_n/gate lost_read NOR2xp67 A=status/' \
  && expect unknown_signal 1 'unknown signal status$' $work/unknown_signal.fix
edit unread_line '$a wire spare_read' && expect unread_line 1 'unread line: wire spare_read' $work/unread_line.fix

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
