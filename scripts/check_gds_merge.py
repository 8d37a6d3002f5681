#!/usr/bin/env python3
"""Check that a GDS holds the layout of each named block under its top cell, not an empty cell."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME:COUNT, a block laid out in full")
    parser.add_argument("--empty", action="append", default=[], help="a block that has no layout")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds: FAIL cannot read {args.gds}: {error}")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: FAIL no cell {args.top} in {args.gds}")
        return 1
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()

    failures = []
    for item in args.block:
        name, count = item.split(":")
        cell = layout.cell(name)
        layers = [] if cell is None else [layout.get_info(layer) for layer in layout.layer_indexes()
                                          if not cell.begin_shapes_rec(layer).at_end()]
        if placed.get(name, 0) != int(count) or not layers:
            failures.append(f"{name}: {placed.get(name, 0)} instances of {count}, shapes on {len(layers)} layers")
        else:
            print(f"gds: {name} placed {count} times, shapes on {len(layers)} layers")
    for name in args.empty:
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            failures.append(f"{name}: not an empty cell")
        else:
            print(f"gds: {name} is an empty cell, placed {placed.get(name, 0)} times")
    if failures:
        print(f"gds: FAIL {'; '.join(failures)}")
        return 1
    print(f"gds: PASS {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
