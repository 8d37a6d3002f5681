#!/usr/bin/env python3
"""Flat SPEF of laterite_trc from the top's SPEF and the partition's, and the check of its figures."""

import argparse
import os
import re
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NET_STARTS = ("*D_NET", "*R_NET")


class SpefError(Exception):
    pass


def read_header(stream, path):
    """Returns the header lines, their keywords and the first line after them."""
    lines = []
    keys = {}
    for line in stream:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") or word in NET_STARTS:
            return lines, keys, line
        lines.append(line)
        if word:
            keys[word] = line.split(None, 1)[1].strip() if len(line.split()) > 1 else ""
    raise SpefError(f"{path}: no nets after the header")


def header_value(key, value):
    if key.endswith("_UNIT") and value and len(value.split()) == 2:
        number, unit = value.split()
        return float(number), unit.upper()
    return value


def net_blocks(stream, first):
    """Yields each net as its list of lines, from the line that opens the first one."""
    block = [first] if first is not None else []
    for line in stream:
        if not block:
            if line.startswith(NET_STARTS):
                block = [line]
            continue
        block.append(line)
        if line.startswith("*END"):
            yield block
            block = []
    if block:
        raise SpefError("file ends inside a net")


def sections(block):
    """Splits a net into its opening line and a dict of section name to lines."""
    parts = {}
    current = None
    for line in block[1:]:
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("*CONN", "*CAP", "*RES", "*INDUC"):
            current = word
            parts[current] = []
        elif word == "*END":
            break
        elif word and current:
            parts[current].append(line.split())
    return block[0].split(), parts


class Partition:
    """The partition's SPEF, read once for its names and the nets that reach its ports."""

    def __init__(self, path):
        self.names = {}
        self.port_nets = {}
        self.net_of_port = {}
        self.largest = 0
        section = None
        with open(path) as stream:
            line = read_header(stream, path)[2]
            while line is not None and not line.startswith(NET_STARTS):
                word = line.split(None, 1)[0] if line.strip() else ""
                if word == "*NAME_MAP" or word == "*PORTS":
                    section = word
                elif word.startswith("*") and word[1:].isdigit() and section == "*NAME_MAP":
                    index, name = line.split(None, 1)
                    self.names[index] = name.strip()
                    self.largest = max(self.largest, int(index[1:]))
                elif word and section != "*PORTS":
                    raise SpefError(f"{path}: unexpected line before the nets: {line.strip()}")
                line = next(stream, None)
            for block in net_blocks(stream, line):
                opening, parts = sections(block)
                ports = [self.resolve(fields[1]) for fields in parts.get("*CONN", []) if fields[0] == "*P"]
                if not ports:
                    continue
                if len(ports) > 1:
                    raise SpefError(f"{path}: net {opening[1]} reaches ports {', '.join(ports)}, "
                                    "which the flat SPEF cannot merge")
                self.port_nets[opening[1]] = block
                self.net_of_port[ports[0]] = opening[1]

    def resolve(self, name):
        return self.names.get(name, name)


class Copy:
    """Names of the partition's nets and nodes under one instance."""

    def __init__(self, partition, instance, reference, offset, divider, delimiter):
        self.partition = partition
        self.instance = instance
        self.reference = reference
        self.offset = offset
        self.divider = divider
        self.node_pattern = re.compile(r"^(.*[^\\])" + re.escape(delimiter) + r"([^" + re.escape(delimiter) + r"]*)$")
        self.delimiter = delimiter

    def name(self, name):
        if name.startswith("*") and name[1:].isdigit():
            return f"*{int(name[1:]) + self.offset}"
        return f"{self.instance}{self.divider}{name}"

    def node(self, node):
        found = self.node_pattern.match(node)
        if not found:
            return f"{self.reference}{self.delimiter}{self.partition.resolve(node)}"
        return f"{self.name(found.group(1))}{self.delimiter}{found.group(2)}"

    def conn(self, fields):
        if fields[0] == "*P":
            pin = f"{self.reference}{self.delimiter}{self.partition.resolve(fields[1])}"
            return ["*I", pin] + fields[2:]
        return [fields[0], self.node(fields[1])] + fields[2:]

    def element(self, section, fields):
        nodes = 2 if section != "*CAP" else len(fields) - 2
        return [fields[0]] + [self.node(field) for field in fields[1:1 + nodes]] + fields[1 + nodes:]

    def net(self, block):
        opening, parts = sections(block)
        lines = [" ".join([opening[0], self.name(opening[1])] + opening[2:])]
        for section in ("*CONN", "*CAP", "*RES", "*INDUC"):
            if section not in parts:
                continue
            lines.append(section)
            for fields in parts[section]:
                if section == "*CONN":
                    lines.append(" ".join(self.conn(fields)))
                else:
                    lines.append(" ".join(self.element(section, fields)))
        lines.append("*END")
        return "\n".join(lines) + "\n\n"


def merged_net(block, inside):
    """The top's net with the partition's nets behind its instance pins, as one net."""
    opening, parts = sections(block)
    total = float(opening[2]) if len(opening) > 2 else 0.0
    for _, partition_block in inside:
        total += float(sections(partition_block)[0][2])
    lines = [f"{opening[0]} {opening[1]} {total:g}", "*CONN"]
    lines += [" ".join(fields) for fields in parts.get("*CONN", [])]
    for copy, partition_block in inside:
        lines += [" ".join(copy.conn(fields)) for fields in sections(partition_block)[1].get("*CONN", [])
                  if fields[0] != "*P"]
    for section in ("*CAP", "*RES", "*INDUC"):
        elements = [fields[1:] for fields in parts.get(section, [])]
        for copy, partition_block in inside:
            elements += [copy.element(section, fields)[1:] for fields in sections(partition_block)[1].get(section, [])]
        if elements:
            lines.append(section)
            lines += [" ".join([str(number)] + fields) for number, fields in enumerate(elements, 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


def write(args):
    with open(args.partition) as stream:
        partition_keys = read_header(stream, args.partition)[1]
    with open(args.top) as top:
        header, keys, line = read_header(top, args.top)
        for key in HEADER_KEYS:
            if header_value(key, keys.get(key)) != header_value(key, partition_keys.get(key)):
                raise SpefError(f"{key} differs: {keys.get(key)} in {args.top}, "
                                f"{partition_keys.get(key)} in {args.partition}")
        divider, delimiter = keys["*DIVIDER"], keys["*DELIMITER"]
        partition = Partition(args.partition)

        temporary = args.out + ".partial"
        out = open(temporary, "w", buffering=1 << 20)
        try:
            top_nets, merged = write_nets(args, partition, top, out, header, line, divider, delimiter)
        except BaseException:
            out.close()
            os.remove(temporary)
            raise
        out.close()
        os.replace(temporary, args.out)

    joined = sum(len(nets) for nets in merged.values())
    print(f"flat_spef: {args.out}, {top_nets} top nets, {len(args.instance)} instances of "
          f"{args.partition}, {joined} boundary nets joined")
    return 0


def write_nets(args, partition, top, out, header, line, divider, delimiter):
    out.writelines(header)

    # top's names, and the references it makes to the instances
    references = {}
    largest = 0
    section = None
    while line is not None and not line.startswith(NET_STARTS):
        word = line.split(None, 1)[0] if line.strip() else ""
        if word in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            if section == "*NAME_MAP":
                break
            section = word
        elif word.startswith("*") and word[1:].isdigit() and section == "*NAME_MAP":
            index, name = line.split(None, 1)
            largest = max(largest, int(index[1:]))
            if name.strip() in args.instance:
                references[name.strip()] = index
        out.write(line)
        line = next(top, None)
    for instance in args.instance:
        references.setdefault(instance, instance)

    # one copy of the partition's names an instance
    copies = {}
    if section != "*NAME_MAP":
        out.write("*NAME_MAP\n")
    for number, instance in enumerate(args.instance):
        offset = largest + number * partition.largest
        copies[references[instance]] = Copy(partition, instance, references[instance], offset, divider, delimiter)
        for index, name in partition.names.items():
            out.write(f"*{int(index[1:]) + offset} {instance}{divider}{name}\n")
    out.write("\n")

    # ports and the rest of the top's preamble
    while line is not None and not line.startswith(NET_STARTS):
        out.write(line)
        line = next(top, None)

    # top's nets, with the partition's port nets behind the instance pins
    merged = {instance: set() for instance in args.instance}
    top_nets = 0
    for block in net_blocks(top, line):
        top_nets += 1
        inside = []
        for fields in sections(block)[1].get("*CONN", []):
            if fields[0] != "*I":
                continue
            reference, _, pin = fields[1].rpartition(delimiter)
            copy = copies.get(reference)
            if copy is None or pin not in partition.net_of_port:
                continue
            net = partition.net_of_port[pin]
            if net in merged[copy.instance]:
                raise SpefError(f"{copy.instance}{divider}{pin} meets more than one net of the top")
            merged[copy.instance].add(net)
            inside.append((copy, partition.port_nets[net]))
        out.write(merged_net(block, inside) if inside else "".join(block))

    # the partition's other nets under each instance
    for instance in args.instance:
        copy = copies[references[instance]]
        with open(args.partition) as stream:
            _, _, line = read_header(stream, args.partition)
            for block in net_blocks(stream, line if line.startswith(NET_STARTS) else None):
                if block[0].split()[1] in merged[instance]:
                    continue
                out.write(copy.net(block))
    return top_nets, merged


def read_figures(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if line.strip():
                name, value = line.split()
                figures[name] = float(value)
    if not figures:
        raise SpefError(f"{path} holds no figures")
    return figures


def compare(args):
    split = read_figures(args.split)
    flat = read_figures(args.flat)
    faults = []
    print(f"{'figure':32} {'split':>12} {'flat':>12}")
    for name in sorted(set(split) | set(flat)):
        left = split.get(name)
        right = flat.get(name)
        shown = ["-" if value is None else f"{value:.0f}" if name == "unannotated" else f"{value:.4f}"
                 for value in (left, right)]
        print(f"{name:32} {shown[0]:>12} {shown[1]:>12}")
        if left is None or right is None:
            faults.append(f"{name} missing")
        elif name == "unannotated":
            if right > left:
                faults.append(f"{int(right)} unannotated drivers with the flat SPEF, {int(left)} without")
        elif abs(left - right) > args.tolerance:
            faults.append(f"{name} {right:.4f} ps with the flat SPEF, {left:.4f} ps without")
    if faults:
        print(f"MISMATCH {'; '.join(faults)}")
        return 1
    print(f"flat_spef: PASS, every figure within {args.tolerance} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the flat SPEF")
    writer.add_argument("--top", required=True, help="the top's SPEF, with the partitions as instances")
    writer.add_argument("--partition", required=True, help="the partition's SPEF")
    writer.add_argument("--instance", action="append", required=True, help="instance of the partition at the top")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("compare", help="compare the figures of the two readings")
    checker.add_argument("--split", required=True, help="figures with the top's SPEF and one a partition")
    checker.add_argument("--flat", required=True, help="figures with the flat SPEF")
    checker.add_argument("--tolerance", type=float, default=0.1, help="ps")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else compare(args)
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"flat_spef: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
