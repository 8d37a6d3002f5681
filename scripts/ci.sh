#!/bin/bash
# Landing checks: sign-off's function groups of both levels, the sticky-bit mutants, the packer and
# bank cases, the flow at full size, the spare cells, early sign-off on the placed levels, the
# floorplan check, equivalence of the last netlists and of both levels with release 1.3 and its
# stated changes, and the flow's slack and router gate.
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

# sticky-bit mutants of the RTL, and the packer and bank cases of the partition
step sticky-mutants make sticky-mutants
step packer-cases make packer-cases

# flow at full size, as far as each level goes, and the spare cells of each level
step flow make -k flow
step spare-report make spare-report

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
step bad-inputs make test-checks test-floorplan-check test-power-checks test-power-split test-lef-pins-check \
  test-spare-report test-sram-edges
step flow-gate python3 scripts/flow_gate.py --pending signoff/pending $levels
step equivalence make equiv
step release-patch make check-release-patch
step release-equivalence make equiv-release

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
