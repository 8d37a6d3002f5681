#!/usr/bin/env bash
# Expects the view check to pass on fresh views and to fail, with the listed faults, once the bad patch is in.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

python3 "$root/scripts/sampler_views.py" --out "$work/views"
python3 "$root/scripts/check_sampler_views.py" --views "$work/views"

# bad views
patch -s -d "$work/views" -p1 < "$here/bad_views.patch"
status=0
python3 "$root/scripts/check_sampler_views.py" --views "$work/views" > "$work/bad.log" || status=$?
cat "$work/bad.log"
if [ "$status" -ne 1 ]; then
  echo "sampler views case: the check exited $status on the bad views, not 1"
  exit 1
fi
grep '^FAULT' "$work/bad.log" | diff "$here/expected_faults.txt" -
echo "sampler views case: 1 passed, 0 failed"
