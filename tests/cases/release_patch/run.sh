#!/bin/bash
# The stated change against rtl/: the committed patch must give rtl/ back from release 1.3's patched
# RTL, and an unstated edit, an unstated file, a stale patch, no patch and a checkout without git
# history must each fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${CHECKS:-build/checks}/cases/release_patch
patch=releases/1.4-sram-clock-gate.patch
rm -rf $work && mkdir -p $work
passed=0
failed=0

# $1 case, $2 wanted exit (0 or 1), $3 text the output must hold, then make's arguments
expect() {
  local name=$1 wanted=$2 pattern=$3 output status
  shift 3
  output=$(make --no-print-directory -s check-release-patch RELEASE_PATCH_DIR=$work/$name "$@" 2>&1)
  status=$?
  [ "$status" -ne 0 ] && status=1
  echo "$output" | grep -E '^(check-release-patch|diff|Only in)' | sed 's/^/  /' | cut -c1-200
  if [ "$status" -eq "$wanted" ] && echo "$output" | grep -q -- "$pattern"; then
    echo "ok $name: exit $status"
    passed=$((passed + 1))
  else
    echo "FAILED $name: exit $status, wanted $wanted with '$pattern'"
    failed=$((failed + 1))
  fi
}

expect as_committed 0 "^check-release-patch: PASS"

mkdir -p $work/edited && cp -r rtl $work/edited/
sed -i 's/localparam \[1:0\] HANDED = 2.d2;/localparam [1:0] HANDED = 2'"'"'d3;/' $work/edited/rtl/capture/trc_bank_ctrl.v
expect unstated_edit 1 "^diff -r .*rtl/capture/trc_bank_ctrl.v" RELEASE_PATCH_RTL=$work/edited/rtl

mkdir -p $work/added && cp -r rtl $work/added/
printf 'module trc_spare_gate (input a, output y);\n    assign y = a;\nendmodule\n' > $work/added/rtl/common/trc_spare_gate.v
expect unstated_file 1 "^Only in .*: trc_spare_gate.v" RELEASE_PATCH_RTL=$work/added/rtl

sed 's/^ \(    input rst,\)$/ \1 \/\/ reset/' $patch > $work/stale.patch
expect stale_patch 1 "stale.patch does not apply" RELEASE_CHANGES=$work/stale.patch

expect no_change 1 "is not release 1.3's patched RTL with no change" RELEASE_CHANGES=

output=$(GIT_DIR=$work/no_history make --no-print-directory -s check-release-patch RELEASE_PATCH_DIR=$work/no_history 2>&1)
status=$?
echo "$output" | grep '^check-release-patch' | sed 's/^/  /'
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'FAIL (commit .* git history)'; then
  echo "ok no_history: exit $status"
  passed=$((passed + 1))
else
  echo "FAILED no_history: exit $status, wanted a failure on the missing history"
  failed=$((failed + 1))
fi

echo "release patch cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
