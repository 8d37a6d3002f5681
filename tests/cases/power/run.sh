#!/bin/bash
# Bad inputs for scripts/power_sources.py and scripts/check_power.py, run through the rules of
# scripts/power.mk: each must fail, and for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/power
grid=$cases/grid
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# $1 case name, $2 0 if make must pass, 1 if it must fail, $3 text the output must hold, then make's arguments
expect() {
  local name=$1 wanted=$2 wanted_text=$3
  shift 3
  local output status
  output=$(make --no-print-directory -f scripts/power.mk BUILD=build POWER_CHECKS="$scratch" "$@" 2>&1)
  status=$?
  echo "$output" | grep -v '^make' | sed 's/^/  /'
  if [ $((status != 0)) -eq "$wanted" ] && grep -qF -- "$wanted_text" <<< "$output"; then
    echo "ok $name: make exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: make exit $status, wanted $([ "$wanted" -eq 1 ] && echo a failure || echo a pass) and '$wanted_text'"
    failed=$((failed + 1))
  fi
}

# feed points
sources() {
  expect "$1" "$2" "$3" power-sources BUMP_LIST="$4" BUMP_GRID_DEF="${5:-$grid/grid.def}" \
    POWER_SOURCES="$scratch/$1.toml"
}
sources good_grid 0 "3 VDD, 2 VSS, 4 VDDA feed points" $grid/bumps.txt
sources three_vdda 1 "3 VDDA bumps, not 4" $grid/three_vdda.txt
sources bad_pitch 1 "rows at 50.000 and 85.000 um are not 40 um apart" $grid/bad_pitch.txt
sources unparsed_bump 1 "unparsed.txt:6: cannot read 'VDD M9 46.800'" $grid/unparsed.txt
sources moved_strap 1 "VSS bump at (54.800, 10.000) on M9 is over no strap of its net" $grid/bumps.txt \
  $grid/moved_strap.def
sources missing_grid 1 "cannot read DEF" $grid/bumps.txt $grid/missing.def
expect stale_table 1 "stale.power.toml is stale" check-power-sources BUMP_LIST=$grid/bumps.txt \
  BUMP_GRID_DEF=$grid/grid.def POWER_SOURCES=$grid/stale.power.toml

# power and IR reports
report() {
  expect "$1" 1 "$3" check-power SIGNOFF_REPORTS=$cases/$1 POWER_LEVELS=$2
}
report sram_low trc_capture "fakeram_256x64 power  8 at 2.520 to 3.924 mW  8 at 3 mW or more  FAIL"
report top_bad laterite_trc "check_power laterite_trc: FAIL, 1 of 3 items passed"
report no_block laterite_trc "cannot read tests/cases/power/no_block/trc_capture/report.json"
report missing_column trc_capture "no column total_w"
report unparsed laterite_trc "cannot read Voltage '-nan'"
report no_pins laterite_trc "no node on u_sampler/VDDA"
report missing_net laterite_trc "cannot read $cases/missing_net/laterite_trc/ir/VDDA.voltage.csv"

echo "power cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
