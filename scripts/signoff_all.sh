#!/bin/bash
# Whole sign-off: rebuild both levels, run the sign-off command on each, and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

cores=${SIGNOFF_CORES:-6}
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

# one whole sign-off run at a time
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from these runs.
step signoff-trc_capture signoff run signoff/trc_capture.toml -j "$cores" ${SIGNOFF_FLAGS:-}
step signoff-laterite_trc signoff run signoff/laterite_trc.toml -j "$cores" ${SIGNOFF_FLAGS:-}

# own checks
step checks make checks
step signoff-own make signoff-own
step check-power make check-power
step measured-report make measured-report
step check-targets make check-targets
step floorplan make check-floorplan

# release 1.2: the new top netlist against release 1.1's function, the spare cells of both levels
# and the drain-mask mutants
step equiv-release make equiv-release
step spare-report make spare-report
step mask-mutants make mask-mutants

# release 1.3: the metal-only fix on both levels, its sign-off and its own checks
step eco make eco eco-matched eco-gds eco-views
step signoff-trc_capture_eco signoff run signoff/trc_capture_eco.toml -j "$cores" ${SIGNOFF_FLAGS:-}
step signoff-laterite_trc_eco signoff run signoff/laterite_trc_eco.toml -j "$cores" ${SIGNOFF_FLAGS:-}
step eco-checks make eco-checks
step signoff-own-eco make signoff-own-eco
step eco-gatesim make eco-gatesim
step eco-power make eco-check-power
step eco-measured-report make eco-measured-report
step eco-targets make eco-check-targets
step eco-equiv make eco-equiv
step test-eco-equiv make test-eco-equiv
step test-eco-gatesim make test-eco-gatesim
step sticky-mutants make sticky-mutants

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
