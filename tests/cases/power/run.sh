#!/bin/bash
# Bad inputs for scripts/power_sources.py, scripts/check_power.py and scripts/drop_run.py, run through
# the rules of scripts/power.mk: each must fail, and for the right reason.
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
report top_bad laterite_trc "check_power laterite_trc: FAIL, 0 of 2 items passed"
report no_block laterite_trc "cannot read tests/cases/power/no_block/trc_capture/report.json"
report unparsed laterite_trc "cannot read Voltage '-nan'"
report no_pins laterite_trc "no node on u_sampler/VDDA"
report missing_net laterite_trc "cannot read $cases/missing_net/laterite_trc/ir/VDDA.voltage.csv"

# drop runs at the specification's SRAM figure
drop() {
  expect "$1" 1 "$3" check-power-drop SIGNOFF_REPORTS=$cases/$1 DROP_LEVELS=$2
}
drop sram_low trc_capture "fakeram_256x64 power  8 at 2.500 to 2.500 mW  8 at 3 mW or more  FAIL"
drop partition_low laterite_trc "trc_capture power  4 at 20.000 to 20.000 mW  4 at 24 mW or more  FAIL"
drop no_macro_power trc_capture "no figure macro_power_mw under the check power"
drop missing_column trc_capture "no column total_w"

# the partition's drop power for the top's include, only from a run with power and ir passed
include="$scratch/trc_capture_power.toml"
expect drop_include 0 "drop_run trc_capture_drop: wrote $include, trc_capture at 47.512 mW" drop-include \
  SIGNOFF_REPORTS=$cases/drop_run DROP_INCLUDE=$include
if ! grep -qx 'macro_mw.trc_capture = 47.512000' "$include" 2>/dev/null; then
  echo "FAILED drop_include: $include does not set macro_mw.trc_capture = 47.512000"
  failed=$((failed + 1))
fi
expect failed_ir 1 "the run ended FAIL, not PARTIAL" drop-include SIGNOFF_REPORTS=$cases/drop_run/failed_ir \
  DROP_INCLUDE="$scratch/failed_ir.toml"
expect only_ir 1 "the check power did not run" drop-include SIGNOFF_REPORTS=$cases/drop_run/only_ir \
  DROP_INCLUDE="$scratch/only_ir.toml"
expect no_drop_run 1 "cannot read $cases/drop_run/missing/trc_capture_drop/report.json" drop-include \
  SIGNOFF_REPORTS=$cases/drop_run/missing DROP_INCLUDE="$scratch/missing.toml"
for stale in failed_ir only_ir missing; do
  if [ -e "$scratch/$stale.toml" ]; then
    echo "FAILED $stale: the run did not pass, yet $scratch/$stale.toml was written"
    failed=$((failed + 1))
  fi
done

echo "power cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
