#!/bin/bash
# Bad abstracts for scripts/check_abstract.py: each must make it fail, and for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/abstract
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

inputs=(--def $cases/top.def --settings $cases/top_settings.tcl --tech-lef $cases/tech.lef
  --lef tests/cases/floorplan/east_unmirrored/blocks.lef --supply VDD --supply VSS)

expect() {
  local name=$1 wanted_status=$2 status=$3 detail=$4
  if [ "$status" -eq "$wanted_status" ] && [ -z "$detail" ]; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted_status $detail"
    failed=$((failed + 1))
  fi
}

# failed items of one abstract, against the list wanted
check_case() {
  local name=$1 abstract=$2 wanted_status=$3
  shift 3
  local output status found wanted detail=""
  output=$(python3 scripts/check_abstract.py --abstract "$abstract" "${inputs[@]}")
  status=$?
  echo "$output" | grep -v '^PASS'
  found=$(echo "$output" | sed -n 's/^FAIL \([^:]*\):.*/\1/p' | sort)
  wanted=$(printf '%s\n' "$@" | sed '/^$/d' | sort)
  [ "$found" == "$wanted" ] || detail="(failed items: $(echo $found | tr '\n' ','))"
  expect $name $wanted_status $status "$detail"
}

# the writer's own abstract of the small floorplan
python3 scripts/write_abstract.py "${inputs[@]}" --out $work/good.lef > $work/write.log
status=$?
cat $work/write.log
expect write 0 $status ""
check_case good $work/good.lef 0

# an M7 obstruction laid over the reserved track at x = 40.08 um
check_case reserved_track $cases/reserved_track.lef 1 "reserved M7 tracks free in the abstract"

# scan_out[0] moved to the east edge
check_case wrong_edge $cases/wrong_edge.lef 1 "abstract pins on their edges" "abstract pins where the DEF has them"

# the M7 obstruction over the sampler left out, so its reserved tracks are open
check_case open_keepout $cases/open_keepout.lef 1 "abstract keep-out"

# an abstract that is not there
output=$(python3 scripts/check_abstract.py --abstract $cases/missing.lef "${inputs[@]}")
status=$?
echo "$output" | tail -n 2
detail=""
echo "$output" | grep -q "cannot read abstract" || detail="(no read error)"
expect missing_abstract 2 $status "$detail"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
