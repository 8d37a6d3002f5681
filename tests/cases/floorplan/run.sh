#!/bin/bash
# Bad inputs for scripts/check_floorplan.py: each must make it fail, and for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/floorplan
base=$cases/east_unmirrored
passed=0
failed=0

run_check() {
  local partition=${3:-$base/partition.def}
  python3 scripts/check_floorplan.py --top "$1" --partition $partition \
    --partition-floorplan $base/partition.def --top-settings "$2" \
    --partition-settings $base/partition_settings.tcl --lef $cases/tech.lef --lef $base/blocks.lef
}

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

# an east partition in R0 and a full set of M7 tracks
output=$(run_check $base/top.def $base/top_settings.tcl)
status=$?
echo "$output"
found=$(echo "$output" | sed -n 's/^FAIL \([^:]*\):.*/\1/p' | sort)
wanted=$(sort $base/expected.txt)
detail=""
[ "$found" == "$wanted" ] || detail="(failed items: $(echo $found | tr '\n' ','))"
expect east_unmirrored 1 $status "$detail"

# a settings line that is not a plain 'set'
output=$(run_check $base/top.def $cases/bad_settings/top_settings.tcl)
status=$?
echo "$output" | tail -n 2
detail=""
echo "$output" | grep -q "cannot read 'channel_max 14.0'" || detail="(no read error)"
expect bad_settings 2 $status "$detail"

# a placed DEF that is not there
output=$(run_check $cases/missing/top.def $base/top_settings.tcl)
status=$?
echo "$output" | tail -n 2
detail=""
echo "$output" | grep -q "cannot read DEF" || detail="(no read error)"
expect missing_def 2 $status "$detail"

# a chain input that also feeds a functional buffer, ahead of the chain's own buffer
output=$(run_check $base/top.def $base/top_settings.tcl $cases/chain_branch/partition.def)
status=$?
echo "$output" | grep 'scan chains of trc_capture'
detail=""
echo "$output" | grep -q '^PASS scan chains of trc_capture' || detail="(chain not followed)"
expect chain_branch 1 $status "$detail"

# the same chain with the buffer's output left open
output=$(run_check $base/top.def $base/top_settings.tcl $cases/chain_branch/broken.def)
status=$?
echo "$output" | grep 'scan chains of trc_capture'
detail=""
echo "$output" | grep -q '^FAIL scan chains of trc_capture' || detail="(broken chain passed)"
expect chain_broken 1 $status "$detail"

# a sample wire that ends on its own sampler pin, then one that runs on into the sampler
for variant in own_pin past_pin; do
  output=$(run_check $cases/sample_wire/$variant.def $base/top_settings.tcl)
  status=$?
  echo "$output" | grep 'over the sampler and its halo'
  detail=""
  if [ $variant == own_pin ]; then
    echo "$output" | grep -q '^PASS nothing of ours below M8' || detail="(wire on its pin refused)"
  else
    echo "$output" | grep -q '^FAIL nothing of ours below M8' || detail="(wire into the sampler passed)"
  fi
  expect sample_wire_$variant 1 $status "$detail"
done

# a sampler above the die's edge: a probe wire straight under its pin, then one that jogs beside it
for variant in straight jog; do
  output=$(run_check $cases/south_gap/$variant.def $cases/south_gap/top_settings.tcl)
  status=$?
  echo "$output" | grep -E 'sampler place|under the sampler|over the sampler and its halo'
  detail=""
  echo "$output" | grep -q '^PASS sampler place' || detail="(sampler above the edge refused)"
  echo "$output" | grep -q '^PASS routing blockages under the sampler' || detail="(strip blockages refused)"
  echo "$output" | grep -q '^PASS south pins under' || detail="(port under its pin refused)"
  if [ $variant == straight ]; then
    echo "$output" | grep -q '^PASS nothing of ours below M8' || detail="(straight wire refused)"
  else
    echo "$output" | grep -q '^FAIL nothing of ours below M8' || detail="(jog beside the pin passed)"
  fi
  expect south_gap_$variant 1 $status "$detail"
done

# M7 straps on our own tracks, then the same straps 16 nm west, where VDD comes within 16 nm of a
# minimum-width chip wire on the reserved track at 1.296 um
for variant in on_grid off_grid; do
  output=$(run_check $cases/m7_straps/$variant.def $base/top_settings.tcl)
  status=$?
  echo "$output" | grep 'reserved M7 tracks empty'
  detail=""
  if [ $variant == on_grid ]; then
    echo "$output" | grep -q '^PASS reserved M7 tracks empty' || detail="(straps on our tracks refused)"
  else
    echo "$output" | grep -q '^FAIL reserved M7 tracks empty: 1 shapes on them, such as VDD from x 1.328' \
      || detail="(strap beside a reserved track passed)"
  fi
  expect m7_straps_$variant 1 $status "$detail"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
