#!/usr/bin/env python3
"""Spare cells of a level's layout against the plan in its settings."""

import argparse
import json
import re
import sys

SETTINGS = ('spare_tie_master', 'spare_tie_pin', 'spare_kit', 'spare_area', 'spare_grid', 'spare_units',
            'spare_unit_groups', 'spare_unit_reach')


class Unreadable(Exception):
    pass


# settings
def tcl_words(text, where):
    """Elements of a Tcl list of plain words and braced groups."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == '{':
            depth = 0
            for end in range(index, len(text)):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f'{where}: unbalanced braces')
            words.append(text[index + 1:end])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[index:end]
        if re.search(r'[$\[\]"\\;}]', word):
            raise Unreadable(f'{where}: cannot read the word "{word}"')
        words.append(word)
        index = end
    return words


def read_settings(path):
    try:
        with open(path) as settings:
            lines = settings.read().split('\n')
    except OSError as error:
        raise Unreadable(f'cannot read the settings {path} ({error.strerror})')
    values = {}
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        found = re.match(r'\s*set\s+(spare_\w+)\s+(.*)$', line)
        if not found:
            if re.match(r'\s*set\s+spare_', line):
                raise Unreadable(f'{path}:{number}: cannot read "{line.strip()}"')
            continue
        name, value = found.groups()
        first = number
        while value.count('{') > value.count('}'):
            if number == len(lines):
                raise Unreadable(f'{path}:{first}: {name} has no closing brace')
            value += '\n' + lines[number]
            number += 1
        words = tcl_words(value.strip(), f'{path}:{first}')
        if len(words) != 1:
            raise Unreadable(f'{path}:{first}: cannot read the value of {name}')
        values[name] = words[0]

    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Unreadable(f'{path}: no {", ".join(missing)}')
    try:
        plan = {'tie_master': values['spare_tie_master'], 'tie_pin': values['spare_tie_pin']}
        kit = tcl_words(values['spare_kit'], f'{path}: spare_kit')
        if not kit or len(kit) % 2:
            raise Unreadable(f'{path}: spare_kit is not a list of master and count pairs')
        plan['kit'] = [(master, int(count)) for master, count in zip(kit[::2], kit[1::2])]
        plan['area'] = [float(word) for word in tcl_words(values['spare_area'], path)]
        plan['grid'] = [int(word) for word in tcl_words(values['spare_grid'], path)]
        units = tcl_words(values['spare_units'], f'{path}: spare_units')
        if not units or len(units) % 2:
            raise Unreadable(f'{path}: spare_units is not a list of unit and pattern list pairs')
        plan['units'] = [(unit, tcl_words(patterns, f'{path}: spare_units'))
                         for unit, patterns in zip(units[::2], units[1::2])]
        plan['unit_groups'] = int(values['spare_unit_groups'])
        plan['unit_reach'] = float(values['spare_unit_reach'])
    except ValueError as error:
        raise Unreadable(f'{path}: a spare setting is not a number ({error})')
    if len(plan['area']) != 4 or len(plan['grid']) != 2 or min(plan['grid']) < 1:
        raise Unreadable(f'{path}: spare_area wants x0 y0 x1 y1 and spare_grid columns rows')
    return plan


# cell views
def read_lefs(paths):
    """Size, class and pin directions of every macro, and the size of every site."""
    macros = {}
    sites = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise Unreadable(f'cannot read the LEF {path} ({error.strerror})')
        with lef:
            macro = pin = site = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = macros.setdefault(words[1], {'size': None, 'class': '', 'pins': {}})
                    name = words[1]
                    pin = None
                elif words[0] == 'SITE' and macro is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == 'SIZE':
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ['END', site]:
                    site = None
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    macro['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif words[0] == 'SIZE' and pin is None:
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin:
                    macro['pins'][pin] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    macro = None
    return macros, sites


# layout
def statements(lines):
    """DEF statements of a section, each as its list of words, up to the section's END."""
    words = []
    for line in lines:
        if line.startswith('END '):
            if words:
                raise Unreadable(f'a statement runs into "{line.strip()}"')
            return
        words += line.split()
        if words and words[-1] == ';':
            yield words
            words = []
        elif words and words[-1].endswith(';'):
            words[-1] = words[-1][:-1]
            yield words
            words = []
    raise Unreadable('the DEF ends inside a section')


def read_def(path):
    """Components, rows and the connections of the nets that touch a spare."""
    layout = {'design': None, 'dbu': None, 'components': {}, 'rows': [], 'nets': {}, 'pin_of': {}}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f'cannot read DEF {path} ({error.strerror})')
    sections = set()
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN':
                layout['design'] = words[1]
            elif words[0] == 'UNITS':
                layout['dbu'] = int(words[3])
            elif words[0] == 'ROW':
                layout['rows'].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                       int(words[11]), int(words[12])))
            elif words[0] == 'COMPONENTS':
                sections.add('COMPONENTS')
                for statement in statements(handle):
                    read_component(layout, statement)
            elif words[0] == 'NETS':
                sections.add('NETS')
                for statement in statements(handle):
                    read_net(layout, statement)
    for section in ('COMPONENTS', 'NETS'):
        if section not in sections:
            raise Unreadable(f'{path} has no {section} section')
    if not layout['design'] or not layout['dbu']:
        raise Unreadable(f'{path} has no DESIGN or UNITS line')
    return layout


def read_component(layout, words):
    if words[0] != '-' or len(words) < 3:
        raise Unreadable(f'cannot read the component "{" ".join(words[:6])}"')
    component = {'master': words[2], 'status': None, 'place': None}
    for index, word in enumerate(words):
        if word == '+' and index + 1 < len(words) and words[index + 1] in ('PLACED', 'FIXED', 'COVER', 'UNPLACED'):
            component['status'] = words[index + 1]
            if words[index + 1] != 'UNPLACED':
                if words[index + 2] != '(' or words[index + 5] != ')':
                    raise Unreadable(f'cannot read the place of {words[1]}')
                component['place'] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
    layout['components'][words[1].replace('\\', '')] = component


def read_net(layout, words):
    if words[0] != '-' or len(words) < 2:
        raise Unreadable(f'cannot read the net "{" ".join(words[:6])}"')
    name = words[1].replace('\\', '')
    connections = []
    index = 2
    while index < len(words) and words[index] == '(':
        if index + 3 >= len(words) or words[index + 3] != ')':
            raise Unreadable(f'cannot read a connection of net {name}')
        connections.append((words[index + 1].replace('\\', ''), words[index + 2]))
        index += 4
    if index < len(words) and words[index] != '+':
        raise Unreadable(f'cannot read net {name} at "{words[index]}"')
    if name.startswith('spare_') or any(item[0].startswith('spare_') for item in connections):
        layout['nets'][name] = connections
        for instance, pin in connections:
            if instance != 'PIN':
                layout['pin_of'][(instance, pin)] = name


# plan against layout
def kind_of(master):
    return master.split('_')[0].lower()


def group_of(name, kinds):
    found = re.match(r'(spare_.+)_(' + '|'.join(map(re.escape, kinds)) + r')_\d+$', name)
    return found.group(1) if found else None


def center(component, macros, dbu):
    x, y, _ = component['place']
    width, height = macros[component['master']]['size']
    return x / dbu + width / 2, y / dbu + height / 2


def count_kits(counts, kit):
    return min(counts.get(kind_of(master), 0) // count for master, count in kit)


def check(layout, macros, sites, plan, taken=()):
    dbu = layout['dbu']
    components = layout['components']
    kit_kinds = [kind_of(master) for master, _ in plan['kit']]
    kit_masters = {master for master, _ in plan['kit']}
    faults = []
    for master in sorted(kit_masters | {plan['tie_master']}):
        if master not in macros or macros[master]['size'] is None:
            raise Unreadable(f'no LEF gives the size of {master}')

    # spares and standard cells
    spares = {}
    standard = [0, 0.0]
    spare_total = [0, 0.0]
    for name, component in components.items():
        macro = macros.get(component['master'])
        if macro is None:
            raise Unreadable(f'no LEF has the master {component["master"]} of {name}')
        if not macro['class'].startswith('CORE') or macro['class'] == 'CORE SPACER':
            continue
        width, height = macro['size']
        standard[0] += 1
        standard[1] += width * height
        if name.startswith('spare_'):
            spares[name] = component
            if name not in taken:
                spare_total[0] += 1
                spare_total[1] += width * height

    by_kind = {}
    for name, component in spares.items():
        master = component['master']
        if master == plan['tie_master']:
            kind = 'tie'
        elif master in kit_masters:
            kind = kind_of(master)
        else:
            faults.append(f'{name} is a {master}, which is neither in the kit nor the tie cell')
            continue
        width, height = macros[master]['size']
        entry = by_kind.setdefault(kind, [master, 0, 0.0, 0])
        if name in taken:
            entry[3] += 1
        else:
            entry[1] += 1
            entry[2] += width * height
        if component['status'] != 'FIXED':
            faults.append(f'{name} is {component["status"] or "without a place"}, not FIXED')

    # regions of the grid
    x0, y0, x1, y1 = plan['area']
    columns, rows = plan['grid']
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows
    regions = []
    for row in range(rows):
        for column in range(columns):
            box = (x0 + column * width, y0 + row * height, x0 + (column + 1) * width, y0 + (row + 1) * height)
            regions.append(((column, row), box, {}))
    # A spare that a metal-only fix has taken no longer counts toward its region's or unit's kit, and
    # a kit short only by taken spares is reported as used.
    missing = [name for name in taken if name not in spares]
    if missing:
        faults.append(f'taken spares missing from the layout: {", ".join(sorted(missing)[:5])}')
    every = [(name, component, center(component, macros, dbu)) for name, component in spares.items()
             if component['place'] and component['master'] in kit_masters]
    placed = [item for item in every if item[0] not in taken]
    used = [item for item in every if item[0] in taken]
    used_notes = []
    for name, component, (x, y) in placed:
        column = min(int((x - x0) // width), columns - 1)
        row = min(int((y - y0) // height), rows - 1)
        if x0 <= x <= x1 and y0 <= y <= y1:
            counts = regions[row * columns + column][2]
            counts[kind_of(component['master'])] = counts.get(kind_of(component['master']), 0) + 1
    region_used = {}
    for name, component, (x, y) in used:
        column = min(int((x - x0) // width), columns - 1)
        row = min(int((y - y0) // height), rows - 1)
        if x0 <= x <= x1 and y0 <= y <= y1:
            kind = kind_of(component['master'])
            region_used.setdefault((column, row), {}).setdefault(kind, 0)
            region_used[(column, row)][kind] += 1
    for (column, row), box, counts in regions:
        short = [f'{kind_of(master)} {counts.get(kind_of(master), 0)} of {count}'
                 for master, count in plan['kit'] if counts.get(kind_of(master), 0) < count]
        spent = region_used.get((column, row), {})
        if short and all(counts.get(kind_of(master), 0) + spent.get(kind_of(master), 0) >= count
                         for master, count in plan['kit']):
            used_notes.append(f'region {column},{row} is used by a fix: ' +
                              ', '.join(f'{kind} {number}' for kind, number in sorted(spent.items())))
        elif short:
            faults.append(f'region {column},{row} ({box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}) lacks '
                          f'the kit: {", ".join(short)}')

    # control units
    # Each unit's own groups, spare_UNIT_0 and on, must hold the kit and stand within the reach of one
    # of the unit's registers, which is where the layout put them.
    units = []
    reach = plan['unit_reach']
    for unit, patterns in plan['units']:
        pattern = re.compile('|'.join(translate(item) for item in patterns))
        registers = []
        for name, component in components.items():
            if component['master'].startswith('SDFH') and not name.startswith('spare_') and pattern.fullmatch(name):
                if component['place'] is None:
                    raise Unreadable(f'register {name} of unit {unit} has no place')
                registers.append((name, component['place'][0] / dbu, component['place'][1] / dbu))
        if not registers:
            faults.append(f'unit {unit}: no register matches {" ".join(patterns)}')
            continue
        for index in range(plan['unit_groups']):
            group = f'spare_{unit}_{index}'
            members = [(component, place) for name, component, place in placed
                       if group_of(name, kit_kinds) == group]
            counts = {}
            for component, _ in members:
                counts[kind_of(component['master'])] = counts.get(kind_of(component['master']), 0) + 1
            kits = count_kits(counts, plan['kit'])
            spent = {}
            for name, component, _ in used:
                if group_of(name, kit_kinds) == group:
                    spent[kind_of(component['master'])] = spent.get(kind_of(component['master']), 0) + 1
            both = dict(counts)
            for kind, number in spent.items():
                both[kind] = both.get(kind, 0) + number
            if not members and not spent:
                faults.append(f'unit {unit}: no group {group}')
                units.append((unit, group, len(registers), None, None, '', None, counts, 0))
                continue
            places = [place for _, place in members] + [place for name, _, place in used
                                                         if group_of(name, kit_kinds) == group]
            x = sum(place[0] for place in places) / len(places)
            y = sum(place[1] for place in places) / len(places)
            nearest, distance = min(((name, abs(rx - x) + abs(ry - y)) for name, rx, ry in registers),
                                    key=lambda item: item[1])
            if kits < 1 and spent and count_kits(both, plan['kit']) >= 1:
                used_notes.append(f'unit {unit}: group {group} is used by a fix: ' +
                                  ', '.join(f'{kind} {number}' for kind, number in sorted(spent.items())))
            elif kits < 1:
                faults.append(f'unit {unit}: group {group} lacks the kit')
            if distance > reach:
                faults.append(f'unit {unit}: group {group} at ({x:.2f}, {y:.2f}) is {distance:.1f} um from the '
                              f'nearest register of the unit, over {reach:g} um')
            units.append((unit, group, len(registers), x, y, nearest, distance, counts, kits))

    # connections
    for name, component in sorted(spares.items()):
        master = component['master']
        if name in taken:
            continue
        if master not in kit_masters:
            if master == plan['tie_master'] and (name, plan['tie_pin']) not in layout['pin_of']:
                faults.append(f'{name}/{plan["tie_pin"]} drives no net')
            continue
        group = group_of(name, kit_kinds)
        if group is None:
            faults.append(f'{name} is not named <group>_<kind>_<index>')
        for pin, direction in sorted(macros[master]['pins'].items()):
            net = layout['pin_of'].get((name, pin))
            if direction == 'output':
                if net and any(item != (name, pin) for item in layout['nets'][net]):
                    others = [f'{item[0]}/{item[1]}' for item in layout['nets'][net] if item != (name, pin)]
                    faults.append(f'{name}/{pin} is an output and drives net {net} ({", ".join(others[:3])})')
                continue
            if direction != 'input':
                continue
            if net is None:
                faults.append(f'{name}/{pin} is on no net, not tied low')
                continue
            drivers = [item for item in layout['nets'][net] if is_driver(item, components, macros)]
            ties = [item for item in drivers if item[0].startswith('spare_')
                    and components[item[0]]['master'] == plan['tie_master'] and item[1] == plan['tie_pin']]
            if not ties or len(ties) != len(drivers):
                named = ', '.join(f'{item[0]}/{item[1]}' for item in drivers) or 'nothing'
                faults.append(f'{name}/{pin} is on net {net}, driven by {named}, not by a spare tie cell alone')
            elif pin == 'CLK' and net != f'{group}_tie_lo':
                faults.append(f'{name}/CLK is on net {net}, not on its own tie net {group}_tie_lo')

    # summary
    site = sites.get(layout['rows'][0][0]) if layout['rows'] else None
    row_area = None
    if site:
        row_area = sum(count_x * count_y * site[0] * site[1] for _, _, _, count_x, count_y, _, _ in layout['rows'])
    return {'faults': faults, 'by_kind': by_kind, 'regions': regions, 'units': units, 'standard': standard,
            'spare_total': spare_total, 'row_area': row_area, 'taken': len(taken), 'used': used_notes}


def translate(pattern):
    """A Tcl string match pattern as a regular expression."""
    return ''.join('.*' if char == '*' else '.' if char == '?' else re.escape(char) for char in pattern)


def is_driver(item, components, macros):
    instance, pin = item
    if instance == 'PIN':
        return True
    component = components.get(instance)
    if component is None:
        raise Unreadable(f'a net connects {instance}, which is no component')
    return macros[component['master']]['pins'].get(pin) in ('output', 'inout')


def write_report(path, def_path, layout, plan, result):
    kit = plan['kit']
    kinds = [kind_of(master) for master, _ in kit]
    lines = [f'Spare cells of {layout["design"]} ({def_path})', '']

    lines.append('Spares by kind')
    lines.append(f'  {"kind":10s} {"master":22s} {"left":>6s} {"area um2":>9s} {"taken":>6s}')
    for kind in ['tie'] + kinds:
        master, count, area, spent = result['by_kind'].get(kind, ['-', 0, 0.0, 0])
        lines.append(f'  {kind:10s} {master:22s} {count:6d} {area:9.2f} {spent:6d}')
    count, area = result['spare_total']
    lines.append(f'  {"total":10s} {"":22s} {count:6d} {area:9.2f}')
    standard_count, standard_area = result['standard']
    lines.append('')
    lines.append(f'  standard cells (fillers left out): {standard_count}, {standard_area:.2f} um2')
    if standard_count:
        lines.append(f'  spare share: {100.0 * count / standard_count:.2f} % of the cells, '
                     f'{100.0 * area / standard_area:.2f} % of the area')
    if result['row_area']:
        row_area = result['row_area']
        lines.append(f'  row area {row_area:.2f} um2, utilization {100.0 * standard_area / row_area:.2f} % with spares, '
                     f'{100.0 * (standard_area - area) / row_area:.2f} % without')

    lines.append('')
    lines.append(f'Regions of the grid ({plan["grid"][0]} columns by {plan["grid"][1]} rows)')
    lines.append(f'  {"region":7s} {"box um":31s} ' + ' '.join(f'{kind:>8s}' for kind in kinds))
    for (column, row), box, counts in result['regions']:
        corners = f'{box[0]:7.2f} {box[1]:7.2f} {box[2]:7.2f} {box[3]:7.2f}'
        lines.append(f'  {column},{row:<5d} {corners:31s} ' + ' '.join(f'{counts.get(kind, 0):8d}' for kind in kinds))

    lines.append('')
    lines.append(f'Control units (each unit group and the nearest register of its unit, within {plan["unit_reach"]:g} um)')
    lines.append(f'  {"unit":10s} {"group":18s} {"registers":>9s} {"centre um":>16s} {"um":>5s} {"kits":>4s} '
                 + ' '.join(f'{kind:>8s}' for kind in kinds) + '  nearest register')
    for unit, group, registers, x, y, nearest, distance, counts, kits in result['units']:
        centre = f'{x:.2f}, {y:.2f}' if x is not None else 'missing'
        gap = f'{distance:5.1f}' if distance is not None else '    -'
        lines.append(f'  {unit:10s} {group:18s} {registers:9d} {centre:>16s} {gap} {kits:4d} '
                     + ' '.join(f'{counts.get(kind, 0):8d}' for kind in kinds) + f'  {nearest}')

    if result['taken']:
        lines.append('')
        lines.append(f'Taken by a metal-only fix: {result["taken"]} spares')
        lines.extend(f'  {note}' for note in result['used'])

    lines.append('')
    for fault in result['faults']:
        lines.append(f'FAIL {fault}')
    if not result['faults']:
        lines.append(f'PASS {len(result["regions"])} regions and {len({entry[0] for entry in result["units"]})} units have their kits, '
                     f'{count} spares tied off and fixed')
    text = '\n'.join(lines) + '\n'
    if path:
        with open(path, 'w') as output:
            output.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--report')
    parser.add_argument('--taken', action='append', default=[],
                        help="a metal-only fix's spare map report (JSON), whose spares are taken")
    args = parser.parse_args()

    try:
        plan = read_settings(args.settings)
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        taken = set()
        for path in args.taken:
            taken |= {cell['instance'] for cell in json.load(open(path))['cells'].values()}
        result = check(layout, macros, sites, plan, taken)
        text = write_report(args.report, args.def_file, layout, plan, result)
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        print(f'spare_report: FAIL cannot check the spares ({error})')
        return 2
    sys.stdout.write(''.join(f'spare_report: {line}\n' if line.startswith(('PASS', 'FAIL')) else f'{line}\n'
                             for line in text.splitlines()))
    return 1 if result['faults'] else 0


if __name__ == '__main__':
    sys.exit(main())
