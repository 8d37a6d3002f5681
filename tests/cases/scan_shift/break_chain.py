#!/usr/bin/env python3
"""Copy of a netlist with one scan flop taken out of its chain, or its scan enable tied."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('netlist')
parser.add_argument('output')
parser.add_argument('instance')
parser.add_argument('--mode', choices=['remove', 'never-shift', 'always-shift'], required=True)
args = parser.parse_args()

with open(args.netlist) as netlist:
    text = netlist.read()
name = re.escape('\\' + args.instance + ' ') if re.search(r'[^\w]', args.instance) else re.escape(args.instance)
statement = re.compile(r'^ (SDFH\w+) ' + name + r'\s*\((.*?)\);', re.S | re.M)
found = list(statement.finditer(text))
if len(found) != 1:
    sys.exit(f'break_chain: {len(found)} scan flops named {args.instance}, not one')
match = found[0]
pins = dict(re.findall(r'\.(\w+)\(([^()]*)\)', match.group(2)))

# An inverter in the flop's place keeps the chain's polarity and drops one stage.
if args.mode == 'remove':
    cell = f' INVx1_ASAP7_75t_R {match.group(0).split()[1]} (.A({pins["SI"]}), .Y({pins["QN"]}));'
else:
    tied = "1'b0" if args.mode == 'never-shift' else "1'b1"
    cell = match.group(0).replace(f'.SE({pins["SE"]})', f'.SE({tied})')
with open(args.output, 'w') as output:
    output.write(text[:match.start()] + cell + text[match.end():])
print(f'break_chain: {args.mode} {args.instance}')
