#!/bin/bash
# Bad inputs for the ECO's cone patch and [frozen] table: each must fail, and the good ones pass.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/eco
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
lefs=()
for vt in L R SL; do
  lefs+=(--lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef")
done

expect() {
  local name=$1 wanted=$2 pattern=$3
  shift 3
  local output status
  output=$("$@" 2>&1)
  status=$?
  if [ "$status" -eq "$wanted" ] && grep -q -- "$pattern" <<< "$output"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$pattern'"
    sed 's/^/   | /' <<< "$output"
    failed=$((failed + 1))
  fi
}

cones() {
  python3 flow/eco/cones.py --base $cases/base.v --patched "$1" --registers "$2" --top t --prefix eco \
    --tcl "$work/cones.tcl" --report "$work/cones.json" "${lefs[@]}"
}

frozen() {
  python3 scripts/eco_frozen.py --start start.def --removed $cases/removed.txt --cones $cases/cones.json \
    --flops "$1" --generator test --out "$work/frozen.toml" "${@:2}"
}

# cones
expect cones-good 0 '1 registers changed, 1 added, 2 gates' cones $cases/patched.v $cases/registers.txt
expect cones-pattern-matches-nothing 1 'no register matches' cones $cases/patched.v $cases/no_match.txt
expect cones-register-lost 1 'registers of the release are gone' cones $cases/lost_register.v $cases/registers.txt

# frozen table
expect frozen-good 0 '1 new flops and 1 removed gates' frozen 'r2*'
cp "$work/frozen.toml" "$work/committed.toml"
expect frozen-matches 0 'matches the ECO' frozen 'r2*' --check "$work/committed.toml"
sed -i 's/"g1",/"g7",/' "$work/committed.toml"
expect frozen-stale 1 'differs from the ECO' frozen 'r2*' --check "$work/committed.toml"
expect frozen-flops-missed 1 'names 0 of the 1 new flops' frozen 'r3*'
expect frozen-flops-too-wide 1 'also names removed gates' frozen '*'

echo "eco checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
