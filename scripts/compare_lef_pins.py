#!/usr/bin/env python3
"""Compare the pins of a macro in two LEF abstracts: names, directions, uses and port shapes."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class LefError(Exception):
    pass


class Tokens:
    """The words of a LEF file, with each ';' a word of its own and quoted strings kept whole."""

    def __init__(self, path, text):
        # A '#' outside quotes starts a comment that runs to the end of the line.
        self.words = []
        for line in text.splitlines():
            for word in re.findall(r'"[^"]*"|#.*|;|[^\s;#]+', line):
                if word.startswith("#"):
                    break
                self.words.append(word)
        self.at = 0
        self.path = path

    def peek(self, ahead=0):
        if self.at + ahead >= len(self.words):
            return None
        return self.words[self.at + ahead]

    def take(self):
        word = self.peek()
        if word is None:
            raise LefError(f"{self.path}: ends inside a statement or block")
        self.at += 1
        return word

    def statement(self):
        """The words up to the next ';', which is dropped."""
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def skip_block(self, name):
        """Skips up to and past 'END name'."""
        while not (self.peek() == "END" and self.peek(1) == name):
            self.take()
        self.at += 2


# top-level blocks of a technology LEF, each closed by 'END name'
NAMED_BLOCKS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")


def read_pins(path, macro):
    """{pin: {"direction", "use", "ports": [[shape]]}} of one macro, and the database unit."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    tokens = Tokens(path, text)
    units = 1000
    macros = {}
    while (word := tokens.peek()) is not None:
        if word == "MACRO":
            tokens.take()
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif word == "UNITS":
            tokens.take()
            while not (tokens.peek() == "END" and tokens.peek(1) == "UNITS"):
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                    units = int(float(words[2]))
            tokens.at += 2
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            tokens.take()
            tokens.skip_block(word)
        elif word in NAMED_BLOCKS:
            tokens.take()
            tokens.skip_block(tokens.take())
        elif word == "END":
            tokens.at += 2
        else:
            tokens.statement()

    if not macros:
        raise LefError(f"{path}: no MACRO")
    if macro is None:
        if len(macros) != 1:
            raise LefError(f"{path}: {len(macros)} macros, name one with --macro")
        macro = next(iter(macros))
    if macro not in macros:
        raise LefError(f"{path}: no MACRO {macro}")
    return macros[macro], units


def read_macro(tokens, name):
    pins = {}
    while True:
        word = tokens.peek()
        if word == "END" and tokens.peek(1) == name:
            tokens.at += 2
            return pins
        if word == "PIN":
            tokens.take()
            pin_name = tokens.take()
            if pin_name in pins:
                raise LefError(f"{tokens.path}: pin {pin_name} of {name} given twice")
            pins[pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            tokens.take()
            while tokens.peek() != "END":
                tokens.statement()
            tokens.take()
        else:
            tokens.statement()


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.take()
            if tokens.take() != name:
                raise LefError(f"{tokens.path}: pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            tokens.take()
            pin["ports"].append(read_port(tokens, name))
            continue
        words = tokens.statement() or [""]
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = " ".join(words[1:])


def read_port(tokens, name):
    shapes = []
    layer = None
    while tokens.peek() != "END":
        words = tokens.statement() or [""]
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and words[0] != "VIA":
                raise LefError(f"{tokens.path}: pin {name} has a {words[0]} before any LAYER")
            shapes.append((layer if words[0] != "VIA" else None, words[0], tuple(words[1:])))
    tokens.take()
    return shapes


def on_grid(shape, grid):
    """The shape with its coordinates in grid units, so that 1.5 and 1.500 compare equal. A mask
    number and a via name stay words."""
    layer, kind, words = shape
    values = []
    keep = 0
    for word in words:
        if keep or word in ("MASK", "ITERATE"):
            keep = 1 if word == "MASK" else 0
            values.append(word)
            continue
        try:
            values.append(round(float(word) * grid))
        except ValueError:
            values.append(word)
    return layer, kind, tuple(values)


def coordinates(shape, grid):
    words = []
    for value in shape[2]:
        if isinstance(value, int):
            value = f"{value / grid:.{len(str(grid))}f}".rstrip("0").rstrip(".")
        words.append(value)
    return " ".join(words)


def shown(shape, grid):
    layer, kind, _ = shape
    return f"{layer or ''} {kind} {coordinates(shape, grid)}".strip()


def shapes_of(pin, grid):
    return Counter(on_grid(shape, grid) for port in pin["ports"] for shape in port)


def ports_of(pin, grid):
    return sorted((tuple(sorted((on_grid(shape, grid) for shape in port), key=repr)) for port in pin["ports"]),
                  key=repr)


def rectangle_size(shape):
    layer, kind, values = shape
    if kind != "RECT" or len(values) != 4 or not all(isinstance(value, int) for value in values):
        return None
    return values[2] - values[0], values[3] - values[1]


def compare_pin(name, old, new, grid):
    """Differences of one pin that stands in both abstracts."""
    found = []
    for field in ("direction", "use"):
        if old[field] != new[field]:
            found.append(f"pin {name}: {field} {old[field]} in the reference, {new[field]} in the new abstract")

    before = shapes_of(old, grid)
    after = shapes_of(new, grid)
    gone = sorted((before - after).elements(), key=repr)
    added = sorted((after - before).elements(), key=repr)

    # A shape that comes back with the same coordinates on another layer changed layer. A
    # rectangle of the same size that comes back elsewhere on its layer moved.
    for shape in list(gone):
        other = next((other for other in added if other[1:] == shape[1:] and other[0] != shape[0]), None)
        if other:
            found.append(f"pin {name}: {shape[1]} {coordinates(shape, grid)} changed layer from {shape[0]} "
                         f"to {other[0]}")
            gone.remove(shape)
            added.remove(other)
    for shape in list(gone):
        size = rectangle_size(shape)
        other = next((other for other in added if other[0] == shape[0] and size and rectangle_size(other) == size),
                     None)
        if other:
            found.append(f"pin {name}: rectangle moved on {shape[0]} from {coordinates(shape, grid)} "
                         f"to {coordinates(other, grid)}")
            gone.remove(shape)
            added.remove(other)
    for shape in gone:
        found.append(f"pin {name}: {shown(shape, grid)} only in the reference")
    for shape in added:
        found.append(f"pin {name}: {shown(shape, grid)} only in the new abstract")

    if before == after and ports_of(old, grid) != ports_of(new, grid):
        found.append(f"pin {name}: the same shapes, grouped into other ports")
    return found


def compare(reference, new, grid):
    found = []
    only_old = sorted(set(reference) - set(new))
    only_new = sorted(set(new) - set(reference))

    # A pin that left and one that came with the same direction, use and ports were renamed.
    def signature(pin):
        return pin["direction"], pin["use"], tuple(ports_of(pin, grid))

    arrivals = {}
    for name in only_new:
        arrivals.setdefault(signature(new[name]), []).append(name)
    for name in list(only_old):
        matches = arrivals.get(signature(reference[name]))
        if matches and reference[name]["ports"]:
            other = matches.pop(0)
            found.append(f"pin {name} renamed to {other}")
            only_old.remove(name)
            only_new.remove(other)

    for name in only_old:
        found.append(f"pin {name} missing from the new abstract")
    for name in only_new:
        found.append(f"pin {name} only in the new abstract")
    for name in sorted(set(reference) & set(new)):
        found.extend(compare_pin(name, reference[name], new[name], grid))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released abstract")
    parser.add_argument("new", help="LEF to hold against it")
    parser.add_argument("--macro", help="macro to compare, when a file holds more than one")
    args = parser.parse_args()

    try:
        reference, reference_units = read_pins(args.reference, args.macro)
        new, new_units = read_pins(args.new, args.macro)
    except LefError as error:
        print(f"lef_pins: {error}")
        return 2
    grid = max(reference_units, new_units)

    found = compare(reference, new, grid)
    for line in found:
        print(f"DIFF {line}")
    if found:
        print(f"lef_pins: FAIL, {len(found)} differences in the pins of {args.new} against {args.reference}")
        return 1
    shapes = sum(sum(len(port) for port in pin["ports"]) for pin in reference.values())
    print(f"lef_pins: PASS, {len(reference)} pins with {shapes} shapes alike in {args.reference} and {args.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
