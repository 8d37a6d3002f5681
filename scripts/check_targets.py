#!/usr/bin/env python3
"""Check each level's final layout against the threshold-voltage mix of the specification."""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<cell>.+)_ASAP7_75t_(?P<flavour>L|R|SL)$")
PHYSICAL = {"fill": ("FILLER",), "decap": ("DECAP",), "tap": ("TAPCELL",)}


class InputError(Exception):
    pass


def read_components(path):
    """Returns (instance, master) for every component of a DEF, and the count its header gives."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    declared = None
    components = []
    pending = ""
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"] and not pending:
                break
            pending += " " + line
            if ";" not in line:
                continue
            statement = pending.split(";")[0].split()
            pending = ""
            if len(statement) < 3 or statement[0] != "-":
                raise InputError(f"{path}:{number}: cannot read component '{' '.join(statement[:6])}'")
            components.append((statement[1], statement[2]))
        else:
            raise InputError(f"{path}: no COMPONENTS section" if declared is None
                             else f"{path}: COMPONENTS section has no end")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, the header gives {declared}")
    return components


def count_flavours(path, macros):
    counts = {flavour: 0 for flavour in FLAVOURS}
    left_out = {kind: 0 for kind in list(PHYSICAL) + ["macro"]}
    unknown = {}
    for _, master in read_components(path):
        kind = next((kind for kind, prefixes in PHYSICAL.items() if master.startswith(prefixes)), None)
        if kind:
            left_out[kind] += 1
            continue
        if master in macros:
            left_out["macro"] += 1
            continue
        match = CELL_NAME.match(master)
        if match is None:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        counts[match["flavour"]] += 1
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:8])
        raise InputError(f"{path}: masters of no known flavour and not listed as macros: {names}")
    return counts, left_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level and its final DEF")
    parser.add_argument("--macro", action="append", default=[],
                        help="a macro or hardened block master, left out of the count")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    rows = []
    failed = 0
    try:
        for level in args.level:
            name, separator, path = level.partition("=")
            if not separator or not name or not path:
                raise InputError(f"cannot read level '{level}' (NAME=DEF)")
            counts, left_out = count_flavours(path, set(args.macro))
            cells = sum(counts.values())
            if cells == 0:
                raise InputError(f"{path}: no standard cells")
            share = 100.0 * counts["SL"] / cells
            passed = share <= args.max_slvt_pct
            failed += not passed
            rows.append((name, cells, counts, share, passed, left_out))
    except InputError as error:
        print(f"check_targets: ERROR {error}")
        return 2

    # table
    header = ("level", "cells", "LVT", "RVT", "SLVT", "SLVT share", "limit", "result")
    lines = [header]
    for name, cells, counts, share, passed, _ in rows:
        lines.append((name, f"{cells:,}", *(f"{counts[flavour]:,}" for flavour in FLAVOURS),
                      f"{share:.1f}%", f"{args.max_slvt_pct:g}%", "pass" if passed else "FAIL"))
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    for line in lines:
        print("  ".join(value.rjust(width) if column else value.ljust(width)
                        for column, (value, width) in enumerate(zip(line, widths))).rstrip())
    for name, _, _, _, _, left_out in rows:
        print(f"{name}: left out {left_out['fill']:,} fill, {left_out['decap']:,} decap, {left_out['tap']:,} tap "
              f"and {left_out['macro']:,} macro instances")
    print(f"check_targets: {'FAIL' if failed else 'PASS'}, {len(rows) - failed} of {len(rows)} levels within "
          f"{args.max_slvt_pct:g}% SLVT")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
