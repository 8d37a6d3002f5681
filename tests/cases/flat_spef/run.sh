#!/bin/bash
# Flat SPEF on bad inputs: one instance left out, a flat SPEF that is not there, and a partition
# SPEF in other units must all fail. The first two time the flat netlist of HANDOFF.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat_spef
handoff=${HANDOFF:-build/handoff}
work=${CHECKS:-build/checks}/cases/flat_spef
mkdir -p "$work"
passed=0
failed=0

# $1 case, $2 text the output must hold, then the command
expect() {
  local name=$1 text=$2
  shift 2
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output" | grep -E '^(flat_spef|MISMATCH)' | head -n 4
  if [ "$status" -ne 0 ] && echo "$output" | grep -q -- "$text"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted a failure with '$text'"
    failed=$((failed + 1))
  fi
}

check() {
  make --no-print-directory -s handoff-flat-spef-check HANDOFF="$handoff" HANDOFF_BUILT=1 "$@"
}

# u_capture_ne left out
python3 scripts/flat_spef.py write --top "$handoff/spef/laterite_trc.spef" --partition "$handoff/spef/trc_capture.spef" \
  --instance u_capture_sw --instance u_capture_se --instance u_capture_nw --out "$work/three.spef"
expect missing_instance "^MISMATCH" check HANDOFF_FLAT_SPEF="$work/three.spef" HANDOFF_LOGS="$work/missing_instance"
rm -f "$work/three.spef"

expect missing_file "cannot read $work/absent.spef" check HANDOFF_FLAT_SPEF="$work/absent.spef" \
  HANDOFF_LOGS="$work/missing_file"

expect other_units "C_UNIT differs" python3 scripts/flat_spef.py write --top "$handoff/spef/laterite_trc.spef" \
  --partition $cases/femtofarad.spef --instance u_capture_sw --out "$work/units.spef"
if [ -e "$work/units.spef" ] || [ -e "$work/units.spef.partial" ]; then
  echo "FAILED other_units: left a file behind"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
