#!/usr/bin/env python3
"""Check the trc_sampler views against the data sheet, the ASAP7 platform and each other."""

import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys
import tempfile

MACRO = "trc_sampler"
CORNERS = ("SS", "TT", "FF")
WIDTH_UM = 120.0
HEIGHT_UM = 45.0

# data sheet clock-to-output, ps: SS late, TT typical, FF early
CLOCK_TO_OUTPUT = {"SS": 110.0, "TT": 80.0, "FF": 50.0}
CLOCK_PIN_FF = (3.0, 8.0)

# west to east along the north edge: u_capture_sw, u_capture_nw, u_capture_ne, u_capture_se
SAMPLE_GROUPS = [range(0, 512), range(1024, 1536), range(1536, 2048), range(512, 1024)]
PORTS = {
    "probe": ("input", 256),
    "pll_ref": ("input", 1),
    "clk": ("input", 1),
    "sample": ("output", 2048),
    "pll_clk": ("output", 1),
    "pll_lock": ("output", 1),
}
NORTH_CONTROL = ("clk", "pll_clk", "pll_lock")
SUPPLIES = {"VDDA": "POWER", "VSS": "GROUND"}
LAYERS = {"sample": ("M3", "M5"), "control": ("M4", "M5"), "south": ("M3", "M5"), "supply": ("M7",)}
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6")
DBU = 1000


class Faults:
    def __init__(self):
        self.items = []

    def add(self, message):
        self.items.append(message)


class ParseError(Exception):
    pass


def nm(text):
    value = float(text) * DBU
    if abs(value - round(value)) > 1e-6:
        raise ParseError(f"{text} is off the 1 nm grid")
    return round(value)


def read_text(path):
    if not path.is_file():
        raise ParseError(f"{path}: missing")
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode()


# platform

def read_platform(flow_home):
    platform = pathlib.Path(flow_home) / "platforms" / "asap7"
    tech = read_text(platform / "lef" / "asap7_tech_1x_201209.lef")
    layers = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*$(.*?)^END \1\s*$", tech, re.M | re.S):
        found = {
            "direction": re.search(r"^\s*DIRECTION (\w+) ;", body, re.M),
            "width": re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M),
            "spacing": re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M),
            "area": re.search(r"^\s*AREA ([\d.]+) ;", body, re.M),
        }
        if not all(found.values()):
            if name not in ("M3", "M4", "M5", "M7"):
                continue
            raise ParseError(f"technology LEF: layer {name} lacks one of DIRECTION, WIDTH, SPACING, AREA")
        table = re.search(r"WIDTHTABLE ([\d. ]+);", body)
        layers[name] = {
            "direction": found["direction"][1],
            "width": nm(found["width"][1]),
            "spacing": nm(found["spacing"][1]),
            "area": float(found["area"][1]),
            "widths": {nm(value) for value in table[1].split()} if table else {nm(found["width"][1])},
        }
    tracks = read_text(platform / "openRoad" / "make_tracks.tcl")
    for name, x_offset, x_pitch, y_offset, y_pitch in re.findall(
            r"^make_tracks (M\d) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)\s*$", tracks, re.M):
        if name in layers and "x_track" not in layers[name]:
            layers[name]["x_track"] = (nm(x_offset), nm(x_pitch))
            layers[name]["y_track"] = (nm(y_offset), nm(y_pitch))
    for name in ("M3", "M4", "M5", "M7"):
        if name not in layers or "x_track" not in layers[name]:
            raise ParseError(f"platform: no layer or tracks for {name}")

    kit = {}
    for corner in CORNERS:
        text = read_text(platform / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
        kit[corner] = {key: liberty_attribute(text, key) for key in
                       ("time_unit", "voltage_unit", "capacitive_load_unit", "nom_voltage", "nom_temperature")}
    return layers, kit


def liberty_attribute(text, key):
    match = re.search(rf"^\s*{key}\s*(?::\s*([^;]+);|\(([^)]*)\)\s*;)", text, re.M)
    if not match:
        raise ParseError(f"kit Liberty: no {key}")
    return normal(match[1] if match[1] is not None else match[2])


def normal(value):
    return value.strip().strip('"').replace(" ", "").lower()


# macro LEF

LEF_STATEMENTS = [
    ("version", r"VERSION [\d.]+ ;"),
    ("busbits", r'BUSBITCHARS "\[\]" ;'),
    ("divider", r'DIVIDERCHAR "/" ;'),
    ("macro", r"MACRO (\S+)"),
    ("class", r"CLASS (\w+) ;"),
    ("foreign", r"FOREIGN (\S+) ([-\d.]+) ([-\d.]+) ;"),
    ("origin", r"ORIGIN ([-\d.]+) ([-\d.]+) ;"),
    ("size", r"SIZE ([\d.]+) BY ([\d.]+) ;"),
    ("symmetry", r"SYMMETRY( \w+)* ;"),
    ("pin", r"PIN (\S+)"),
    ("direction", r"DIRECTION (\w+) ;"),
    ("use", r"USE (\w+) ;"),
    ("shape", r"SHAPE (\w+) ;"),
    ("port", r"PORT"),
    ("obs", r"OBS"),
    ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;"),
    ("end_library", r"END LIBRARY"),
    ("end", r"END(?: (\S+))?"),
]


def read_lef(path):
    macro = {"pins": {}, "obs": {}}
    pin = None
    block = None
    layer = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        for kind, pattern in LEF_STATEMENTS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise ParseError(f"{path}:{number}: cannot parse '{line}'")
        where = f"{path}:{number}"
        if kind == "macro":
            macro["name"] = match[1]
        elif kind in ("class", "size", "origin", "foreign"):
            macro[kind] = match.groups()
        elif kind == "pin":
            pin = {"name": match[1], "shapes": [], "line": number}
            if match[1] in macro["pins"]:
                raise ParseError(f"{where}: pin {match[1]} given twice")
            macro["pins"][match[1]] = pin
        elif kind in ("direction", "use", "shape"):
            if pin is None:
                raise ParseError(f"{where}: {kind} outside a pin")
            pin[kind] = match[1]
        elif kind == "port":
            block = "port"
            layer = None
        elif kind == "obs":
            block = "obs"
            layer = None
        elif kind == "layer":
            if block is None:
                raise ParseError(f"{where}: LAYER outside PORT or OBS")
            layer = match[1]
        elif kind == "rect":
            if layer is None:
                raise ParseError(f"{where}: RECT without a layer")
            rect = tuple(nm(value) for value in match.groups())
            if block == "port":
                pin["shapes"].append((layer, rect))
            else:
                macro["obs"].setdefault(layer, []).append(rect)
        elif kind == "end":
            if block is not None and match[1] is None:
                block = None
                layer = None
            elif pin is not None and match[1] == pin["name"]:
                pin = None
            elif match[1] == macro.get("name"):
                macro["closed"] = True
            else:
                raise ParseError(f"{where}: unexpected '{line}'")
    if not macro.get("closed"):
        raise ParseError(f"{path}: the macro is not closed")
    return macro


def base_name(name):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match:
        raise ParseError(f"pin name {name} is not NAME or NAME[BIT]")
    return match[1], None if match[2] is None else int(match[2])


def lef_ports(macro, faults):
    ports = {}
    for name, pin in macro["pins"].items():
        if name in SUPPLIES:
            continue
        base, bit = base_name(name)
        direction = pin.get("direction", "").lower()
        entry = ports.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            faults.add(f"LEF: {name} is {direction}, other bits of {base} are {entry['direction']}")
        entry["bits"].add(bit)
    found = {}
    for base, entry in ports.items():
        bits = entry["bits"]
        width = 1 if bits == {None} else len(bits)
        if bits != {None} and bits != set(range(width)):
            faults.add(f"LEF: {base} has bits {min(b for b in bits if b is not None)} to {max(b for b in bits if b is not None)} with gaps")
        found[base] = (entry["direction"], width)
    return found


def on_track(layer, rect, layers):
    offset, pitch = layers[layer]["x_track" if layers[layer]["direction"] == "VERTICAL" else "y_track"]
    if layers[layer]["direction"] == "VERTICAL":
        centre = (rect[0] + rect[2]) / 2
    else:
        centre = (rect[1] + rect[3]) / 2
    return (centre - offset) % pitch == 0


def check_lef(macro, layers, faults):
    width, height = round(WIDTH_UM * DBU), round(HEIGHT_UM * DBU)
    if macro.get("name") != MACRO:
        faults.add(f"LEF: macro is {macro.get('name')}, not {MACRO}")
    if macro.get("class", ("",))[0] != "BLOCK":
        faults.add("LEF: CLASS is not BLOCK")
    if "size" not in macro or tuple(nm(value) for value in macro["size"]) != (width, height):
        faults.add(f"LEF: SIZE is {macro.get('size')}, not {WIDTH_UM:g} by {HEIGHT_UM:g}")
    if "origin" in macro and tuple(float(value) for value in macro["origin"]) != (0.0, 0.0):
        faults.add("LEF: ORIGIN is not 0 0")

    # supply pins
    supplies = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    if set(supplies) != set(SUPPLIES):
        faults.add(f"LEF: supply pins are {sorted(supplies)}, not {sorted(SUPPLIES)}")
    stripes = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        if pin.get("use") != use:
            faults.add(f"LEF: {name} is USE {pin.get('use')}, not {use}")
        if not pin["shapes"]:
            faults.add(f"LEF: {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer not in LAYERS["supply"]:
                faults.add(f"LEF: {name} has a shape on {layer}")
                continue
            if rect[2] - rect[0] not in layers[layer]["widths"]:
                faults.add(f"LEF: {name} stripe at x {rect[0] / DBU:.3f} is {rect[2] - rect[0]} nm wide, not a legal {layer} width")
            if not on_track(layer, rect, layers):
                faults.add(f"LEF: {name} stripe at x {rect[0] / DBU:.3f} is off the {layer} tracks")
            if rect[0] < 0 or rect[2] > width or rect[1] < 0 or rect[3] > height:
                faults.add(f"LEF: {name} stripe at x {rect[0] / DBU:.3f} leaves the outline")
            stripes.append(rect)

    # signal pins
    north, south = [], []
    for name, pin in macro["pins"].items():
        if name in SUPPLIES or pin.get("use") in ("POWER", "GROUND"):
            continue
        base, _ = base_name(name)
        if len(pin["shapes"]) != 1:
            faults.add(f"LEF: {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, rect = pin["shapes"][0]
        if layer not in layers:
            faults.add(f"LEF: {name} is on {layer}, not a routing layer")
            continue
        if rect[3] == height and rect[1] >= 0:
            north.append((name, base, layer, rect))
            allowed = LAYERS["control" if base in NORTH_CONTROL else "sample"]
        elif rect[1] == 0 and rect[3] <= height:
            south.append((name, base, layer, rect))
            allowed = LAYERS["south"]
        else:
            faults.add(f"LEF: {name} does not reach the north or south edge")
            continue
        if base in ("sample",) + NORTH_CONTROL and rect[3] != height:
            faults.add(f"LEF: {name} is not on the north edge")
        if base in ("probe", "pll_ref") and rect[1] != 0:
            faults.add(f"LEF: {name} is not on the south edge")
        if layer not in allowed:
            faults.add(f"LEF: {name} is on {layer}, not on {' or '.join(allowed)}")
        if rect[0] < 0 or rect[2] > width:
            faults.add(f"LEF: {name} leaves the outline")
        across = rect[2] - rect[0] if layers[layer]["direction"] == "VERTICAL" else rect[3] - rect[1]
        along = rect[3] - rect[1] if layers[layer]["direction"] == "VERTICAL" else rect[2] - rect[0]
        if across not in layers[layer]["widths"]:
            faults.add(f"LEF: {name} is {across} nm wide, not a legal {layer} width")
        if across * along / DBU ** 2 < layers[layer]["area"] - 1e-9:
            faults.add(f"LEF: {name} is smaller than the {layer} minimum area")
        if not on_track(layer, rect, layers):
            faults.add(f"LEF: {name} is off the {layer} tracks")

    # spacing on each layer
    for side, pins in (("north", north), ("south", south)):
        for layer in {pin[2] for pin in pins}:
            shapes = sorted((pin[3][0], pin[3][2], pin[0]) for pin in pins if pin[2] == layer)
            for (_, right, left_name), (left, _, right_name) in zip(shapes, shapes[1:]):
                if left - right < layers[layer]["spacing"]:
                    faults.add(f"LEF: {left_name} and {right_name} on {layer} are {left - right} nm apart")

    # north edge order
    centre = lambda rect: (rect[0] + rect[2]) / 2
    samples = sorted((centre(rect), name, layer) for name, base, layer, rect in north if base == "sample")
    expected = [f"sample[{bit}]" for group in SAMPLE_GROUPS for bit in group]
    names = [name for _, name, _ in samples]
    if names != expected:
        wrong = next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
        faults.add(f"LEF: north sample pins out of order from position {wrong} "
                   f"({names[wrong] if wrong < len(names) else 'none'} where {expected[wrong] if wrong < len(expected) else 'none'} belongs)")
    for position, (_, name, layer) in enumerate(samples):
        want = "M3" if position % 2 == 0 else "M5"
        if layer != want:
            faults.add(f"LEF: {name} is on {layer}; sample pins must alternate M3 and M5 from the west")
            break
    controls = {name: centre(rect) for name, base, _, rect in north if base in NORTH_CONTROL}
    if set(controls) != set(NORTH_CONTROL):
        faults.add(f"LEF: north control pins are {sorted(controls)}, not {sorted(NORTH_CONTROL)}")
    middle = [position for position, (_, name, _) in enumerate(samples) if name == "sample[1535]"]
    if middle and middle[0] + 1 < len(samples):
        low, high = samples[middle[0]][0], samples[middle[0] + 1][0]
        for name, x in controls.items():
            if not low < x < high:
                faults.add(f"LEF: {name} is not between the far pair's groups in the middle of the north edge")

    # south edge order
    probes = [name for _, name in sorted((centre(rect), name) for name, base, _, rect in south if base == "probe")]
    if probes != [f"probe[{bit}]" for bit in range(256)]:
        faults.add("LEF: probe pins are not in bit order from west to east")
    if not any(base == "pll_ref" for _, base, _, _ in south):
        faults.add("LEF: pll_ref is not on the south edge")

    # obstructions
    for layer in OBSTRUCTED:
        if (0, 0, width, height) not in macro["obs"].get(layer, []):
            faults.add(f"LEF: {layer} is not obstructed over the whole macro")
    obstructions = macro["obs"].get("M7", [])
    for rect in obstructions + stripes:
        if rect[1] != 0 or rect[3] != height:
            faults.add(f"LEF: M7 shape at x {rect[0] / DBU:.3f} does not span the macro's height")
    for obstruction in obstructions:
        for stripe in stripes:
            if obstruction[0] < stripe[2] and stripe[0] < obstruction[2]:
                faults.add(f"LEF: M7 obstruction overlaps the supply stripe at x {stripe[0] / DBU:.3f}")
    # A free M7 gap must be too narrow for a wire and its spacing on both sides.
    wire = layers["M7"]["width"] + 2 * layers["M7"]["spacing"]
    reach = 0
    for left, right in sorted((rect[0], rect[2]) for rect in obstructions + stripes):
        if left - reach >= wire:
            faults.add(f"LEF: M7 is open from x {reach / DBU:.3f} to {left / DBU:.3f}")
        reach = max(reach, right)
    if width - reach >= wire:
        faults.add(f"LEF: M7 is open from x {reach / DBU:.3f} to the east edge")
    return lef_ports(macro, faults)


# Liberty

def read_liberty(path):
    root = {"kind": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    text = read_text(path)
    for number, raw in enumerate(text.splitlines(), 1):
        line = re.sub(r"/\*.*?\*/", "", raw).strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if match := re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line):
            group = {"kind": match[1], "args": match[2].strip().strip('"'), "attrs": {}, "groups": [], "line": number}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                raise ParseError(f"{where}: unmatched brace")
            stack.pop()
        elif match := re.fullmatch(r"(\w+)\s*:\s*(.+?)\s*;", line):
            stack[-1]["attrs"][match[1]] = match[2].strip('"')
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line):
            stack[-1]["attrs"][match[1]] = match[2]
        else:
            raise ParseError(f"{where}: cannot parse '{line}'")
    if len(stack) != 1:
        raise ParseError(f"{path}: unclosed group")
    if len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise ParseError(f"{path}: not one library")
    return root["groups"][0]


def groups(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def numbers(text):
    try:
        return [float(value) for value in text.strip().strip('"').split(",")]
    except ValueError:
        raise ParseError(f"'{text}' is not a list of numbers")


def check_liberty(path, corner, kit, faults):
    library = read_liberty(path)
    label = f"Liberty {path.name}"
    if library["args"] != f"{MACRO}_{corner}":
        faults.add(f"{label}: library is {library['args']}, not {MACRO}_{corner}")
    attrs = library["attrs"]
    for key, value in kit[corner].items():
        if normal(attrs.get(key, "")) != value:
            faults.add(f"{label}: {key} is {attrs.get(key)}, the kit's {corner} has {value}")

    templates = {group["args"]: group for group in groups(library, "lu_table_template")}
    types = {group["args"]: group for group in groups(library, "type")}
    cells = [cell for cell in groups(library, "cell") if cell["args"] == MACRO]
    if len(cells) != 1:
        faults.add(f"{label}: no single cell {MACRO}")
        return {}
    cell = cells[0]
    if {group["args"] for group in groups(cell, "pg_pin")} != set(SUPPLIES):
        faults.add(f"{label}: pg_pins are not exactly {sorted(SUPPLIES)}")

    ports = {}
    for group in groups(cell, "pin") + groups(cell, "bus"):
        name = group["args"]
        width = 1
        if group["kind"] == "bus":
            kind = types.get(group["attrs"].get("bus_type"))
            if kind is None:
                faults.add(f"{label}: bus {name} has no type")
                continue
            high, low = int(kind["attrs"].get("bit_from", -1)), int(kind["attrs"].get("bit_to", -1))
            width = high - low + 1
            if low != 0 or int(kind["attrs"].get("bit_width", 0)) != width:
                faults.add(f"{label}: bus {name} is not [{width - 1}:0]")
        ports[name] = (group["attrs"].get("direction"), width)
        if any(key.endswith("_power") for key in group["attrs"]) or groups(group, "internal_power"):
            faults.add(f"{label}: {name} carries power figures")

        arcs = groups(group, "timing")
        if name == "clk":
            if group["attrs"].get("clock") != "true":
                faults.add(f"{label}: clk is not a clock pin")
            capacitance = float(group["attrs"].get("capacitance", 0))
            if not CLOCK_PIN_FF[0] <= capacitance <= CLOCK_PIN_FF[1]:
                faults.add(f"{label}: clk has {capacitance} fF")
        if name != "sample":
            if arcs:
                faults.add(f"{label}: {name} has a timing arc")
            continue
        if len(arcs) != 1:
            faults.add(f"{label}: sample has {len(arcs)} timing arcs, not one")
            continue
        arc = arcs[0]
        if arc["attrs"].get("related_pin") != "clk" or arc["attrs"].get("timing_type") != "rising_edge":
            faults.add(f"{label}: sample's arc is not a rising edge of clk")
        for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = groups(arc, table)
            if len(found) != 1:
                faults.add(f"{label}: sample has no {table} table")
                continue
            template = templates.get(found[0]["args"])
            if template is None or template["attrs"].get("variable_1") != "total_output_net_capacitance":
                faults.add(f"{label}: {table} needs a template on output load")
                continue
            loads = numbers(template["attrs"]["index_1"])
            values = numbers(found[0]["attrs"].get("values", ""))
            if len(values) != len(loads) or values != sorted(values) or loads != sorted(loads):
                faults.add(f"{label}: {table} is not one rising value per load")
                continue
            if float(group["attrs"].get("max_capacitance", 0)) > loads[-1]:
                faults.add(f"{label}: max_capacitance of sample lies beyond its tables")
            if table.startswith("cell") and abs(values[0] - CLOCK_TO_OUTPUT[corner]) > 0.01:
                faults.add(f"{label}: {table} at the lightest load is {values[0]} ps, the data sheet gives {CLOCK_TO_OUTPUT[corner]}")
    return ports


# Verilog stub

def read_stub(path):
    ports = {}
    state = "before"
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("//", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if state == "before" and re.fullmatch(rf"module {MACRO} \(", line):
            state = "ports"
        elif state == "ports" and (match := re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+),?", line)):
            if match[2] is not None and int(match[3]) != 0:
                raise ParseError(f"{where}: {match[4]} does not end at bit 0")
            ports[match[4]] = (match[1], 1 if match[2] is None else int(match[2]) + 1)
        elif state == "ports" and line == ");":
            state = "body"
        elif state == "body" and line == "endmodule":
            state = "done"
        else:
            raise ParseError(f"{where}: cannot parse '{line}'")
    if state != "done":
        raise ParseError(f"{path}: the module is not complete")
    return ports


# readers of the tools

def run_tool(command, script, timeout):
    with tempfile.TemporaryDirectory() as folder:
        file = pathlib.Path(folder) / "read.tcl"
        file.write_text(script)
        try:
            done = subprocess.run(command + [str(file)], capture_output=True, text=True, timeout=timeout)
        except FileNotFoundError:
            raise ParseError(f"{command[0]} is not on PATH")
        except subprocess.TimeoutExpired:
            raise ParseError(f"{command[0]} timed out after {timeout} s")
    return done.returncode, done.stdout + done.stderr


def check_with_tools(views, flow_home, faults):
    for corner in CORNERS:
        path = views / f"{MACRO}_{corner}.lib"
        script = f"read_liberty {path}\nputs \"PINS [llength [get_lib_pins {MACRO}_{corner}/{MACRO}/*]]\"\n"
        code, log = run_tool(["sta", "-no_init", "-no_splash", "-exit"], script, 120)
        count = re.search(r"^PINS (\d+)$", log, re.M)
        if code != 0 or re.search(r"^(Error|Warning)", log, re.M) or not count:
            faults.add(f"OpenSTA cannot read {path.name} cleanly: {log.strip()[:300]}")
        # OpenSTA lists each bus once as a whole beside its bits.
        elif int(count[1]) != 2048 + 256 + 4 + 2:
            faults.add(f"OpenSTA finds {count[1]} pins in {path.name}")
    tech = pathlib.Path(flow_home) / "platforms/asap7/lef/asap7_tech_1x_201209.lef"
    script = (f"read_lef {tech}\nread_lef {views / (MACRO + '.lef')}\n"
              f"set master [[ord::get_db] findMaster {MACRO}]\n"
              "puts \"MTERMS [llength [$master getMTerms]]\"\n")
    code, log = run_tool(["openroad", "-no_init", "-no_splash", "-exit"], script, 120)
    count = re.search(r"^MTERMS (\d+)$", log, re.M)
    if code != 0 or re.search(r"\[(ERROR|WARNING) ", log) or not count:
        faults.add(f"OpenROAD cannot read {MACRO}.lef cleanly: {log.strip()[:300]}")
    elif int(count[1]) != 2048 + 256 + 4 + 2:
        faults.add(f"OpenROAD finds {count[1]} pins in {MACRO}.lef")


def compare(name, ports, faults):
    expected = {base: (direction, width) for base, (direction, width) in PORTS.items()}
    for base in sorted(set(expected) | set(ports)):
        if ports.get(base) != expected.get(base):
            faults.add(f"{name}: {base} is {ports.get(base) or 'missing'}, the data sheet has {expected.get(base) or 'no such pin'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="macros/trc_sampler", help="folder of the views")
    parser.add_argument("--no-tools", action="store_true", help="skip the OpenSTA and OpenROAD reads")
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    flow_home = os.environ.get("FLOW_HOME")
    faults = Faults()
    try:
        if not flow_home:
            raise ParseError("FLOW_HOME is not set")
        layers, kit = read_platform(flow_home)
        compare("LEF", check_lef(read_lef(views / f"{MACRO}.lef"), layers, faults), faults)
        for corner in CORNERS:
            compare(f"Liberty {corner}", check_liberty(views / f"{MACRO}_{corner}.lib", corner, kit, faults), faults)
        compare("stub", read_stub(views / f"{MACRO}.v"), faults)
        if not args.no_tools:
            check_with_tools(views, flow_home, faults)
    except ParseError as error:
        faults.add(f"cannot check: {error}")
    for item in faults.items:
        print(f"FAULT {item}")
    print(f"sampler views: {len(faults.items)} faults")
    return 1 if faults.items else 0


if __name__ == "__main__":
    sys.exit(main())
