#!/bin/bash
# Drain-mask mutants of the RTL, each run against the bench's mask parts
#
# Usage: tests/mask_mutants/run.sh [MUTANT_LIST]   (JOBS=2 by default, at most 4; MUTANTS_BUILD names the folder)

set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/mask_mutants/mutants.txt}
jobs=${JOBS:-2}
work=${MUTANTS_BUILD:-build/mask_mutants}
design=designs/laterite_trc.json
parts="mask_register mask_quantum mask_one mask_all mask_meet mask_resets"
seed=1
if [ "$jobs" -gt 4 ]; then jobs=4; fi

# The mask parts split the mask test, which the design file runs with the sticky test as +test=mask_sticky.
python3 -c "import json, sys; sys.exit('+test=mask_sticky' not in json.load(open('$design'))['bench']['plusargs'])" \
  || { echo "mask mutants: FAIL ($design has no +test=mask_sticky run)"; exit 1; }

# One copy of rtl/ and tb/ for the whole run, so that edits made meanwhile reach no mutant.
rm -rf "$work"
mkdir -p "$work/base"
cp -r rtl tb "$work/base/"

# A copy of the sources with one mutation, or none for number 0, and one design file per part
prepare() {
  local number=$1 line=$2 folder=$work/$1
  mkdir -p "$folder"
  cp -r "$work/base" "$folder/src"
  python3 - "$folder" "$line" "$design" "$parts" <<'PY'
import json, sys
folder, line, design_file, parts = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
if line:
    name, old, new = (field.replace("\\n", "\n") for field in line.split("\t"))
    path = f"{folder}/src/rtl/top/{name}"
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to mutate is found {text.count(old)} times: {old!r}")
    open(path, "w").write(text.replace(old, new))

def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        sys.exit(f"{design_file}: {path} lies outside rtl/ and tb/, so the copy would not hold it")
    return f"{folder}/src/{path}"

design = json.load(open(design_file))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for part in parts:
    design["bench"]["plusargs"] = [f"+test={part}"]
    json.dump(design, open(f"{folder}/{part}.json", "w"), indent=1)
PY
}

# Runs the parts in turn until one fails, and prints the verdict: survived, caught by a part that the
# bench failed (with its first failing group), or error where the bench never started.
run_parts() {
  local folder=$work/$1 part log group
  for part in $parts; do
    if ! make --no-print-directory -f tools/bench.mk bench-sim BENCH_DESIGN="$folder/$part.json" \
         BENCH_BUILD="$folder/sim_$part" BENCH_SEED=$seed > "$folder/$part.log" 2>&1; then
      log=$folder/sim_$part/sim_seed$seed/run_test_$part.log
      if [ -f "$log" ] && grep -q '^BENCH FAIL' "$log"; then
        group=$(grep -m1 '^FAIL ' "$log" | cut -c6- || true)
        echo "caught	$part	${group:-$(grep -m1 '^BENCH FAIL' "$log")}"
      else
        echo "error	$part	the bench did not run, see $folder/$part.log"
      fi
      return
    fi
  done
  echo "survived		"
}

# unmutated design first
prepare 0 ""
verdict=$(run_parts 0)
if [ "${verdict%%	*}" != survived ]; then
  echo "mask mutants: FAIL (the unmutated design does not pass: $verdict)"
  exit 1
fi
echo "unmutated design passes: $parts"

# one background job per mutant, at most $jobs at a time
number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  mkdir -p "$work/$number"
  if ! message=$(prepare "$number" "$line" 2>&1); then
    printf 'error\t-\tnot applied: %s\n' "$message" > "$work/$number/verdict"
    continue
  fi
  ( run_parts "$number" > "$work/$number/verdict" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.5; done
done < "$list"
wait

caught=0
survived=0
errors=0
number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  IFS=$'\t' read -r kind part detail < "$work/$number/verdict" || kind=error
  change=$(echo "$line" | cut -f1,3 | tr '\t' ' ')
  case "$kind" in
    caught)
      caught=$((caught + 1))
      printf '%3d  caught by %-13s %s\n       %s\n' "$number" "$part" "$change" "$detail" ;;
    survived)
      survived=$((survived + 1))
      printf '%3d  SURVIVED               %s\n' "$number" "$change" ;;
    *)
      errors=$((errors + 1))
      printf '%3d  ERROR %-17s %s\n       %s\n' "$number" "$part" "$change" "$detail" ;;
  esac
done < "$list"

echo "mask mutants: $caught caught, $survived survived, $errors not run, of $number"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$number" -gt 0 ]
