#!/usr/bin/env python3
"""Check the placed layouts of laterite_trc and trc_capture against the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        lines = iter(text.splitlines())
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                masters[words[1]] = read_macro(words[1], lines, path)
            elif words[:1] == ["VIA"] and len(words) >= 2:
                vias[words[1]] = read_lef_via(words[1], lines)
    return masters, vias


def read_macro(name, lines, path):
    macro = {"class": None, "size": None, "pins": {}}
    pin = None
    for line in lines:
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == [name]:
            break
        if words[0] == "CLASS" and macro["class"] is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            layer = None
            for inner in lines:
                inner_words = inner.replace(";", " ;").split()
                if inner_words[:2] == ["END", words[1]]:
                    break
                if inner_words[:1] == ["DIRECTION"]:
                    pin["direction"] = inner_words[1]
                elif inner_words[:1] == ["LAYER"]:
                    layer = inner_words[1]
                elif inner_words[:1] == ["RECT"]:
                    pin["shapes"].append((layer, tuple(float(v) for v in inner_words[1:5])))
        elif words[0] == "OBS":
            for inner in lines:
                if inner.split()[:1] == ["END"]:
                    break
    if macro["size"] is None:
        raise InputError(f"{path}: macro {name} has no SIZE")
    return macro


def read_lef_via(name, lines):
    shapes = []
    layer = None
    for line in lines:
        words = line.replace(";", " ;").split()
        if words[:2] == ["END", name]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(v) for v in words[1:5])))
    return shapes


# DEF

def def_statements(text):
    """Splits a DEF into its statements (ending in ';'), with the section each lies in."""
    section = None
    statements = []
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "END" and len(words) >= 2 and words[1] == section:
            section = None
            words = words[2:]
            if not words:
                continue
        if section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
                                              "SCANCHAINS", "GROUPS", "REGIONS", "NONDEFAULTRULES",
                                              "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES"):
            section = words[0]
            continue
        statements.append((section, words))
    return statements


def parse_points(words, start):
    """Reads '( x y )' groups from words[start:], with '*' for a repeated coordinate."""
    points = []
    index = start
    last = [None, None]
    while index < len(words) and words[index] == "(":
        values = []
        index += 1
        while words[index] != ")":
            values.append(words[index])
            index += 1
        index += 1
        point = []
        for axis in range(2):
            value = values[axis]
            point.append(last[axis] if value == "*" else int(value))
        last = point
        points.append((tuple(point), values[2:]))
    return points, index


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"path": path, "units": None, "die": None, "components": {}, "pins": {}, "blockages": [],
              "placement_blockages": [], "tracks": [], "rows": [], "vias": {}, "special": [], "wires": [],
              "nets": {}}
    for section, words in def_statements(text):
        try:
            read_def_statement(design, section, words)
        except (IndexError, ValueError) as error:
            raise InputError(f"{path}: cannot read '{' '.join(words[:12])}': {error}")
    if design["units"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return design


def read_def_statement(design, section, words):
    if section is None:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            points, _ = parse_points(words, 1)
            xs = [p[0][0] for p in points]
            ys = [p[0][1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
            design["die_points"] = [p[0] for p in points]
        elif words[0] == "TRACKS":
            design["tracks"].append({"axis": words[1], "start": int(words[2]), "count": int(words[4]),
                                     "step": int(words[6]), "layers": words[8:]})
        elif words[0] == "ROW":
            design["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                   "nx": int(words[7]), "ny": int(words[9]), "sx": int(words[11]),
                                   "sy": int(words[12])})
    elif section == "COMPONENTS":
        name, master = words[1], words[2]
        component = {"master": master, "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][unescape(name)] = component
    elif section == "PINS":
        read_def_pin(design, words)
    elif section == "BLOCKAGES":
        index = 1
        if words[index] == "LAYER":
            layer = words[index + 1]
            rects = collect_rects(words)
            design["blockages"].extend((layer, rect) for rect in rects)
        elif words[index] == "PLACEMENT":
            design["placement_blockages"].extend(collect_rects(words))
    elif section == "VIAS":
        read_def_via(design, words)
    elif section in ("SPECIALNETS", "NETS"):
        read_def_net(design, section, words)


def unescape(name):
    return name.replace("\\", "")


def collect_rects(words):
    rects = []
    for index, word in enumerate(words):
        if word == "RECT":
            points, _ = parse_points(words, index + 1)
            (x1, y1), (x2, y2) = points[0][0], points[1][0]
            rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


def read_def_pin(design, words):
    name = unescape(words[1])
    pin = {"net": None, "shapes": [], "location": None, "orient": None, "direction": None, "use": None}
    layer = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "NET":
            pin["net"] = unescape(words[index + 1])
        elif word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            points, index = parse_points(words, index + 2)
            (x1, y1), (x2, y2) = points[0][0], points[1][0]
            pin["shapes"].append((layer, (x1, y1, x2, y2)))
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            points, index = parse_points(words, index + 1)
            pin["location"] = points[0][0]
            pin["orient"] = words[index]
        index += 1
    # shapes in die coordinates
    placed = []
    if pin["location"] is not None:
        for layer, rect in pin["shapes"]:
            placed.append((layer, transform(rect, pin["location"], pin["orient"], None)))
    pin["placed"] = placed
    design["pins"][name] = pin


def read_def_via(design, words):
    name = words[1]
    shapes = []
    params = {}
    index = 2
    while index < len(words):
        word = words[index]
        if word == "RECT":
            layer = words[index + 1]
            points, index = parse_points(words, index + 2)
            (x1, y1), (x2, y2) = points[0][0], points[1][0]
            shapes.append((layer, (x1, y1, x2, y2)))
            continue
        if word in ("+",):
            index += 1
            continue
        if word == "CUTSIZE":
            params["cut"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
            continue
        if word == "LAYERS":
            params["layers"] = words[index + 1:index + 4]
            index += 4
            continue
        if word == "CUTSPACING":
            params["spacing"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
            continue
        if word == "ENCLOSURE":
            params["enclosure"] = tuple(int(v) for v in words[index + 1:index + 5])
            index += 5
            continue
        if word == "ROWCOL":
            params["rowcol"] = (int(words[index + 1]), int(words[index + 2]))
            index += 3
            continue
        index += 1
    if "cut" in params:
        rows, columns = params.get("rowcol", (1, 1))
        spacing_x, spacing_y = params.get("spacing", (0, 0))
        width = columns * params["cut"][0] + (columns - 1) * spacing_x
        height = rows * params["cut"][1] + (rows - 1) * spacing_y
        bottom_x, bottom_y, top_x, top_y = params.get("enclosure", (0, 0, 0, 0))
        bottom, cut, top = params["layers"]
        shapes.append((bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y,
                                width // 2 + bottom_x, height // 2 + bottom_y)))
        shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
        shapes.append((top, (-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y)))
    design["vias"][name] = shapes


def read_def_net(design, section, words):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    design["nets"][name] = {"connections": connections, "special": section == "SPECIALNETS"}
    # wiring: ROUTED/NEW/FIXED/COVER paths, RECT and SHAPE groups
    layer = None
    width = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            index += 2
            width = None
            if section == "SPECIALNETS" and index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            while index < len(words) and words[index] == "+":
                index += 3
            index = read_path(design, section, name, layer, width, words, index)
            continue
        if word == "RECT":
            layer = words[index + 1]
            points, index = parse_points(words, index + 2)
            (x1, y1), (x2, y2) = points[0][0], points[1][0]
            design["special" if section == "SPECIALNETS" else "wires"].append(
                {"net": name, "layer": layer, "rect": (x1, y1, x2, y2)})
            continue
        index += 1


def read_path(design, section, net, layer, width, words, index):
    target = design["special" if section == "SPECIALNETS" else "wires"]
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            points, index = parse_points(words, index)
            for point, extra in points:
                if previous is not None and width is not None:
                    half = width // 2
                    x1, y1 = previous
                    x2, y2 = point
                    target.append({"net": net, "layer": layer, "rect": (min(x1, x2) - (half if x1 == x2 else 0),
                                                                        min(y1, y2) - (half if y1 == y2 else 0),
                                                                        max(x1, x2) + (half if x1 == x2 else 0),
                                                                        max(y1, y2) + (half if y1 == y2 else 0))})
                elif previous is not None:
                    target.append({"net": net, "layer": layer, "segment": (previous, point)})
                previous = point
            continue
        if word in ("NEW", "+", ";") or word in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            return index
        if word == "RECT" and previous is not None and index + 6 < len(words) and words[index + 1] == "(":
            # a patch, given relative to the last point of the path
            try:
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            except ValueError:
                raise InputError(f"unreadable patch in net {net}: {' '.join(words[index:index + 7])}")
            x, y = previous
            target.append({"net": net, "layer": layer, "rect": (x + dx1, y + dy1, x + dx2, y + dy2)})
            index += 7
            continue
        if word == "RECT":
            return index
        if word == "VIRTUAL":
            points, index = parse_points(words, index + 1)
            previous = points[-1][0] if points else previous
            continue
        if word == "MASK":
            index += 2
            continue
        # a via at the last point
        if previous is not None:
            target.append({"net": net, "via": word, "at": previous})
        index += 1
    return index


# geometry

def transform(rect, origin, orient, size):
    """Places a master-relative rect by a DEF orientation; size is the master's (w, h) in DBU."""
    x1, y1, x2, y2 = rect
    if orient in ("N", None):
        box = (x1, y1, x2, y2)
    elif orient == "FN":
        width = size[0]
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        width, height = size
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FS":
        height = size[1]
        box = (x1, height - y2, x2, height - y1)
    else:
        raise InputError(f"orientation {orient} is not handled")
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name or "")
    return int(match.group(1)) if match else None


def below_m8(layer):
    number = layer_number(layer)
    return number is not None and number < 8


# settings

def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a flow's settings; loops are passed over, and any other
    line is an error."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read settings {path}: {error}")
    settings = {}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        # Settings may build a list in a loop. Such a block sets nothing that is checked here, so
        # it is passed over whole.
        if line.split()[0] in ("foreach", "for", "while", "if", "lappend"):
            depth = line.count("{") - line.count("}")
            while depth > 0:
                if index >= len(lines):
                    raise InputError(f"{path}: unclosed brace in '{line}'")
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.*)", line)
        if not match:
            raise InputError(f"{path}:{index}: cannot read '{line}'")
        name, value = match.groups()
        if value.startswith("{") and value.count("{") > value.count("}"):
            depth = value.count("{") - value.count("}")
            parts = [value]
            while depth > 0:
                if index >= len(lines):
                    raise InputError(f"{path}: unclosed brace in {name}")
                parts.append(lines[index].strip())
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
            value = " ".join(parts)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].strip()
        settings[name] = value
    return settings


def setting(settings, name, path, kind=str):
    if name not in settings:
        raise InputError(f"{path}: no setting {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise InputError(f"{path}: setting {name} = '{settings[name]}' is not a {kind.__name__}")


# checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def microns(design, value):
    return value / design["units"]


def block_boxes(design, masters):
    boxes = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{design['path']}: no LEF for {component['master']}")
        if master["class"] != "BLOCK":
            continue
        if component["location"] is None:
            raise InputError(f"{design['path']}: block {name} is not placed")
        width = round(master["size"][0] * design["units"])
        height = round(master["size"][1] * design["units"])
        if component["orient"] in ("E", "W", "FE", "FW"):
            raise InputError(f"{design['path']}: block {name} is turned ({component['orient']})")
        x, y = component["location"]
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def cell_area(design, masters, blocks_too):
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{design['path']}: no LEF for {component['master']}")
        if master["class"] == "BLOCK" and not blocks_too:
            continue
        area += master["size"][0] * master["size"][1]
    return area


def row_box(design):
    if not design["rows"]:
        raise InputError(f"{design['path']}: no rows")
    boxes = []
    for row in design["rows"]:
        boxes.append((row["x"], row["y"], row["x"] + row["nx"] * row["sx"], row["y"] + row["ny"] * row["sy"]))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def check_utilization(report, floorplan, masters, target, tolerance):
    core = row_box(floorplan)
    core_area = microns(floorplan, core[2] - core[0]) * microns(floorplan, core[3] - core[1])
    used = cell_area(floorplan, masters, True)
    utilization = used / core_area
    report.item(abs(utilization - target) <= tolerance, "partition utilization at the floorplan",
                f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core, target {100 * target:.0f} +/- "
                f"{100 * tolerance:.0f} points")


def check_outline(report, top):
    points = top.get("die_points", [])
    rectangle = len(points) == 2 or (len(points) == 4 and len({p[0] for p in points}) == 2
                                     and len({p[1] for p in points}) == 2)
    x1, y1, x2, y2 = top["die"]
    width, height = microns(top, x2 - x1), microns(top, y2 - y1)
    aspect = height / width if width else 0
    report.item(rectangle and 1.0 <= aspect <= 1.3, "outline",
                f"{width:.3f} x {height:.3f} um, height/width {aspect:.3f} (rectangle, 1.0 to 1.3, long side vertical)")


def check_blocks(report, top, boxes, sampler_name, places, halo, channel_max, edge_gap):
    die = top["die"]
    units = top["units"]
    sampler = boxes.get(sampler_name)
    if sampler is None:
        raise InputError(f"{top['path']}: no placed {sampler_name}")

    # sampler at the south end, its edge gap above the die's edge, centred on the spine
    west = [boxes[name] for name, column, _ in places if column == "west" and name in boxes]
    east = [boxes[name] for name, column, _ in places if column == "east" and name in boxes]
    if len(west) + len(east) != len(places):
        raise InputError(f"{top['path']}: not every capture instance is placed")
    spine = (max(b[2] for b in west), min(b[0] for b in east))
    centre_error = microns(top, abs((sampler[0] + sampler[2]) - (spine[0] + spine[1])) / 2)
    on_gap = sampler[1] - die[1] == round(edge_gap * units)
    report.item(on_gap and centre_error <= 0.5, "sampler place",
                f"at ({microns(top, sampler[0]):.3f}, {microns(top, sampler[1]):.3f}), {edge_gap:.3f} um wanted "
                f"above the die's edge, {centre_error:.3f} um off the spine's centre line")
    spine_width = microns(top, spine[1] - spine[0])
    wanted = microns(top, sampler[2] - sampler[0]) + 2 * halo
    report.item(wanted <= spine_width <= wanted + 1.0, "spine width",
                f"{spine_width:.3f} um for a {wanted:.3f} um sampler with its halo")
    gaps = (microns(top, sampler[0] - spine[0]), microns(top, spine[1] - sampler[2]))
    report.item(all(halo <= gap <= channel_max for gap in gaps), "sampler halo",
                f"{gaps[0]:.3f} and {gaps[1]:.3f} um to the columns (at least {halo}, at most {channel_max})")

    # columns, rows and orientations
    for name, column, row in places:
        box = boxes[name]
        orient = top["components"][name]["orient"]
        wanted_orient = "N" if column == "west" else "FN"
        edge_ok = box[0] == die[0] if column == "west" else box[2] == die[2]
        row_ok = box[1] == die[1] if row == "south" else box[3] == die[3]
        report.item(orient == wanted_orient and edge_ok and row_ok, f"place of {name}",
                    f"({microns(top, box[0]):.3f}, {microns(top, box[1]):.3f}) {orient}, "
                    f"wanted {wanted_orient} at the {row}-{column} corner")

    # channels between copies of a column
    for column in ("west", "east"):
        members = sorted((boxes[name] for name, c, _ in places if c == column), key=lambda b: b[1])
        for lower, upper in zip(members, members[1:]):
            gap = microns(top, upper[1] - lower[3])
            report.item(0 <= gap <= channel_max, f"{column} column channel",
                        f"{gap:.3f} um (at most {channel_max})")
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if name < other and overlaps(box, other_box):
                report.item(False, "block overlap", f"{name} overlaps {other}")
    return spine


def pin_sides(design, pin):
    """Die edges that a pin's shapes touch."""
    x1, y1, x2, y2 = design["die"]
    sides = set()
    for _, rect in pin["placed"]:
        if rect[0] <= x1:
            sides.add("west")
        if rect[2] >= x2:
            sides.add("east")
        if rect[1] <= y1:
            sides.add("south")
        if rect[3] >= y2:
            sides.add("north")
    return sides


def check_partition_pins(report, partition):
    misplaced = []
    for name, pin in partition["pins"].items():
        if pin["net"] in ("VDD", "VSS") or not pin["placed"]:
            if not pin["placed"] and pin["net"] not in ("VDD", "VSS"):
                misplaced.append(f"{name} (not placed)")
            continue
        if pin_sides(partition, pin) != {"east"}:
            misplaced.append(f"{name} {sorted(pin_sides(partition, pin))}")
    report.item(not misplaced and partition["pins"], "partition pins on the spine-facing edge",
                f"{len(partition['pins'])} pins, all on the east edge (R0)" if not misplaced
                else f"{len(misplaced)} elsewhere, such as {', '.join(misplaced[:5])}")


def check_sample_pins(report, top, partition, masters, places, boxes, sampler_name, halo):
    units = top["units"]
    sampler_top = boxes[sampler_name][3] + round(halo * units)
    s0_cells = [c for name, c in top["components"].items() if name.startswith("u_station_s0/")
                or name.startswith("u_station_s0.")]
    if not s0_cells:
        report.item(False, "station S0", "no component of u_station_s0 in the top")
        return
    s0_top = 0
    for component in s0_cells:
        if component["location"] is None:
            raise InputError(f"{top['path']}: S0 cell not placed")
        height = round(masters[component["master"]]["size"][1] * units)
        s0_top = max(s0_top, component["location"][1] + height)
    floor = max(sampler_top, s0_top)
    scale = units / partition["units"]
    lowest = None
    for name, column, row in places:
        if row != "south":
            continue
        origin_y = boxes[name][1]
        for pin_name, pin in partition["pins"].items():
            if not pin_name.startswith("smp_"):
                continue
            for _, rect in pin["placed"]:
                y = origin_y + round(rect[1] * scale)
                lowest = y if lowest is None else min(lowest, y)
    if lowest is None:
        report.item(False, "sample pins", "the partition has no smp_ pin")
        return
    report.item(lowest >= floor, "sample pins above the sampler, its halo and S0",
                f"lowest smp_ pin of the near pair at {microns(top, lowest):.3f} um, sampler and halo to "
                f"{microns(top, sampler_top):.3f} um, S0 to {microns(top, s0_top):.3f} um")


def check_top_pins(report, top, masters, sampler_name):
    sampler = top["components"][sampler_name]
    sampler_master = masters[sampler["master"]]
    size = tuple(round(v * top["units"]) for v in sampler_master["size"])
    wrong = []
    unaligned = []
    for name, pin in top["pins"].items():
        if pin["net"] in ("VDD", "VSS", "VDDA"):
            continue
        if not pin["placed"]:
            wrong.append(f"{name} (not placed)")
            continue
        base = name.split("[")[0]
        wanted = "south" if base in ("probe", "pll_ref") else "north"
        if pin_sides(top, pin) != {wanted}:
            wrong.append(f"{name} {sorted(pin_sides(top, pin))}")
            continue
        if wanted == "south":
            # the port on the die's edge, with the layer, width and height of its sampler pin, right under it
            shapes = sampler_master["pins"].get(name, {}).get("shapes", [])
            targets = [(layer, transform(tuple(round(v * top["units"]) for v in rect), sampler["location"],
                                         sampler["orient"], size)) for layer, rect in shapes]
            die_y = top["die"][1]
            if not any(layer == pin_layer and pin_rect[1] == die_y and (pin_rect[0], pin_rect[2]) == (rect[0], rect[2])
                       and pin_rect[3] - pin_rect[1] == rect[3] - rect[1]
                       for layer, rect in targets for pin_layer, pin_rect in pin["placed"]):
                unaligned.append(name)
    report.item(not wrong, "top pins on their edges",
                f"{len(top['pins'])} pins, probe and pll_ref south, the rest north" if not wrong
                else f"{len(wrong)} misplaced, such as {', '.join(wrong[:5])}")
    report.item(not unaligned, "south pins under the sampler's pins",
                "every probe and pll_ref pin lies on the die's edge under its sampler pin, with its layer and size"
                if not unaligned
                else f"{len(unaligned)} off their sampler pin, such as {', '.join(unaligned[:5])}")


def check_layers(report, top_settings, partition_settings, paths):
    for settings, path, wanted, level in ((top_settings, paths[0], "M7", "laterite_trc"),
                                          (partition_settings, paths[1], "M6", "trc_capture")):
        for name in ("signal_layers", "clock_layers"):
            value = setting(settings, name, path)
            top_layer = value.split("-")[-1]
            report.item(top_layer == wanted, f"{name} of {level}",
                        f"{value} (highest allowed {wanted})")


def shapes_of(design, lef_vias, item):
    """Shapes (layer, rect) of one wiring item."""
    if "rect" in item:
        return [(item["layer"], item["rect"])]
    if "segment" in item:
        (x1, y1), (x2, y2) = item["segment"]
        return [(item["layer"], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))]
    shapes = design["vias"].get(item["via"])
    if shapes is None:
        lef = lef_vias.get(item["via"])
        if lef is None:
            raise InputError(f"{design['path']}: unknown via {item['via']}")
        shapes = [(layer, tuple(round(v * design["units"]) for v in rect)) for layer, rect in lef]
    x, y = item["at"]
    return [(layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for layer, r in shapes]


def keepout_box(top, boxes, sampler_name, halo):
    die = top["die"]
    sampler = boxes[sampler_name]
    margin = round(halo * top["units"])
    return (max(sampler[0] - margin, die[0]), max(sampler[1] - margin, die[1]),
            min(sampler[2] + margin, die[2]), min(sampler[3] + margin, die[3]))


def check_reserved_tracks(report, top, lef_vias, settings, path, keepout, tech_lef):
    """The abstract obstructs the sampler's keep-out to the chip, so shapes there are judged by
    the keep-out check alone. A chip wire of minimum width on a reserved track needs the layer's
    spacing to anything of ours, so each track holds a band of half a wire and that spacing."""
    from write_abstract import read_routing_layers, track_clearance
    units = top["units"]
    offset = round(setting(settings, "m7_track_offset", path, float) * units)
    pitch = round(setting(settings, "m7_track_pitch", path, float) * units)
    period = setting(settings, "m7_reserved_period", path, int)
    reserved_index = setting(settings, "m7_reserved_index", path, int)
    die = top["die"]
    count = (die[2] - offset) // pitch + 1
    ours = set()
    for track in top["tracks"]:
        if track["axis"] == "X" and "M7" in track["layers"]:
            ours.update(track["start"] + track["step"] * n for n in range(track["count"]))
    reserved = {offset + pitch * n for n in range(count) if n % period == reserved_index}
    free = {offset + pitch * n for n in range(count) if n % period != reserved_index}
    taken = reserved & ours
    missing = free - ours
    report.item(not taken and not missing and ours, "M7 tracks",
                f"{len(ours)} tracks of ours, {len(reserved)} left to the chip" if not taken and not missing
                else f"{len(taken)} reserved tracks defined, {len(missing)} of ours missing")

    # no shape of ours in a reserved track's band
    # A routed wire is read as its centre line, so it gets its half width and end extension here.
    layers = read_routing_layers(tech_lef)
    half = track_clearance(top, layers, "M7")
    wire_half = round(layers["M7"]["width"] / 2 * units)
    reserved_sorted = sorted(reserved)
    hits = []
    for item in top["special"] + top["wires"]:
        for layer, rect in shapes_of(top, lef_vias, item):
            if layer != "M7" or inside(rect, keepout):
                continue
            if "segment" in item:
                rect = (rect[0] - wire_half, rect[1] - wire_half, rect[2] + wire_half, rect[3] + wire_half)
            first = (rect[0] - half - offset) // pitch
            for n in range(max(first - 1, 0), (rect[2] + half - offset) // pitch + 2):
                if n % period != reserved_index:
                    continue
                centre = offset + pitch * n
                if rect[0] < centre + half and rect[2] > centre - half:
                    hits.append(f"{item['net']} from x {microns(top, rect[0]):.3f} to {microns(top, rect[2]):.3f}, "
                                f"beside the track at {microns(top, centre):.3f}")
                    break
    for name, pin in top["pins"].items():
        for layer, rect in pin["placed"]:
            if layer == "M7" and any(rect[0] < c + half and rect[2] > c - half for c in reserved_sorted):
                hits.append(f"pin {name}")
    report.item(not hits, "reserved M7 tracks empty",
                f"no wire, via or pin of ours within {microns(top, half):.3f} um of them" if not hits
                else f"{len(hits)} shapes on them, such as {', '.join(hits[:5])}")


def check_sampler_keepout(report, top, masters, lef_vias, boxes, sampler_name, halo):
    units = top["units"]
    sampler = boxes[sampler_name]
    keepout = keepout_box(top, boxes, sampler_name, halo)
    blocked = (keepout[0], sampler[1], keepout[2], sampler[3])
    south_strip = (keepout[0], top["die"][1], keepout[2], sampler[1])
    south_and_sampler = (keepout[0], top["die"][1], keepout[2], sampler[3])

    # routing blockages M1 to M7 over the sampler and its side halos
    missing = []
    for level in range(1, 8):
        layer = f"M{level}"
        if not any(l == layer and inside(blocked, rect) for l, rect in top["blockages"]):
            missing.append(layer)
    report.item(not missing, "routing blockages over the sampler",
                f"M1 to M7 blocked over {microns(top, blocked[2] - blocked[0]):.3f} x "
                f"{microns(top, blocked[3] - blocked[1]):.3f} um" if not missing else f"missing on {', '.join(missing)}")

    # the strip under the sampler, open only on the layers of the south pins
    sampler_component = top["components"][sampler_name]
    sampler_master = masters[sampler_component["master"]]
    south_layers = {layer for name, pin in sampler_master["pins"].items()
                    if name.split("[")[0] in ("probe", "pll_ref") for layer, _ in pin["shapes"]}
    if south_strip[1] < south_strip[3]:
        missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in south_layers
                   and not any(l == f"M{level}" and inside(south_strip, rect) for l, rect in top["blockages"])]
        report.item(not missing, "routing blockages under the sampler",
                    f"M1 to M7 blocked but {', '.join(sorted(south_layers))} over "
                    f"{microns(top, south_strip[3] - south_strip[1]):.3f} um to the die's edge" if not missing
                    else f"missing on {', '.join(missing)}")

    # cells
    intruders = []
    for name, component in top["components"].items():
        if name == sampler_name or component["location"] is None:
            continue
        master = masters[component["master"]]
        x, y = component["location"]
        box = (x, y, x + round(master["size"][0] * units), y + round(master["size"][1] * units))
        if overlaps(box, keepout):
            intruders.append(name)
    report.item(not intruders, "no cell over the sampler and its halo",
                f"{microns(top, keepout[2] - keepout[0]):.3f} x {microns(top, keepout[3] - keepout[1]):.3f} um clear"
                if not intruders else f"{len(intruders)} cells, such as {', '.join(intruders[:5])}")

    # wiring below M8: the sampler's own supply inside its outline, and in the north and south strips
    # only the wires of nets that reach a sampler pin. Such a wire may reach into the outline only
    # onto a pin of its own net on its own layer, where the router ends it, and runs in the south
    # strip only straight under that pin.
    sampler_pins = set(sampler_master["pins"])
    sampler_nets = {net for net, data in top["nets"].items()
                    if any(inst == sampler_name or (inst == "*" and pin in sampler_pins)
                           for inst, pin in data["connections"])}
    size = tuple(round(v * units) for v in sampler_master["size"])
    pin_shapes = {}
    for net, data in top["nets"].items():
        for inst, pin in data["connections"]:
            if inst != sampler_name:
                continue
            for layer, rect in sampler_master["pins"].get(pin, {"shapes": []})["shapes"]:
                placed = transform(tuple(round(v * units) for v in rect), sampler_component["location"],
                                   sampler_component["orient"], size)
                pin_shapes.setdefault((net, layer), []).append(placed)

    def on_own_pin(net, layer, rect):
        shapes = pin_shapes.get((net, layer), [])
        inner = (rect[0], max(rect[1], sampler[1]), rect[2], min(rect[3], sampler[3]))
        if inner[1] < inner[3] and not any(inside(inner, shape) for shape in shapes):
            return False
        if rect[1] < sampler[1] and not any(shape[0] <= rect[0] and rect[2] <= shape[2] for shape in shapes):
            return False
        return True
    stray = []
    for kind in ("special", "wires"):
        for item in top[kind]:
            for layer, rect in shapes_of(top, lef_vias, item):
                if not below_m8(layer) or not overlaps(rect, keepout):
                    continue
                if item["net"] in sampler_nets:
                    if kind == "special" and inside(rect, sampler):
                        continue
                    if kind == "wires" and on_own_pin(item["net"], layer, rect):
                        continue
                stray.append(f"{item['net']} on {layer} at ({microns(top, rect[0]):.3f}, {microns(top, rect[1]):.3f})")
    for name, pin in top["pins"].items():
        for layer, rect in pin["placed"]:
            if below_m8(layer) and overlaps(rect, keepout):
                if pin["net"] in sampler_nets and inside(rect, south_and_sampler):
                    continue
                stray.append(f"pin {name}")
    report.item(not stray, "nothing of ours below M8 over the sampler and its halo",
                "only the sampler's supply inside its outline, its pins' own ports and their straight wires "
                "under it, and sample wires in the north halo strip" if not stray else f"{len(stray)} shapes, such as {'; '.join(stray[:5])}")


# scan chains

FOLLOW = (
    (re.compile(r"^SDF"), "SI", ("QN", "Q")),
    (re.compile(r"^(BUF|HB)"), "A", ("Y",)),
    (re.compile(r"^INV"), "A", ("Y",)),
    (re.compile(r"^DLL|^DHL"), "D", ("Q",)),
)


def trace_chain(design, masters, start_net, end_pin, partition_hops, limit=200000):
    """Follows one chain from a net to a port, through scan flops, buffers, lockups and partitions.
    Returns (flops, partitions passed in order) or None."""
    pins_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["connections"]:
            pins_of.setdefault(inst, {})[pin] = net

    # A chain net may also feed functional buffers and inverters, so every branch that a chain
    # could take is searched depth first, and a net is entered only once.
    stack = [(start_net, 0, ())]
    seen = set()
    steps = 0
    while stack and steps < limit:
        steps += 1
        net, flops, passed = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        data = design["nets"].get(net)
        if data is None:
            continue
        if any(inst == "PIN" and pin == end_pin for inst, pin in data["connections"]):
            return flops, list(passed)
        branches = []
        for inst, pin in data["connections"]:
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            if inst in partition_hops and pin.startswith("scan_in["):
                out = pins_of.get(inst, {}).get(pin.replace("scan_in", "scan_out"))
                if out is not None:
                    branches.append((out, flops, passed + ((inst, pin),)))
                continue
            for pattern, in_pin, out_pins in FOLLOW:
                if pattern.search(component["master"]) and pin == in_pin:
                    for out_pin in out_pins:
                        out = pins_of.get(inst, {}).get(out_pin)
                        if out is not None:
                            branches.append((out, flops + (in_pin == "SI"), passed))
                            break
                    break
        # Scan inputs are tried first, so the walk stays on the chain where it can.
        stack.extend(sorted(branches, key=lambda branch: branch[1] > flops or bool(branch[2] != passed)))
    if steps >= limit:
        raise InputError(f"scan chain from {start_net}: no end after {limit} steps")
    return None


def check_scan(report, design, masters, count, label, partitions_in_order):
    missing = []
    lengths = []
    for chain in range(count):
        in_pin = f"scan_in[{chain}]"
        out_pin = f"scan_out[{chain}]"
        start = design["pins"].get(in_pin, {}).get("net")
        if start is None:
            missing.append(f"{chain} (no {in_pin})")
            continue
        result = trace_chain(design, masters, start, out_pin, set(partitions_in_order))
        if result is None:
            missing.append(str(chain))
            continue
        flops, passed = result
        order = [inst for inst, pin in passed]
        if partitions_in_order and (order != partitions_in_order or any(pin != in_pin for _, pin in passed)):
            missing.append(f"{chain} (passes {order})")
            continue
        if flops == 0:
            missing.append(f"{chain} (no flop)")
            continue
        lengths.append(flops)
    report.item(not missing, f"scan chains of {label}",
                f"{count} chains of {min(lengths)} to {max(lengths)} flops" if not missing
                else f"{len(missing)} of {count} not stitched: {', '.join(missing[:8])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed DEF of laterite_trc")
    parser.add_argument("--partition", required=True, help="placed DEF of trc_capture")
    parser.add_argument("--partition-floorplan", required=True, help="floorplan DEF of trc_capture")
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--partition-settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files (technology first)")
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    args = parser.parse_args()

    report = Report()
    try:
        masters, lef_vias = read_lefs(args.lef)
        top_settings = read_settings(args.top_settings)
        partition_settings = read_settings(args.partition_settings)
        top = read_def(args.top)
        partition = read_def(args.partition)
        floorplan = read_def(args.partition_floorplan)

        sampler_name = setting(top_settings, "sampler_inst", args.top_settings)
        halo = setting(top_settings, "sampler_halo", args.top_settings, float)
        channel_max = setting(top_settings, "channel_max", args.top_settings, float)
        words = setting(top_settings, "capture_places", args.top_settings).split()
        if len(words) != 12:
            raise InputError(f"{args.top_settings}: capture_places needs four name, column, row triples")
        places = [tuple(words[i:i + 3]) for i in range(0, 12, 3)]
        target = setting(partition_settings, "core_utilization", args.partition_settings, float)

        check_utilization(report, floorplan, masters, target, args.utilization_tolerance)
        check_outline(report, top)
        boxes = block_boxes(top, masters)
        edge_gap = setting(top_settings, "sampler_edge_gap", args.top_settings, float)
        check_blocks(report, top, boxes, sampler_name, places, halo, channel_max, edge_gap)
        check_partition_pins(report, partition)
        check_sample_pins(report, top, partition, masters, places, boxes, sampler_name, halo)
        check_top_pins(report, top, masters, sampler_name)
        check_layers(report, top_settings, partition_settings, (args.top_settings, args.partition_settings))
        check_reserved_tracks(report, top, lef_vias, top_settings, args.top_settings,
                              keepout_box(top, boxes, sampler_name, halo), args.lef[0])
        check_sampler_keepout(report, top, masters, lef_vias, boxes, sampler_name, halo)
        check_scan(report, partition, masters, setting(partition_settings, "scan_chain_count",
                                                       args.partition_settings, int), "trc_capture", [])
        order = [name for name, _, _ in sorted(places, key=lambda p: ("south", "north").index(p[2]) * 2
                                                + ("west", "east").index(p[1]))]
        check_scan(report, top, masters, setting(top_settings, "scan_chain_count", args.top_settings, int),
                   "laterite_trc", order)
    except InputError as error:
        print(f"ERROR {error}")
        print(f"{report.passed} passed, {report.failed + 1} failed")
        return 2
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
