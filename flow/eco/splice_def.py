#!/usr/bin/env python3
"""Replace the NETS entries of the named nets in a DEF with those of a second DEF."""
import argparse
import re
import sys


def net_blocks(lines):
    """Returns the NETS section's bounds and each net's (first, last) line index."""
    start = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith('END NETS'))
    blocks = {}
    i = start + 1
    while i < end:
        match = re.match(r'\s*-\s+(\S+)', lines[i])
        if not match:
            raise SystemExit(f'splice: unread line {i + 1} in NETS: {lines[i].rstrip()}')
        first = i
        while not lines[i].rstrip().endswith(';'):
            i += 1
        blocks[match.group(1)] = (first, i)
        i += 1
    return start, end, blocks


def connections(block):
    text = ' '.join(line.strip() for line in block)
    head = re.split(r'\+\s', text, maxsplit=1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--nets', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.split()[0] for line in open(args.nets) if line.strip()]
    _, _, base_blocks = net_blocks(base)
    _, _, routed_blocks = net_blocks(routed)

    replace = {}
    for name in names:
        if name not in base_blocks or name not in routed_blocks:
            raise SystemExit(f'splice: net {name} is missing from {"the base" if name not in base_blocks else "the routed DEF"}')
        first, last = routed_blocks[name]
        block = routed[first:last + 1]
        if not any('ROUTED' in line for line in block):
            raise SystemExit(f'splice: net {name} has no wiring in the routed DEF')
        base_first, base_last = base_blocks[name]
        if connections(base[base_first:base_last + 1]) != connections(block):
            raise SystemExit(f'splice: net {name} joins other pins in the routed DEF')
        replace[base_first] = (base_last, block)

    out = []
    i = 0
    while i < len(base):
        if i in replace:
            last, block = replace[i]
            out.extend(block)
            i = last + 1
        else:
            out.append(base[i])
            i += 1
    with open(args.out, 'w') as handle:
        handle.writelines(out)
    print(f'splice: {len(replace)} nets from {args.routed} into {args.out}')


if __name__ == '__main__':
    sys.exit(main())
