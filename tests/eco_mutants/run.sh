#!/bin/bash
# Drain-mask mutants on the patched RTL, each against the bench's mask runs
#
# Usage: tests/eco_mutants/run.sh [MUTANT_LIST]   (JOBS=2 by default, at most 4)

set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/eco_mutants/mutants.txt}
jobs=${JOBS:-2}
work=build/eco_mutants
parts="mask_register mask_quantum mask_one mask_all mask_meet mask_resets"

make --no-print-directory eco-src > /dev/null
rm -rf "$work"
mkdir -p "$work"

# A copy of the patched sources with one mutation, or none for number 0, and one design file per part
prepare() {
  local number=$1 line=$2 folder=$work/$1
  mkdir -p "$folder"
  cp -r build/eco_drain_mask/src "$folder/src"
  python3 - "$folder" "$line" "$parts" <<'PY'
import json, sys
folder, line, parts = sys.argv[1], sys.argv[2], sys.argv[3].split()
if line:
    name, old, new = (field.replace("\\n", "\n") for field in line.split("\t"))
    path = f"{folder}/src/rtl/top/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to mutate is found {text.count(old)} times: {old!r}")
    open(path, "w").write(text.replace(old, new))
design = json.load(open("designs/laterite_trc_eco.json"))
for key in ("files",):
    design[key] = [f.replace("build/eco_drain_mask/src", f"{folder}/src") for f in design[key]]
design["bench"]["files"] = [f.replace("build/eco_drain_mask/src", f"{folder}/src") for f in design["bench"]["files"]]
for part in parts:
    design["bench"]["plusargs"] = [f"+test={part}"]
    json.dump(design, open(f"{folder}/{part}.json", "w"), indent=1)
PY
}

# Runs the parts in turn and stops at the first that fails. Prints the failing part, or nothing.
run_parts() {
  local folder=$work/$1
  for part in $parts; do
    if ! make --no-print-directory bench-sim BENCH_DESIGN="$folder/$part.json" BENCH_BUILD="$folder/sim_$part" \
         > "$folder/$part.log" 2>&1; then
      echo "$part"
      return
    fi
  done
}

# unmutated design first
prepare 0 ""
failed=$(run_parts 0)
if [ -n "$failed" ]; then
  echo "unmutated design fails $failed, see $work/0/$failed.log"
  exit 1
fi
echo "unmutated design passes: $parts"

# one background job per mutant, at most $jobs at a time
number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  prepare "$number" "$line"
  ( failed=$(run_parts "$number")
    echo "${failed:-none}" > "$work/$number/verdict" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.5; done
done < "$list"
wait

caught=0
survived=0
number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  verdict=$(cat "$work/$number/verdict")
  change=$(echo "$line" | cut -f1,3 | tr '\t' ' ')
  if [ "$verdict" = none ]; then
    survived=$((survived + 1))
    printf '%3d  SURVIVED         %s\n' "$number" "$change"
  else
    caught=$((caught + 1))
    printf '%3d  caught by %-13s %s\n' "$number" "$verdict" "$change"
  fi
done < "$list"

echo "$caught caught, $survived survived of $number"
[ "$survived" -eq 0 ]
