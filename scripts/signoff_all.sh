#!/bin/bash
# Whole sign-off: rebuild both levels, run the sign-off command on each, and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-8}
out=build/signoff
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s)"
  fi
  grep -E '^SIGNOFF|passed, [0-9]+ failed' "$out/$name.log" | tail -n 3 | sed 's/^/   | /'
}

# layouts of both levels, the partition first since the top is built on its views
step flow make flow

# SRAM clock edges against the lines drained, and the clock-gate mutants
# They simulate the RTL alone and take about half an hour, so they run beside the sign-off runs, two
# bench builds at a time, and report at the end.
rtl_steps() {
  step sram-gate-check make sram-gate-check
  step sram-gate-mutants env JOBS=2 make sram-gate-mutants
  echo "$passed $failed ${failures[*]}" > "$out/rtl_steps.result"
}
rm -f "$out/rtl_steps.result"
(passed=0; failed=0; failures=(); rtl_steps) > "$out/rtl_steps.out" 2>&1 &
rtl_pid=$!

# one whole sign-off run at a time
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
step signoff-trc_capture signoff run signoff/trc_capture.toml -j "$cores" ${SIGNOFF_FLAGS:-}
step signoff-laterite_trc signoff run signoff/laterite_trc.toml -j "$cores" ${SIGNOFF_FLAGS:-}

# own checks
step packer-cases make packer-cases
step checks make checks
step signoff-own make signoff-own
step check-power make check-power
step drop-trc_capture make drop-trc_capture
step drop-laterite_trc make drop-laterite_trc
step measured-report make measured-report
step check-targets make check-targets
step floorplan make check-floorplan

# both netlists against release 1.3's function and its stated change, the spare cells of both levels,
# and the drain-mask and sticky-bit mutants
step release-patch make check-release-patch
step equiv-release make equiv-release
step spare-report make spare-report
step mask-mutants make mask-mutants
step sticky-mutants make sticky-mutants

# the RTL steps that ran beside
wait $rtl_pid
cat "$out/rtl_steps.out"
if [ -s "$out/rtl_steps.result" ]; then
  read -r rtl_passed rtl_failed rtl_failures < "$out/rtl_steps.result"
  passed=$((passed + rtl_passed))
  failed=$((failed + rtl_failed))
  if [ -n "${rtl_failures:-}" ]; then
    failures+=($rtl_failures)
  fi
else
  failed=$((failed + 1))
  failures+=("rtl-steps")
  echo "== rtl-steps: FAIL (no result)"
fi

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
