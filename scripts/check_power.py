#!/usr/bin/env python3
"""Check the macro power and the analog supply's drop in one level's sign-off reports."""

import argparse
import json
import csv
import math
import sys
from pathlib import Path


class InputError(Exception):
    pass


def read_table(path, delimiter, columns):
    """Returns the rows of a TSV or CSV report as dicts of the named columns."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter=delimiter)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        header = [name.strip() for name in header]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)} (columns: {', '.join(header)})")
        where = {name: header.index(name) for name in columns}
        rows = []
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            rows.append({name: fields[index].strip() for name, index in where.items()})
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def number(row, column, path):
    try:
        value = float(row[column])
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{path}: cannot read {column} '{row[column]}'")
    return value


def instance_power(report):
    path = report / "power" / "instances.tsv"
    rows = read_table(path, "\t", ("instance", "cell", "total_w"))
    power = {}
    for row in rows:
        power.setdefault(row["cell"], []).append((row["instance"], 1000 * number(row, "total_w", path)))
    return power


def report_figure(report, check, figure):
    """A figure of a sign-off run, from its report.json."""
    path = report / "report.json"
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    try:
        value = data["checks"][check]["figures"][figure]["value"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no figure {figure} under the check {check}")
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: figure {figure} is not a number")
    return float(value)


def macro_power(report, power, blocks, remainder):
    """The instance table carries neither the power of hardened blocks nor what power.macro_mw adds
    to a macro. Each block counts with its own run's power, and the instances of the macro named as
    the remainder share what is left of the run's macro power in equal parts, in place of their rows."""
    for master, block_report in blocks:
        milliwatts = report_figure(block_report, "power", "power_mw")
        power[master] = [(name, milliwatts) for name, _ in power.get(master, [])]
    if remainder:
        found = power.get(remainder, [])
        if not found:
            raise InputError(f"the remainder {remainder} has no instances")
        blocks_total = sum(value for master, _ in blocks for _, value in power.get(master, []))
        left = report_figure(report, "power", "macro_power_mw") - blocks_total
        power[remainder] = [(name, left / len(found)) for name, _ in found]
    return power


def supply_voltages(report, net, instance=None, terminal=None):
    """Returns the node voltages of a supply net, of one instance's terminal if named."""
    path = report / "ir" / f"{net}.voltage.csv"
    rows = read_table(path, ",", ("Instance", "Terminal", "Voltage"))
    voltages = [number(row, "Voltage", path) for row in rows
                if instance is None or (row["Instance"] == instance and row["Terminal"] == terminal)]
    if not voltages:
        raise InputError(f"{path}: no node on {instance}/{terminal}")
    return voltages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, type=Path, help="the level's sign-off output folder")
    parser.add_argument("--volts", required=True, type=float, help="nominal supply in V")
    parser.add_argument("--at-least", nargs=3, action="append", default=[], metavar=("MASTER", "COUNT", "MW"),
                        help="exactly COUNT instances of MASTER, each at MW or more")
    parser.add_argument("--exactly", nargs=3, action="append", default=[], metavar=("MASTER", "COUNT", "MW"),
                        help="exactly COUNT instances of MASTER, each at MW")
    parser.add_argument("--tolerance-pct", type=float, default=1.0, help="for --exactly")
    parser.add_argument("--block-report", action="append", default=[], metavar="MASTER=FOLDER",
                        help="a hardened block whose instances count with the power of its own run")
    parser.add_argument("--remainder", metavar="MASTER",
                        help="the macro whose instances share the run's macro power less the blocks'")
    parser.add_argument("--vdd-net", default="VDD")
    parser.add_argument("--vdd-share-pct", type=float, required=True)
    parser.add_argument("--analog-macro", help="instance whose supply pins are judged")
    parser.add_argument("--analog-net")
    parser.add_argument("--analog-drop-pct", type=float)
    args = parser.parse_args()
    if not (args.at_least or args.exactly or args.analog_macro):
        parser.error("nothing to judge: give --at-least, --exactly or --analog-macro")

    rows = []
    details = []
    failed = 0

    def item(name, figure, limit, passed):
        nonlocal failed
        failed += passed is False
        rows.append((name, figure, limit, {True: "pass", False: "FAIL", None: "reading"}[passed]))

    try:
        power = instance_power(args.report)
        blocks = []
        for entry in args.block_report:
            master, separator, folder = entry.partition("=")
            if not separator or not master or not folder:
                raise InputError(f"--block-report {entry}: wanted MASTER=FOLDER")
            blocks.append((master, Path(folder)))
        power = macro_power(args.report, power, blocks, args.remainder)

        # macro power
        for bound, expected in (("at least", args.at_least), ("exactly", args.exactly)):
            for master, count, milliwatts in expected:
                count, milliwatts = int(count), float(milliwatts)
                found = power.get(master, [])
                values = [value for _, value in found]
                if bound == "at least":
                    low = [name for name, value in found if value < milliwatts]
                    limit = f"{count} at {milliwatts:g} mW or more"
                else:
                    low = [name for name, value in found
                           if abs(value - milliwatts) > milliwatts * args.tolerance_pct / 100]
                    limit = f"{count} at {milliwatts:g} mW +/- {args.tolerance_pct:g}%"
                figure = f"{len(found)}" + (f" at {min(values):.3f} to {max(values):.3f} mW" if values else "")
                item(f"{master} power", figure, limit, len(found) == count and not low)
                details += [f"  {name}: {dict(found)[name]:.3f} mW" for name in low[:4]]

        # analog supply at the macro's pins
        if args.analog_macro:
            if not args.analog_net or args.analog_drop_pct is None:
                raise InputError("--analog-macro needs --analog-net and --analog-drop-pct")
            voltages = supply_voltages(args.report, args.analog_net, args.analog_macro, args.analog_net)
            drop = args.volts - min(voltages)
            limit = args.volts * args.analog_drop_pct / 100
            item(f"{args.analog_net} drop at {args.analog_macro}",
                 f"{1000 * drop:.2f} mV over {len(voltages)} pin nodes",
                 f"{1000 * limit:.1f} mV ({args.analog_drop_pct:g}%)", drop <= limit)

        # The VDD share is sign-off's own ir limit at each level, so it is shown here, not judged.
        voltages = supply_voltages(args.report, args.vdd_net)
        drop = args.volts - min(voltages)
        item(f"{args.vdd_net} worst drop", f"{1000 * drop:.2f} mV over {len(voltages)} nodes",
             f"{1000 * args.volts * args.vdd_share_pct / 100:.1f} mV ({args.vdd_share_pct:g}%)", None)
    except InputError as error:
        print(f"check_power {args.level}: ERROR {error}")
        return 2

    # table
    header = ("item", "figure", "limit", "result")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(4)]
    for row in [header] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    for line in details:
        print(line)
    judged = sum(1 for row in rows if row[3] != "reading")
    print(f"check_power {args.level}: {'FAIL' if failed else 'PASS'}, {judged - failed} of {judged} items passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
