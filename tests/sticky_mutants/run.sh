#!/bin/bash
# Mutants of the sticky STATUS bits, each run against the bench's sticky parts
#
# Usage: tests/sticky_mutants/run.sh [MUTANT_LIST]   (JOBS=2 by default, at most 4; MUTANTS_BUILD names the folder)

set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/sticky_mutants/mutants.txt}
jobs=${JOBS:-2}
work=${MUTANTS_BUILD:-build/sticky_mutants}
design=designs/laterite_trc.json
parts="sticky_stall sticky_lost sticky_resets"
seed=1
if [ "$jobs" -gt 4 ]; then jobs=4; fi

# The parts split the sticky test, which the top's design file runs with the mask test as +test=mask_sticky.
python3 -c "import json, sys; sys.exit('+test=mask_sticky' not in json.load(open('$design'))['bench']['plusargs'])" \
  || { echo "sticky mutants: FAIL ($design has no +test=mask_sticky run)"; exit 1; }

# One copy of rtl/ and tb/ for the whole run, so that edits made meanwhile reach no mutant.
rm -rf "$work"
mkdir -p "$work/base"
cp -r rtl tb "$work/base/"

# sources with one mutant, or none for number 0, and a design file for each part
prepare() {
  local number=$1 line=$2 folder=$work/$1
  mkdir -p "$folder"
  cp -r "$work/base" "$folder/src"
  python3 - "$folder" "$line" "$design" "$parts" <<'PY'
import json, sys
folder, line, design_file, parts = sys.argv[1:5]
if line:
    fields = [field.replace("\\n", "\n") for field in line.split("\t")]
    name, pairs = fields[0], fields[1:]
    if not pairs or len(pairs) % 2:
        sys.exit(f"{name}: the line needs pairs of old and new text")
    path = f"{folder}/src/rtl/{name}"
    text = open(path).read()
    for old, new in zip(pairs[0::2], pairs[1::2]):
        if text.count(old) != 1:
            sys.exit(f"{name}: the text to mutate is found {text.count(old)} times: {old!r}")
        text = text.replace(old, new)
    open(path, "w").write(text)

def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        sys.exit(f"{design_file}: {path} lies outside rtl/ and tb/")
    return f"{folder}/src/{path}"

design = json.load(open(design_file))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for part in parts.split():
    design["bench"]["plusargs"] = [f"+test={part}"]
    json.dump(design, open(f"{folder}/{part}.json", "w"), indent=1)
PY
}

# Runs the parts in turn until one fails. Prints survived, caught with the part and its first failing
# group, or error when the bench never ran.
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

prepare 0 ""
verdict=$(run_parts 0)
if [ "${verdict%%	*}" != survived ]; then
  echo "sticky mutants: FAIL (the unmutated design does not pass: $verdict)"
  exit 1
fi
echo "unmutated design passes: $parts"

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
  change=$(echo "$line" | cut -f1,3 | tr '\t' ' ' | cut -c1-110)
  case "$kind" in
    caught)
      caught=$((caught + 1))
      printf '%3d  caught by %-14s %s\n       %s\n' "$number" "$part" "$change" "$detail" ;;
    survived)
      survived=$((survived + 1))
      printf '%3d  SURVIVED                 %s\n' "$number" "$change" ;;
    *)
      errors=$((errors + 1))
      printf '%3d  ERROR %-18s %s\n       %s\n' "$number" "$part" "$change" "$detail" ;;
  esac
done < "$list"

echo "sticky mutants: $caught caught, $survived survived, $errors not run, of $number"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$number" -gt 0 ]
