#!/usr/bin/env python3
"""Check the LEF abstract of laterite_trc against its final DEF and the floorplan's rules."""

import argparse
import bisect
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (InputError, Report, inside, keepout_box, overlaps, pin_sides, read_def,  # noqa: E402
                             read_lefs, read_settings, setting)
from write_abstract import placed_box, read_routing_layers, reserved_tracks, track_clearance  # noqa: E402


def read_abstract(path, units):
    """SIZE, pins and obstructions of the one macro in a LEF, in DBU."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read abstract {path}: {error}")
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "MACRO":
                if macro["name"] is not None:
                    raise InputError(f"{path}: more than one macro")
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "placed": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [round(float(value) * units) for value in words[1:5]]
                rect = (min(values[0], values[2]), min(values[1], values[3]),
                        max(values[0], values[2]), max(values[1], values[3]))
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["placed"].append((layer, rect))
                else:
                    raise InputError(f"{path}:{number}: RECT outside a pin or OBS")
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if macro["name"] is None or macro["size"] is None:
        raise InputError(f"{path}: no MACRO with a SIZE")
    return macro


def uncovered(target, rects):
    """A point of target that no rect covers, or None; a sweep over the rects' x edges."""
    rects = [r for r in rects if overlaps(r, target)]
    xs = sorted({target[0], target[2]} | {x for r in rects for x in (r[0], r[2]) if target[0] < x < target[2]})
    by_start = sorted(rects)
    starts = [r[0] for r in by_start]
    for low, high in zip(xs, xs[1:]):
        active = [r for r in by_start[:bisect.bisect_right(starts, low)] if r[2] >= high]
        spans = sorted((max(r[1], target[1]), min(r[3], target[3])) for r in active)
        reach = target[1]
        for bottom, top in spans:
            if bottom > reach:
                break
            reach = max(reach, top)
        if reach < target[3]:
            return ((low + high) / 2, reach)
    return None


def to_die(abstract, top):
    """Moves the abstract's shapes to die coordinates."""
    dx = top["die"][0] - abstract["origin"][0]
    dy = top["die"][1] - abstract["origin"][1]

    def move(rect):
        return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)
    for pin in abstract["pins"].values():
        pin["placed"] = [(layer, move(rect)) for layer, rect in pin["placed"]]
    abstract["obstructions"] = {layer: [move(r) for r in rects] for layer, rects in abstract["obstructions"].items()}


def microns(top, value):
    return value / top["units"]


def point(top, where):
    return f"({microns(top, where[0]):.3f}, {microns(top, where[1]):.3f})"


def check_outline(report, abstract, top, design):
    die = top["die"]
    size = (die[2] - die[0], die[3] - die[1])
    report.item(abstract["name"] == design and abstract["size"] == size, "abstract outline",
                f"{abstract['name']} {microns(top, abstract['size'][0]):.3f} x {microns(top, abstract['size'][1]):.3f} um"
                f", DEF die {microns(top, size[0]):.3f} x {microns(top, size[1]):.3f} um")


def check_pins(report, abstract, top, supplies, strap_layers):
    wanted = {name for name, pin in top["pins"].items() if pin["net"] not in supplies}
    signal = {name for name, pin in abstract["pins"].items() if name not in supplies}
    missing = sorted(wanted - signal)
    extra = sorted(signal - wanted)
    report.item(not missing and not extra, "abstract signal pins",
                f"{len(signal)} pins, as in the DEF" if not missing and not extra
                else f"{len(missing)} missing, such as {', '.join(missing[:5])}; {len(extra)} not in the DEF")

    wrong = []
    moved = []
    for name in sorted(signal & wanted):
        pin = abstract["pins"][name]
        side = "south" if name.split("[")[0] in ("probe", "pll_ref") else "north"
        if not pin["placed"] or pin_sides(top, pin) != {side}:
            wrong.append(f"{name} {sorted(pin_sides(top, pin))}")
        if sorted(pin["placed"]) != sorted(top["pins"][name]["placed"]):
            moved.append(name)
    report.item(not wrong, "abstract pins on their edges",
                "probe and pll_ref south, the rest north" if not wrong
                else f"{len(wrong)} misplaced, such as {', '.join(wrong[:5])}")
    report.item(not moved, "abstract pins where the DEF has them",
                "same layers and shapes" if not moved else f"{len(moved)} differ, such as {', '.join(moved[:5])}")

    bad = []
    for net in supplies:
        pin = abstract["pins"].get(net)
        if pin is None or not pin["placed"]:
            bad.append(f"{net} missing")
        elif {layer for layer, _ in pin["placed"]} - set(strap_layers):
            bad.append(f"{net} on {sorted({layer for layer, _ in pin['placed']})}")
    report.item(not bad, "abstract supply pins",
                f"{', '.join(supplies)} on {' and '.join(strap_layers)}" if not bad else "; ".join(bad))


def check_obstructions(report, abstract, top, keepout, routing, tracks, clearance):
    below = routing[:routing.index("M7")]
    obstructions = abstract["obstructions"]

    gaps = []
    for layer in below + ["M7"]:
        hole = uncovered(keepout, obstructions.get(layer, []))
        if hole:
            gaps.append(f"{layer} at {point(top, hole)}")
    report.item(not gaps, "abstract keep-out",
                f"M1 to M7 obstructed over the sampler and its halo, {microns(top, keepout[2] - keepout[0]):.3f} x "
                f"{microns(top, keepout[3] - keepout[1]):.3f} um" if not gaps
                else f"open on {len(gaps)} layers, such as {'; '.join(gaps[:4])}")

    gaps = []
    for layer in below:
        hole = uncovered(top["die"], obstructions.get(layer, []))
        if hole:
            gaps.append(f"{layer} at {point(top, hole)}")
    report.item(not gaps, "abstract lower layers", f"{below[0]} to {below[-1]} obstructed over the whole outline"
                if not gaps else f"open on {len(gaps)} layers, such as {'; '.join(gaps[:4])}")

    die = top["die"]
    bands = [(centre - clearance, die[1], centre + clearance, die[3]) for centre in tracks]
    lows = [band[0] for band in bands]
    taken = []
    m7 = obstructions.get("M7", []) + [rect for pin in abstract["pins"].values()
                                        for layer, rect in pin["placed"] if layer == "M7"]
    for rect in m7:
        for index in range(max(bisect.bisect_left(lows, rect[0] - 2 * clearance), 0), len(bands)):
            band = bands[index]
            if band[0] >= rect[2]:
                break
            if not overlaps(rect, band):
                continue
            common = (max(rect[0], band[0]), max(rect[1], band[1]), min(rect[2], band[2]), min(rect[3], band[3]))
            if not inside(common, keepout):
                taken.append(f"x {microns(top, (band[0] + band[2]) // 2):.3f} at {point(top, common[:2])}")
    report.item(not taken, "reserved M7 tracks free in the abstract",
                f"{len(tracks)} tracks, {microns(top, 2 * clearance):.3f} um clear outside the keep-out" if not taken
                else f"{len(taken)} obstructed, such as {'; '.join(taken[:4])}")

    hole = uncovered(die, obstructions.get("M7", []) + bands)
    report.item(hole is None, "abstract M7 elsewhere", "obstructed but for the reserved tracks" if hole is None
                else f"open at {point(top, hole)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF abstract of laterite_trc")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of laterite_trc")
    parser.add_argument("--settings", required=True, help="layout settings of laterite_trc")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the sampler")
    parser.add_argument("--supply", action="append", default=[])
    parser.add_argument("--supply-layers", default="M8,M9")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        layers = read_routing_layers(args.tech_lef)
        routing = list(layers)
        masters, _ = read_lefs(args.lef)
        top = read_def(args.def_file)
        abstract = read_abstract(args.abstract, top["units"])
        to_die(abstract, top)
        design = setting(settings, "design", args.settings)
        sampler = setting(settings, "sampler_inst", args.settings)
        halo = setting(settings, "sampler_halo", args.settings, float)
        keepout = keepout_box(top, {sampler: placed_box(top, masters, sampler)}, sampler, halo)
        if "M7" not in routing:
            raise InputError(f"{args.tech_lef}: no M7")

        check_outline(report, abstract, top, design)
        check_pins(report, abstract, top, args.supply, args.supply_layers.split(","))
        check_obstructions(report, abstract, top, keepout, routing, reserved_tracks(top, settings, args.settings),
                           track_clearance(top, layers, "M7"))
    except InputError as error:
        print(f"ERROR {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
