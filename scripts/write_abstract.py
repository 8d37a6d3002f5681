#!/usr/bin/env python3
"""LEF abstract of laterite_trc for the chip, from the final DEF and the layout settings."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import InputError, inside, keepout_box, read_def, read_lefs, read_settings, setting  # noqa: E402


def read_routing_layers(path):
    """Routing layers of a technology LEF in order, with width, spacing and direction in microns."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read technology LEF {path}: {error}")
    layers = {}
    name = None
    layer = None
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layer = {}
        elif name is not None and words[:2] == ["END", name]:
            if layer.get("type") == "ROUTING":
                layers[name] = layer
            name = None
        elif name is not None and words[0] in ("TYPE", "DIRECTION", "WIDTH", "SPACING") and len(words) >= 2:
            key = words[0].lower()
            if key == "spacing" and "spacing" in layer:
                continue
            layer[key] = words[1] if key in ("type", "direction") else float(words[1])
    if not layers:
        raise InputError(f"{path}: no routing layers")
    return layers


def reserved_tracks(top, settings, path):
    """Centres of the M7 tracks left to the chip, in DBU."""
    units = top["units"]
    offset = round(setting(settings, "m7_track_offset", path, float) * units)
    pitch = round(setting(settings, "m7_track_pitch", path, float) * units)
    period = setting(settings, "m7_reserved_period", path, int)
    index = setting(settings, "m7_reserved_index", path, int)
    die = top["die"]
    count = (die[2] - offset) // pitch + 1
    return [offset + pitch * n for n in range(count) if n % period == index]


def track_clearance(top, layers, layer):
    """Half the width of a free band around a reserved track: half a wire and its spacing."""
    if layer not in layers or "width" not in layers[layer] or "spacing" not in layers[layer]:
        raise InputError(f"no width or spacing of {layer} in the technology LEF")
    return round((layers[layer]["width"] / 2 + layers[layer]["spacing"]) * top["units"])


def placed_box(design, masters, name):
    component = design["components"].get(name)
    if component is None or component["location"] is None:
        raise InputError(f"{design['path']}: no placed instance {name}")
    master = masters.get(component["master"])
    if master is None:
        raise InputError(f"no LEF for {component['master']}")
    if component["orient"] not in ("N", "S", "FN", "FS"):
        raise InputError(f"{design['path']}: {name} is turned ({component['orient']})")
    x, y = component["location"]
    return (x, y, x + round(master["size"][0] * design["units"]), y + round(master["size"][1] * design["units"]))


def clip(rect, box):
    result = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def m7_obstruction(top, keepout, tracks, clearance):
    """The keep-out whole, and the strips between the free bands of the reserved tracks."""
    die = top["die"]
    rects = [keepout]
    edges = [die[0]]
    for centre in tracks:
        edges.extend((centre - clearance, centre + clearance))
    edges.append(die[2])
    for low, high in zip(edges[0::2], edges[1::2]):
        strip = clip((low, die[1], high, die[3]), die)
        if strip:
            rects.append(strip)
    return rects


def supply_shapes(top, nets, layers):
    """Pin shapes of each supply net on its strap layers, clipped to the die, without repeats."""
    shapes = {net: [] for net in nets}
    for item in top["special"]:
        if item["net"] in shapes and item.get("layer") in layers and "rect" in item:
            shapes[item["net"]].append((item["layer"], item["rect"]))
    for pin in top["pins"].values():
        if pin["net"] in shapes:
            shapes[pin["net"]].extend((layer, rect) for layer, rect in pin["placed"] if layer in layers)
    result = {}
    for net, found in shapes.items():
        clipped = sorted({(layer, clip(rect, top["die"])) for layer, rect in found if clip(rect, top["die"])})
        clipped = [(layer, rect) for layer, rect in clipped
                   if not any(other != rect and other_layer == layer and inside(rect, other)
                              for other_layer, other in clipped)]
        if not clipped:
            raise InputError(f"{top['path']}: supply net {net} has no shape on {', '.join(layers)}")
        result[net] = clipped
    return result


def write_lef(path, design, top, pins, supplies, obstructions):
    units = top["units"]
    die = top["die"]

    def um(value):
        text = f"{value / units:.4f}".rstrip("0").rstrip(".")
        return text if text != "-0" else "0"

    def rect_line(rect, origin=(die[0], die[1])):
        return (f"        RECT {um(rect[0] - origin[0])} {um(rect[1] - origin[1])} "
                f"{um(rect[2] - origin[0])} {um(rect[3] - origin[1])} ;")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"    DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {design}", "  CLASS BLOCK ;", f"  FOREIGN {design} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;"]
    for name in sorted(pins):
        pin = pins[name]
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT"}.get(pin["direction"], "INOUT")
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT"]
        for layer, rect in pin["placed"]:
            lines += [f"      LAYER {layer} ;", rect_line(rect)]
        lines += ["    END", f"  END {name}"]
    for net in sorted(supplies):
        use = "GROUND" if top["pins"].get(net, {}).get("use") == "GROUND" else "POWER"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        layer_now = None
        for layer, rect in supplies[net]:
            if layer != layer_now:
                lines.append(f"      LAYER {layer} ;")
                layer_now = layer
            lines.append(rect_line(rect))
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer, rects in obstructions:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(rect) for rect in rects)
    lines += ["  END", f"END {design}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of laterite_trc")
    parser.add_argument("--settings", required=True, help="layout settings of laterite_trc")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the blocks")
    parser.add_argument("--supply", action="append", default=[], help="supply net shown by its straps")
    parser.add_argument("--supply-layers", default="M8,M9")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        layers = read_routing_layers(args.tech_lef)
        masters, _ = read_lefs(args.lef)
        top = read_def(args.def_file)
        design = setting(settings, "design", args.settings)
        sampler = setting(settings, "sampler_inst", args.settings)
        halo = setting(settings, "sampler_halo", args.settings, float)
        if sampler not in top["components"]:
            raise InputError(f"{args.def_file}: no instance {sampler}")
        keepout = keepout_box(top, {sampler: placed_box(top, masters, sampler)}, sampler, halo)
        tracks = reserved_tracks(top, settings, args.settings)
        clearance = track_clearance(top, layers, "M7")

        ordered = list(layers)
        if "M7" not in ordered:
            raise InputError(f"{args.tech_lef}: no M7")
        below = ordered[:ordered.index("M7")]
        obstructions = [(layer, [top["die"]]) for layer in below]
        obstructions.append(("M7", m7_obstruction(top, keepout, tracks, clearance)))

        supplies = supply_shapes(top, args.supply, args.supply_layers.split(","))
        pins = {name: pin for name, pin in top["pins"].items() if pin["net"] not in supplies}
        for name, pin in pins.items():
            if not pin["placed"]:
                raise InputError(f"{args.def_file}: pin {name} is not placed")
        write_lef(args.out, design, top, pins, supplies, obstructions)
    except InputError as error:
        print(f"abstract: ERROR {error}")
        return 2
    print(f"abstract: {args.out}, {len(pins)} signal pins, {len(supplies)} supply pins, "
          f"{len(tracks)} reserved M7 tracks free outside the sampler's keep-out, "
          f"M1 to M{len(below)} obstructed whole")
    return 0


if __name__ == "__main__":
    sys.exit(main())
