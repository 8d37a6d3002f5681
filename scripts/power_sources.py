#!/usr/bin/env python3
"""Write sign-off's supply feed points of laterite_trc from the bump list of its power grid."""

import argparse
import sys
from pathlib import Path

NETS = ("VDD", "VSS", "VDDA")


class InputError(Exception):
    pass


def read_bumps(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    bumps = []
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 4 or words[0] not in NETS:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        try:
            bumps.append((words[0], words[1], float(words[2]), float(words[3])))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not bumps:
        raise InputError(f"{path}: no bumps")
    return bumps


def read_straps(path, layers):
    """Returns the die box and, for each supply net, the straight special wires on the given layers."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    units = None
    die = None
    straps = {net: [] for net in NETS}
    section = None
    for statement in text.split(";"):
        words = statement.split()

        # section ends carry no ';' of their own
        while words[:1] == ["END"] and len(words) >= 2:
            if words[1] == section:
                section = None
            words = words[2:]
        if not words:
            continue

        if section == "SPECIALNETS":
            read_special_net(words, layers, straps, units, path)
        elif words[0] == "UNITS" and len(words) == 4:
            units = int(words[3])
        elif words[0] == "DIEAREA" and len(words) == 9:
            die = tuple(int(words[i]) for i in (2, 3, 6, 7))
        elif words[0] == "SPECIALNETS":
            section = "SPECIALNETS"
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    die = tuple(value / units for value in die)
    return die, straps


def read_special_net(words, layers, straps, units, path):
    if words[0] != "-" or len(words) < 2:
        raise InputError(f"{path}: cannot read special net '{' '.join(words[:8])}'")
    net = words[1]
    if net not in straps or units is None:
        return
    index = 2
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer = words[index + 1]
            try:
                width = int(words[index + 2]) / units
            except ValueError:
                raise InputError(f"{path}: cannot read a wire of {net} at '{' '.join(words[index:index + 8])}'")
            index += 3
            while index < len(words) and words[index] == "+":
                index += 3
            points = []
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                points.append(words[index + 1:index + 3])
                index += 4
            if layer in layers and width > 0 and len(points) == 2:
                first, second = points
                second = [first[axis] if second[axis] == "*" else second[axis] for axis in range(2)]
                x1, y1, x2, y2 = (int(value) / units for value in first + second)
                straps[net].append((layer, width, x1, y1, x2, y2))
        else:
            index += 1


def place_on_strap(bump, straps, reach):
    """Moves a feed point across onto the centre line of the nearest strap of its net and layer."""
    net, layer, x, y = bump
    best = None
    for strap_layer, width, x1, y1, x2, y2 in straps[net]:
        if strap_layer != layer:
            continue
        if x1 == x2 and min(y1, y2) <= y <= max(y1, y2):
            candidate = (abs(x - x1), x1, y)
        elif y1 == y2 and min(x1, x2) <= x <= max(x1, x2):
            candidate = (abs(y - y1), x, y1)
        else:
            continue
        if best is None or candidate[0] < best[0]:
            best = candidate
    if best is None or best[0] > reach:
        where = "none" if best is None else f"the nearest is {best[0]:.3f} um away"
        raise InputError(f"{net} bump at ({x:.3f}, {y:.3f}) on {layer} is over no strap of its net ({where})")
    return best


def check_array(bumps, pitch, vdda_count):
    counts = {net: sum(1 for bump in bumps if bump[0] == net) for net in NETS}
    faults = [f"{net} has no bump" for net in NETS if counts[net] == 0]
    if counts["VDDA"] != vdda_count:
        faults.append(f"{counts['VDDA']} VDDA bumps, not {vdda_count}")
    rows = sorted({round(bump[3], 3) for bump in bumps})
    for lower, upper in zip(rows, rows[1:]):
        if abs(upper - lower - pitch) > 0.001:
            faults.append(f"rows at {lower:.3f} and {upper:.3f} um are not {pitch:g} um apart")
    for net in NETS:
        columns = sorted({round(bump[2], 3) for bump in bumps if bump[0] == net})
        for lower, upper in zip(columns, columns[1:]):
            steps = (upper - lower) / pitch
            if abs(steps - round(steps)) > 0.001 / pitch:
                faults.append(f"{net} columns at {lower:.3f} and {upper:.3f} um are off the {pitch:g} um pitch")
    if faults:
        raise InputError("bump array: " + "; ".join(faults))
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", required=True, help="bump list from the power grid stage (net layer x y)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top with its power grid")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--vdda-bumps", type=int, required=True)
    parser.add_argument("--reach", type=float, default=2.0,
                        help="largest move in um from a listed point onto its strap")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        bumps = read_bumps(args.bumps)
        counts = check_array(bumps, args.pitch, args.vdda_bumps)
        layers = {bump[1] for bump in bumps}
        die, straps = read_straps(args.def_file, layers)
        # The grid stage lists each point on the edge of its strap, where the solver may miss the
        # wire, so every point goes onto the centre line of its net's strap under the bump.
        sources = {net: [] for net in NETS}
        moved = 0
        for bump in bumps:
            net, layer, x, y = bump
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                raise InputError(f"{net} bump at ({x:.3f}, {y:.3f}) lies outside the die")
            distance, strap_x, strap_y = place_on_strap(bump, straps, args.reach)
            moved += distance > 0.0005
            sources[net].append((layer, strap_x, strap_y))
    except InputError as error:
        print(f"power_sources: ERROR {error}")
        return 2

    lines = [f"# Generated by scripts/power_sources.py from {args.bumps} and {args.def_file}; do not edit",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in sources[net]:
            lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    Path(args.output).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{counts[net]} {net}" for net in NETS)
    print(f"power_sources: {summary} feed points written to {args.output}, {moved} moved onto their strap's "
          f"centre line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
