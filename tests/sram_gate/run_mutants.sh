#!/bin/bash
# SRAM clock-gate mutants, each run through the workload with the edge monitor
#
# Usage: tests/sram_gate/run_mutants.sh [MUTANT_LIST]   (JOBS=3 by default, at most 3; MUTANTS_BUILD names the folder)

set -euo pipefail
cd "$(dirname "$0")/../.."

list=${1:-tests/sram_gate/mutants.txt}
jobs=${JOBS:-3}
work=${MUTANTS_BUILD:-build/sram_gate}
design=designs/laterite_trc.json
if [ "$jobs" -gt 3 ]; then jobs=3; fi

# Each build takes 4 threads, so three at a time keep to 12.
build_threads=4

# One copy of rtl/ and tb/ for the whole run, so that edits made meanwhile reach no mutant.
rm -rf "$work/base"
mkdir -p "$work/base"
cp -r rtl tb "$work/base/"

# A mutant keeps its folder from run to run, and a source is written only when its text changes, so
# the bench is built again only for a changed mutant.
prepare() {
  local folder=$1 line=$2
  python3 - "$work/base" "$folder" "$line" "$design" <<'PY'
import json, sys
from pathlib import Path
base, folder, line, design_file = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4]

fields = [field.replace("\\n", "\n") for field in line.split("\t")]
name, pairs = fields[0], fields[1:]
if not pairs or len(pairs) % 2:
    sys.exit(f"{name}: the line needs pairs of old and new text")
texts = {}
for path in base.rglob("*"):
    if path.is_file():
        texts[path.relative_to(base)] = path.read_text()
target = Path("rtl") / name
if target not in texts:
    sys.exit(f"{name}: no such file under rtl/")
text = texts[target]
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"{name}: the text to mutate is found {text.count(old)} times: {old!r}")
    text = text.replace(old, new)
texts[target] = text

def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        sys.exit(f"{design_file}: {path} lies outside rtl/ and tb/")
    return str(folder / "src" / path)

design = json.load(open(design_file))
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
texts[Path("design.json")] = json.dumps(design, indent=1) + "\n"

source = folder / "src"
kept = {source / path for path in texts if path.name != "design.json"} | {folder / "design.json"}
if source.exists():
    for path in source.rglob("*"):
        if path.is_file() and path not in kept:
            path.unlink()
for path, text in texts.items():
    out = folder / path if path.name == "design.json" else source / path
    if out.is_file() and out.read_text() == text:
        continue
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
PY
}

# Prints caught with the bench or the check and the first reason, survived, or error when the bench
# was never built or run. The design file is left out for the unmutated RTL.
run_mutant() {
  local folder=$1 design_file=${2:-} reason
  rm -f "$folder/run.log" "$folder/check.log"
  if make --no-print-directory sram-gate-check ${design_file:+BENCH_DESIGN="$design_file"} SRAM_GATE_DIR="$folder" \
       THREADS=$build_threads > "$folder/make.log" 2>&1; then
    echo "survived		"
  elif grep -q '^sram_edges: FAIL, .*the bench did not pass' "$folder/check.log" 2>/dev/null; then
    reason=$(grep -m1 '^sram_edges: FAIL' "$folder/check.log" | sed 's/.*the bench did not pass (//; s/)$//')
    echo "caught	bench	$reason"
  elif grep -q '^sram_edges: FAIL' "$folder/check.log" 2>/dev/null; then
    reason=$(grep -m1 '^  ' "$folder/check.log" | sed 's/^ *//' || true)
    echo "caught	check	${reason:-$(grep -m1 '^sram_edges: FAIL' "$folder/check.log")}"
  else
    echo "error	-	no check ran, see $folder/make.log"
  fi
}

# the unmutated RTL in its own folder, beside the first mutant
mkdir -p "$work/rtl"
( run_mutant "$work/rtl" > "$work/rtl/verdict" ) &

number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  folder=$work/mutant_$number
  mkdir -p "$folder"
  if ! message=$(prepare "$folder" "$line" 2>&1); then
    printf 'error\t-\tnot applied: %s\n' "$message" > "$folder/verdict"
    continue
  fi
  ( run_mutant "$folder" "$folder/design.json" > "$folder/verdict" ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done < "$list"
wait

IFS=$'\t' read -r kind by detail < "$work/rtl/verdict" || kind=error
if [ "$kind" != survived ]; then
  echo "sram-gate mutants: FAIL (the unmutated RTL does not pass: $kind ${detail:-}, see $work/rtl/check.log)"
  exit 1
fi
echo "unmutated RTL passes: $(grep '^sram_edges:' "$work/rtl/check.log")"

caught=0
survived=0
errors=0
number=0
while IFS= read -r line; do
  case "$line" in ''|'#'*) continue ;; esac
  number=$((number + 1))
  IFS=$'\t' read -r kind by detail < "$work/mutant_$number/verdict" || kind=error
  change=$(echo "$line" | cut -f1,3 | tr '\t' ' ' | cut -c1-90)
  case "$kind" in
    caught)
      caught=$((caught + 1))
      printf '%3d  caught by the %-6s %s\n       %s\n' "$number" "$by" "$change" "${detail:0:200}" ;;
    survived)
      survived=$((survived + 1))
      printf '%3d  SURVIVED             %s\n' "$number" "$change" ;;
    *)
      errors=$((errors + 1))
      printf '%3d  ERROR                %s\n       %s\n' "$number" "$change" "$detail" ;;
  esac
done < "$list"

echo "sram-gate mutants: $caught caught, $survived survived, $errors not run, of $number"
[ "$survived" -eq 0 ] && [ "$errors" -eq 0 ] && [ "$number" -gt 0 ]
