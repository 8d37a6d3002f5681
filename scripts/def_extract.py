#!/usr/bin/env python3
"""Keeps the die, the rows, the macros and the pins of a DEF, for a committed start of sign-off's [frozen] check."""

import argparse
import sys

KEPT_STATEMENTS = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN ', 'UNITS', 'DIEAREA', 'ROW ')


def extract(lines, source, generator, macros):
    kept = [f'# Die, rows, macros and pins of {source}, written by {generator}. Do not edit.\n']
    in_pins = False
    in_components = False
    components = []
    seen = set()
    for line in lines:
        stripped = line.strip()
        if in_components:
            if stripped.startswith('END COMPONENTS'):
                in_components = False
                seen.add('COMPONENTS')
                kept.append(f'COMPONENTS {len(components)} ;\n')
                kept.extend(components)
                kept.append(line)
            elif stripped.startswith('- ') and len(stripped.split()) > 2 and stripped.split()[2] in macros:
                if not stripped.endswith(';'):
                    raise ValueError(f'{source}: a macro component spans lines: {stripped}')
                components.append(line)
            continue
        if stripped.startswith('COMPONENTS '):
            in_components = True
            continue
        if in_pins:
            kept.append(line)
            if stripped.startswith('END PINS'):
                in_pins = False
            continue
        if stripped.startswith('PINS '):
            in_pins = True
            seen.add('PINS')
            kept.append(line)
        elif stripped.startswith(KEPT_STATEMENTS):
            seen.add(stripped.split()[0])
            kept.append(line)
        elif stripped.startswith('END DESIGN'):
            seen.add('END')
            kept.append(line)
    missing = {'DESIGN', 'UNITS', 'DIEAREA', 'ROW', 'COMPONENTS', 'PINS', 'END'} - seen
    if not components:
        raise ValueError(f'{source} has no component of {", ".join(macros)}')
    if missing:
        raise ValueError(f'{source} has no {", ".join(sorted(missing))}')
    if in_pins:
        raise ValueError(f'{source} ends inside its PINS section')
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='source', required=True)
    parser.add_argument('--name', required=True, help='how the header names the source')
    parser.add_argument('--generator', default='scripts/def_extract.py')
    parser.add_argument('--macro', action='append', default=[], help='a macro master whose components are kept')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        with open(args.source) as source:
            kept = extract(source, args.name, args.generator, args.macro)
        with open(args.out, 'w') as out:
            out.writelines(kept)
    except (OSError, ValueError) as error:
        print(f'def_extract: FAIL, {error}')
        return 1
    rows = sum(line.startswith('ROW ') for line in kept)
    pins = sum(line.lstrip().startswith('- ') for line in kept)
    macros = sum(line.lstrip().startswith('- ') and line.split()[2] in args.macro for line in kept)
    print(f'def_extract: {args.out}, {rows} rows, {macros} macros, {pins - macros} pins')
    return 0


if __name__ == '__main__':
    sys.exit(main())
