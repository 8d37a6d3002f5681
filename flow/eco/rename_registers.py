#!/usr/bin/env python3
"""Renames the registers that a metal-only fix holds in spare flops, in a copy of a netlist.

The equivalence checks pair registers by name. The fix's spare map gives each spare flop the register of
the patched synthesis that it holds: --to-spare gives the synthesized netlist the spare flops' names, and
--to-register gives the fixed netlist the registers' names. Every name must be found exactly once.
"""
import argparse
import json
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--map', action='append', required=True, help="spare map report (JSON)")
    direction = parser.add_mutually_exclusive_group(required=True)
    direction.add_argument('--to-spare', action='store_true')
    direction.add_argument('--to-register', action='store_true')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    pairs = []
    for path in args.map:
        for cell in json.load(open(path))['cells'].values():
            if 'register' in cell:
                pairs.append((cell['register'], cell['instance']))
    if not pairs:
        raise SystemExit('rename_registers: the map names no register')
    text = open(args.netlist).read()
    for register, spare in pairs:
        old, new = (register, spare) if args.to_spare else (spare, register)
        pattern = re.compile(r'(?<=\s)' + re.escape(verilog_name(old)) + r'(?=\s*\()')
        found = len(pattern.findall(text))
        if found != 1:
            raise SystemExit(f'rename_registers: {old} is an instance {found} times in {args.netlist}')
        text = pattern.sub(verilog_name(new).replace('\\', '\\\\'), text)
        print(f'rename_registers: {old} -> {new}')
    with open(args.out, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    sys.exit(main())
