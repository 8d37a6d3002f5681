#!/bin/bash
# Changed pins for make check-lef-pins: each must make it fail, and for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/lef_pins
reference=$cases/top_pins.lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# $1 case, $2 pass or fail, $3 the one DIFF or lef_pins line wanted, $4 abstract to compare
expect() {
  local name=$1 wanted=$2 text=$3 abstract=$4
  local output status verdict=pass found
  output=$(make --no-print-directory -s check-lef-pins LEF_PINS_REF=$reference LEF_PINS_NEW="$abstract" 2>&1)
  status=$?
  echo "$output" | grep -E '^(DIFF|lef_pins)'
  [ "$status" -eq 0 ] || verdict=fail
  if [ "$wanted" == pass ]; then
    found=$(echo "$output" | grep '^lef_pins: PASS')
  else
    found=$(echo "$output" | grep -E '^DIFF|^lef_pins: cannot')
  fi
  if [ "$verdict" == "$wanted" ] && [[ "$found" == "$text"* ]] && [ "$(echo "$found" | wc -l)" -eq 1 ]; then
    echo "ok $name: $verdict"
    passed=$((passed + 1))
  else
    echo "FAILED $name: $verdict, wanted $wanted with exactly '$text'"
    failed=$((failed + 1))
  fi
}

# $1 case, then the sed program that makes its abstract from the reference
variant() {
  local name=$1 program=$2
  sed -e "$program" $reference > $work/$name.lef
  if cmp -s $reference $work/$name.lef; then
    echo "FAILED $name: the edit changed nothing"
    failed=$((failed + 1))
  fi
}

expect same pass "lef_pins: PASS, 7 pins with 9 shapes alike" $reference

# the same shapes written with other digits
variant digits 's/RECT 128.688 0 128.712 0.24/RECT 128.6880 0.000 128.7120 0.2400/'
expect digits pass "lef_pins: PASS" $work/digits.lef

# probe[0] moved east to the next probe slot, 0.432 um away
variant moved '/PIN probe\[0\]/,/END probe\[0\]/s/RECT 128.688 0 128.712 0.24/RECT 129.12 0 129.144 0.24/'
expect moved fail "DIFF pin probe[0]: rectangle moved on M5 from 128.688 0 128.712 0.24 to 129.12 0 129.144 0.24" \
  $work/moved.lef

variant renamed 's/scan_in\[0\]/scan_in_0/'
expect renamed fail "DIFF pin scan_in[0] renamed to scan_in_0" $work/renamed.lef

variant missing '/PIN test_mode/,/END test_mode/d'
expect missing fail "DIFF pin test_mode missing from the new abstract" $work/missing.lef

variant layer '/PIN scan_out\[0\]/,/END scan_out\[0\]/s/LAYER M3/LAYER M4/'
expect layer fail "DIFF pin scan_out[0]: RECT 240.48 420.083 240.498 420.12 changed layer from M3 to M4" \
  $work/layer.lef

expect unreadable fail "lef_pins: cannot read $work/absent.lef" $work/absent.lef

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
