#!/bin/bash
# Landing checks: sign-off's function groups of both levels and the ECO, the flow and the ECO at full
# size, early sign-off on the placed levels, the floorplan check, equivalence of the last netlists and
# the flow's slack and router gate.
set -uo pipefail
cd "$(dirname "$0")/.."

levels="trc_capture laterite_trc"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  echo "== $name"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/   | /'
  fi
}

# function groups
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
for level in $levels; do
  step "function-$level" signoff run "signoff/$level.toml" --only "$function_checks" --out "$out/$level.function"
done

# the drain-mask ECO's patched sources, and its function groups with the base levels'
step eco-sources make eco-src
step function-laterite_trc_eco signoff run signoff/laterite_trc_eco.toml --only "$function_checks" \
  --out "$out/laterite_trc_eco.function"

# flow at full size, as far as each level goes, then the ECO on the routed top and its [frozen] table
step flow make -k flow
step eco make eco eco-frozen

# early sign-off on what each level placed, else its netlist
for level in $levels; do
  placed="build/$level/placed.def"
  if [ ! -s "$placed" ]; then
    placed="build/$level/synth.v"
  fi
  step "early-$level" signoff run "signoff/$level.toml" --early "$placed" --out "$out/$level.early"
done

# own checks, and their bad-input cases
step sampler-views python3 scripts/check_sampler_views.py
step floorplan make check-floorplan
step checks make checks
step check-targets make check-targets
step bad-inputs make test-checks test-floorplan-check test-power-checks test-lef-pins-check test-eco-checks
step flow-gate python3 scripts/flow_gate.py --pending signoff/pending $levels
step equivalence make equiv
step eco-equivalence make eco-equiv

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
