#!/usr/bin/env python3
"""Makes a bad copy of a DEF with spare cells."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--drop-group', action='append', default=[], help='remove a group and its tie net')
    parser.add_argument('--move-pin', nargs=3, metavar=('INSTANCE', 'PIN', 'NET'),
                        help='move a pin to another net; the net - is the first one without a spare, none is no net')
    parser.add_argument('--connect', nargs=3, metavar=('INSTANCE', 'PIN', 'NET'),
                        help='add an open pin to a net, as --move-pin does')
    parser.add_argument('--status', nargs=2, metavar=('INSTANCE', 'STATUS'), help='change a placement status')
    args = parser.parse_args()

    dropped = [0, 0]
    moved = [0, 0]
    status_changed = 0
    section = None
    skipping = False
    lines = []
    with open(args.source) as source:
        for line in source:
            words = line.split()
            if words and words[0] in ('COMPONENTS', 'NETS'):
                section = words[0]
            elif words and words[0] == 'END':
                section = None
            name = words[1] if section and len(words) > 1 and words[0] == '-' else None

            # dropped groups
            if section == 'COMPONENTS' and name and any(name.startswith(group + '_') for group in args.drop_group):
                dropped[0] += 1
                continue
            if section == 'NETS' and name and name in [group + '_tie_lo' for group in args.drop_group]:
                dropped[1] += 1
                skipping = True
            if skipping:
                skipping = not line.rstrip().endswith(';')
                continue

            # moved or added pin
            if (args.move_pin or args.connect) and section == 'NETS':
                instance, pin, net = args.move_pin or args.connect
                connection = f'( {instance} {pin} )'
                if args.move_pin and connection in line:
                    line = re.sub(r' ?' + re.escape(connection), '', line, count=1)
                    moved[0] += 1
                if name and not moved[1] and net != 'none' and (name == net or (net == '-' and 'spare_' not in line)):
                    line = line.replace(f'- {name}', f'- {name} {connection}', 1)
                    moved[1] += 1

            # placement status
            if args.status and section == 'COMPONENTS' and name == args.status[0]:
                line = re.sub(r'\+ (FIXED|PLACED|COVER) ', f'+ {args.status[1]} ', line, count=1)
                status_changed += 1
            lines.append(line)

    if args.drop_group:
        if not dropped[0] or dropped[1] != len(args.drop_group):
            sys.exit(f'edit_def: no group {" ".join(args.drop_group)} with its tie net in {args.source}')
        counts = {'COMPONENTS': dropped[0], 'NETS': dropped[1]}
        for index, line in enumerate(lines):
            words = line.split()
            if words and words[0] in counts and len(words) == 3:
                lines[index] = f'{words[0]} {int(words[1]) - counts[words[0]]} ;\n'
    if args.move_pin and moved != [1, int(args.move_pin[2] != 'none')]:
        sys.exit(f'edit_def: cannot move {" ".join(args.move_pin)} in {args.source}')
    if args.connect and moved != [0, 1]:
        sys.exit(f'edit_def: cannot connect {" ".join(args.connect)} in {args.source}')
    if args.status and status_changed != 1:
        sys.exit(f'edit_def: no component {args.status[0]} in {args.source}')
    with open(args.target, 'w') as target:
        target.writelines(lines)


if __name__ == '__main__':
    main()
