#!/usr/bin/env python3
"""Hold the flow's last stage of each level to zero negative slack and zero router violations,
unless signoff/pending lists the miss under the key flow_LEVEL_METRIC."""
import argparse
import pathlib
import sys

STAGES = ["final", "route", "tree", "cts", "place"]
# slack keys may carry a corner (setup_wns_ss_ps); counts must be zero
SLACK_PREFIXES = ("setup_wns", "hold_wns")
COUNTS = ("router_violations", "overflow")


def judged(figures):
    for key, value in figures.items():
        if key.startswith(SLACK_PREFIXES) and key.endswith("_ps"):
            yield key, value, value >= 0.0
        elif key in COUNTS:
            yield key, value, value == 0


def read_pending(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--build", default="build")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = 0
    for level in args.levels:
        folder = pathlib.Path(args.build) / level
        summary = next((folder / f"{stage}_summary.rpt" for stage in STAGES
                        if (folder / f"{stage}_summary.rpt").is_file()), None)
        if summary is None:
            print(f"{level}: no stage summary in {folder}")
            misses += 1
            continue
        figures = read_summary(summary)
        if not any(key.startswith("setup_wns") for key in figures):
            print(f"{level}: {summary.name} has no setup slack")
            misses += 1
        for metric, value, good in judged(figures):
            key = f"flow_{level}_{metric}"
            if good:
                state = "met"
            elif key in pending:
                state = "listed"
            else:
                state = "MISS"
                misses += 1
            print(f"{level} {summary.name} {metric} {value:g} {state}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
