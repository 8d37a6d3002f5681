#!/bin/bash
# Bad inputs for scripts/check_targets.py: each must make it fail, and for the right reason.
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/targets
passed=0
failed=0

# $1 case name, $2 wanted exit status, $3 text the output must hold, then the DEF
expect() {
  local name=$1 wanted_status=$2 wanted_text=$3 def=$4
  local output status
  output=$(python3 scripts/check_targets.py --level "$name=$def" --macro fakeram_256x64 --max-slvt-pct 32 2>&1)
  status=$?
  echo "$output" | sed 's/^/  /'
  if [ "$status" -eq "$wanted_status" ] && grep -qF -- "$wanted_text" <<< "$output"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted_status and '$wanted_text'"
    failed=$((failed + 1))
  fi
}

expect slvt_heavy 1 "40.0%    32%    FAIL" $cases/slvt_heavy.def
expect unknown_master 2 "sky130_fd_sc_hd__and2_1 (1)" $cases/unknown_master.def
expect short_section 2 "8 components read, the header gives 9" $cases/short_section.def
expect missing_def 2 "cannot read DEF" $cases/missing.def

echo "targets cases: $passed passed, $failed failed"
[ $failed -eq 0 ]
