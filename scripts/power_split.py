#!/usr/bin/env python3
"""Where one level's power goes on the sign-off workload, row by row, from its sign-off power report."""

import argparse
import csv
import json
import math
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'CON', 'SN', 'H', 'L'}
PHYSICAL = re.compile(r'(FILLER|DECAP|TAPCELL)')
FLOP = re.compile(r'(SDF|DFF)')
LATCH = re.compile(r'(DHL|DLL)')
GATE = re.compile(r'ICG')
BUFFER = re.compile(r'(BUF|HB\d)')
TREE_NAME = re.compile(r'(clkbuf|clkload|cts)')
OWN = '(level)'


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# inputs
def read_instances(path):
    try:
        handle = open(path, newline='')
    except OSError as error:
        raise InputError(f'cannot read {path} ({error.strerror})')
    with handle:
        reader = csv.reader(handle, delimiter='\t')
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f'{path}: no column {", ".join(missing)}')
        where = [header.index(name) for name in COLUMNS]
        rows = {}
        for number, fields in enumerate(reader, 2):
            if not fields:
                continue
            if len(fields) != len(header):
                raise InputError(f'{path}:{number}: {len(fields)} fields, the header has {len(header)}')
            instance, cell, *values = (fields[index].strip() for index in where)
            try:
                internal, switching, leakage, total = (float(value) * 1000 for value in values)
            except ValueError:
                raise InputError(f'{path}:{number}: cannot read the power of {instance}')
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f'{path}:{number}: power of {instance} is not a number')
            if instance in rows:
                raise InputError(f'{path}:{number}: {instance} is listed twice')
            rows[instance] = {'cell': cell, 'internal': internal, 'switching': switching, 'leakage': leakage,
                              'total': total}
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def read_activity(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read {path} ({error.strerror})')
    activity = {}
    for number, line in enumerate(text.split('\n'), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line.strip())
        if not found:
            raise InputError(f'{path}:{number}: cannot read "{line.strip()[:80]}"')
        try:
            activity[unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise InputError(f'{path}:{number}: cannot read the rate or duty')
    if not activity:
        raise InputError(f'{path}: no pins')
    return activity


def read_report(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f'cannot read {path} ({error})')
    figures = data.get('figures', {})
    for name in ('power_mw', 'workload_ns'):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f'{path}: no figure {name}')
    power = data.get('checks', {}).get('power', {})
    run = next((item['text'] for item in power.get('items', []) if item.get('name') == 'total'), '')
    return figures, run


def read_def(path):
    """Components, port directions and the nets' pins and use, without any routing."""
    components = {}
    directions = {}
    nets = []
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'cannot read DEF {path} ({error.strerror})')
    with handle:
        for line in handle:
            if line.startswith(('COMPONENTS', 'PINS', 'NETS')):
                section = line.split()[0]
                continue
            if line.startswith('END '):
                if line.split()[1] == 'NETS':
                    break
                section = None
                continue
            text = line.strip()
            if section == 'COMPONENTS':
                found = re.match(r'- (\S+) (\S+)', text)
                if found:
                    components[unescape(found.group(1))] = found.group(2)
            elif section == 'PINS':
                found = re.match(r'- (\S+) ', text)
                if found:
                    port = unescape(found.group(1))
                found = re.search(r'\+ DIRECTION (\w+)', text)
                if found:
                    directions[port] = found.group(1)
            elif section == 'NETS':
                if text.startswith('- '):
                    net = {'name': unescape(text.split()[1]), 'pins': [], 'use': 'SIGNAL'}
                    nets.append(net)
                    text = text[2 + len(text.split()[1]):]
                elif net is None or text.startswith(('NEW', '+ ROUTED', '+ FIXED', '+ COVER')):
                    continue
                for owner, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                    if owner != '*' and not re.match(r'-?\d', owner):
                        net['pins'].append((unescape(owner), unescape(pin)))
                found = re.search(r'\+ USE (\w+)', text)
                if found:
                    net['use'] = found.group(1)
    if not components or not nets:
        raise InputError(f'DEF {path}: no COMPONENTS or NETS section')
    return components, directions, nets


def liberty_clock_energy(path):
    """Cell name and energy in pJ of one edge at the clock pin of a macro's Liberty, rise and fall averaged."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'cannot read Liberty {path} ({error.strerror})')
    cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    units = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', text)
    volts = re.search(r'voltage_unit\s*:\s*"?1(\w+)"?', text)
    if not cell or not units:
        raise InputError(f'Liberty {path}: no cell or capacitive_load_unit')
    scale = {'ff': 1e-3, 'pf': 1.0}.get(units.group(2).lower())
    if scale is None or (volts and volts.group(1) != 'V'):
        raise InputError(f'Liberty {path}: cannot read the units')
    for found in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 0
        for end in range(found.end() - 1, len(text)):
            depth += {'{': 1, '}': -1}.get(text[end], 0)
            if depth == 0:
                break
        body = text[found.end():end]
        if not re.search(r'\bclock\s*:\s*true', body):
            continue
        values = []
        for kind in ('rise_power', 'fall_power'):
            table = re.search(kind + r'\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]+)"', body, re.S)
            if not table:
                raise InputError(f'Liberty {path}: no {kind} at the clock pin {found.group(1)}')
            numbers = [float(value) for value in table.group(1).split(',')]
            values.append(sum(numbers) / len(numbers))
        return cell.group(1), found.group(1), sum(values) / 2 * float(units.group(1)) * scale
    raise InputError(f'Liberty {path}: no clock pin')


def name_value(text, what):
    name, _, value = text.partition('=')
    if not name or not value:
        raise InputError(f'{what} "{text}" is not NAME=VALUE')
    return name, value


# kinds of instance
def unit_of(instance):
    return instance.split('.')[0] if '.' in instance else OWN


def standard(cell):
    return '_ASAP7_' in cell


class Level:
    def __init__(self, rows, activity, components, directions, nets, blocks, fixed, macro_clock):
        self.rows = rows
        self.activity = activity
        self.components = components
        self.blocks = blocks
        self.fixed = fixed
        self.macro_clock = macro_clock
        self.clock_drivers = set()
        self.fanin = defaultdict(set)
        self.leaf_sinks = {}
        self.sinks = {}
        self.graph(directions, nets)
        self.sram_gates = self.find_sram_gates()

    def graph(self, directions, nets):
        for net in nets:
            if net['use'] in ('POWER', 'GROUND'):
                continue
            drivers = []
            sinks = []
            macro_pins = []
            for owner, pin in net['pins']:
                if owner == 'PIN':
                    (drivers if directions.get(pin) == 'INPUT' else sinks).append(('PIN', pin))
                elif standard(self.components.get(owner, '')):
                    (drivers if pin in OUTPUT_PINS else sinks).append((owner, pin))
                else:
                    macro_pins.append((owner, pin))
            if drivers:
                sinks += macro_pins
            else:
                drivers = macro_pins
            for owner, pin in drivers:
                if owner != 'PIN':
                    self.sinks[owner] = sinks
            if net['use'] == 'CLOCK':
                for owner, pin in drivers:
                    if owner != 'PIN' and standard(self.components.get(owner, '')):
                        self.clock_drivers.add(owner)
                        self.leaf_sinks[owner] = sinks
                continue
            for driver, _ in drivers:
                for sink, _ in sinks:
                    if driver != 'PIN' and sink != 'PIN':
                        self.fanin[sink].add(driver)

    def sram(self, instance):
        cell = self.components.get(instance, '')
        return bool(cell) and not standard(cell) and cell not in self.blocks and cell not in self.fixed

    def find_sram_gates(self):
        """Clock gates whose output reaches SRAM clock pins alone, through buffers. A gate that clocks
        SRAMs and other pins too fits no row."""
        gates = {}
        for instance, cell in self.components.items():
            if not (standard(cell) and GATE.match(cell)):
                continue
            ends = []
            pending = list(self.sinks.get(instance, []))
            while pending:
                owner, pin = pending.pop()
                if owner != 'PIN' and BUFFER.match(self.components.get(owner, '')):
                    pending += self.sinks.get(owner, [])
                else:
                    ends.append((owner, pin))
            srams = [owner for owner, pin in ends if owner != 'PIN' and self.sram(owner)
                     and pin == self.macro_clock.get(self.components[owner], (pin,))[0]]
            if srams and len(srams) < len(ends):
                raise InputError(f'clock gate {instance} drives {len(srams)} SRAM clock pins and '
                                 f'{len(ends) - len(srams)} other pins, which no row fits')
            if srams:
                gates[instance] = srams
        return gates

    def master(self, instance):
        return self.rows.get(instance, {}).get('cell') or self.components.get(instance, '')

    def state(self, instance):
        cell = self.master(instance)
        return not standard(cell) or bool(FLOP.match(cell) or LATCH.match(cell) or GATE.match(cell))

    def seed(self, instance):
        """The unit that a register, clock gate or SRAM lends the logic around it; blocks and spares lend none."""
        cell = self.master(instance)
        if not self.state(instance) or cell in self.blocks or cell in self.fixed or instance.startswith('spare_'):
            return None
        return unit_of(instance)

    def attribute(self, wanted):
        """Units of the logic cells in wanted, by the registers they feed, else by those that feed them."""
        label = {}
        how = {}

        def vote(cells_votes, rule):
            fresh = {}
            for cell, votes in cells_votes.items():
                best = max(sorted(votes), key=lambda unit: votes[unit])
                fresh[cell] = best
            for cell, unit in fresh.items():
                label[cell] = unit
                how[cell] = rule
            return fresh

        def open_cell(cell):
            return cell not in label and not self.state(cell) and cell not in self.clock_drivers \
                and not cell.startswith('spare_')

        # backward, level by level from the registers and macros
        votes = defaultdict(Counter)
        for sink, drivers in self.fanin.items():
            unit = self.seed(sink)
            if unit:
                for driver in drivers:
                    if open_cell(driver):
                        votes[driver][unit] += 1
        fresh = vote(votes, 'fed')
        while fresh:
            votes = defaultdict(Counter)
            for cell, unit in fresh.items():
                for driver in self.fanin.get(cell, ()):
                    if open_cell(driver):
                        votes[driver][unit] += 1
            fresh = vote(votes, 'fed')

        # forward, for what feeds only ports and blocks
        remaining = {cell for cell in self.fanin if open_cell(cell)} | (wanted - set(label))
        while True:
            votes = defaultdict(Counter)
            for cell in remaining:
                if cell in label:
                    continue
                for driver in self.fanin.get(cell, ()):
                    if driver in label:
                        votes[cell][label[driver]] += 1
                    elif self.seed(driver):
                        votes[cell][self.seed(driver)] += 1
            if not vote(votes, 'fed by'):
                break
        return label, how

    def flop_clock_energy(self):
        """Energy of one clock edge per flop or latch cell: the median over the cell's flops whose output
        stands still in the whole run, else the least over all its flops."""
        ratios = defaultdict(lambda: ([], []))
        for instance, row in self.rows.items():
            if not (FLOP.match(row['cell']) or LATCH.match(row['cell'])):
                continue
            clock = self.rate(instance, 'CLK')
            if clock <= 0:
                continue
            outputs = [self.activity.get(f'{instance}.{pin}') for pin in ('QN', 'Q')]
            still = all(output is None or output[0] == 0 for output in outputs)
            ratios[row['cell']][0 if still else 1].append(row['internal'] / clock)
        energy = {}
        for cell, (still, moving) in ratios.items():
            if still:
                energy[cell] = (statistics.median(still), f'median of {len(still)} still flops')
            else:
                energy[cell] = (min(moving), f'least of {len(moving)} flops')
        return energy

    def rate(self, instance, pin):
        found = self.activity.get(f'{instance}.{pin}')
        if found is None:
            raise InputError(f'activity has no pin {instance}.{pin}')
        return found[0]


# rows
ROW_ORDER = ('block', 'fixed', 'sram', 'sram_gate', 'feed', 'tree', 'gate', 'flop', 'latch', 'logic', 'hold', 'repair',
             'slew', 'port', 'spare', 'physical')
ROW_NAMES = {'sram_gate': 'SRAM clock gates (ICG at the SRAM clock pins)',
             'feed': 'SRAM clock feed buffers (clkbuf_sram_*)', 'tree': 'clock tree buffers',
             'gate': 'register clock gates (ICG)',
             'latch': 'scan lockup and retime latches', 'hold': 'hold buffers (hold*)',
             'repair': 'timing repair buffers (rebuffer*, split*)', 'slew': 'slew and load repair (load_slew*)',
             'port': 'port buffers (input*, output*, scan_*_buffer*)', 'spare': 'spare cells (spare_*)',
             'physical': 'fill, decap and tap cells'}


# the first rule that fits decides the row
def kind_of(instance, cell, level):
    if PHYSICAL.match(cell) or instance.startswith('PHY_EDGE'):
        return 'physical', None
    if cell in level.blocks:
        return 'block', instance
    if cell in level.fixed:
        return 'fixed', instance
    if not standard(cell):
        bank = re.match(r'(.*?g_bank\[\d+\])', instance)
        return 'sram', bank.group(1) if bank else unit_of(instance)
    if instance.startswith('spare_'):
        return 'spare', None
    if GATE.match(cell):
        return ('sram_gate' if instance in level.sram_gates else 'gate'), None
    if instance.startswith('clkbuf_sram_'):
        return 'feed', None
    if instance in level.clock_drivers or TREE_NAME.match(instance):
        return 'tree', None
    if re.match(r'hold\d', instance):
        return 'hold', None
    if re.match(r'(rebuffer|split)\d', instance):
        return 'repair', None
    if re.match(r'load_slew\d', instance):
        return 'slew', None
    if re.match(r'((input|output)\d|scan_(in|out)_buffer)', instance):
        return 'port', None
    if LATCH.match(cell):
        return 'latch', None
    if FLOP.match(cell):
        return 'flop', unit_of(instance)
    return 'logic', unit_of(instance) if '.' in instance else None


def row_label(kind, key):
    if kind == 'block':
        return f'partition {key}'
    if kind == 'fixed':
        return f'macro {key}'
    if kind == 'sram':
        return f'SRAM {key}'
    if kind in ('flop', 'logic'):
        return f'{"flops" if kind == "flop" else "logic"}, {"outside the units" if key == OWN else key}'
    return ROW_NAMES[kind]


def split(args):
    report = Path(args.report)
    rows = read_instances(report / 'power' / 'instances.tsv')
    activity = read_activity(report / 'activity' / 'activity.tcl')
    figures, run = read_report(report / 'report.json')
    components, directions, nets = read_def(args.def_file or report / 'layout' / 'final.def')

    blocks = {}
    for text in args.block:
        cell, folder = name_value(text, '--block')
        figures_of_block = read_report(Path(folder) / 'report.json')[0]
        if not isinstance(figures_of_block.get('leakage_power_mw'), (int, float)):
            raise InputError(f'{folder}/report.json: no figure leakage_power_mw')
        blocks[cell] = (figures_of_block['power_mw'], figures_of_block['leakage_power_mw'])
    fixed = {}
    for path in args.limits:
        try:
            with open(path, 'rb') as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError(f'cannot read {path} ({error})')
        for cell, power in limits.get('power', {}).get('macro_mw', {}).items():
            if not isinstance(power, (int, float)):
                raise InputError(f'{path}: power.macro_mw.{cell} is not a number')
            fixed[cell] = float(power)
    macro_clock = {}
    for path in args.liberty:
        cell, pin, energy = liberty_clock_energy(path)
        macro_clock[cell] = (pin, energy)

    level = Level(rows, activity, components, directions, nets, blocks, fixed, macro_clock)

    # each instance to its row
    kinds = {instance: kind_of(instance, row['cell'], level) for instance, row in rows.items()}
    wanted = {instance for instance, (kind, key) in kinds.items() if kind == 'logic' and key is None}
    label, how = level.attribute(wanted)
    unassigned = sorted(instance for instance in wanted if instance not in label)
    if unassigned:
        listed = ', '.join(unassigned[:8]) + (' ...' if len(unassigned) > 8 else '')
        raise InputError(f'{len(unassigned)} instances in no row: {listed}')
    for instance in wanted:
        kinds[instance] = ('logic', label[instance])
    how = {instance: how[instance] for instance in wanted}

    # clock edges against the rest
    energy = level.flop_clock_energy()
    table = defaultdict(lambda: {'cells': 0, 'clock': 0.0, 'data': 0.0, 'leakage': 0.0, 'total': 0.0})
    pins = defaultdict(float)
    for instance, row in rows.items():
        kind, key = kinds[instance]
        dynamic = row['internal'] + row['switching']
        clock = 0.0
        if kind in ('tree', 'feed', 'gate', 'sram_gate'):
            clock = dynamic
        elif kind in ('flop', 'latch', 'spare') and (FLOP.match(row['cell']) or LATCH.match(row['cell'])):
            rate = level.rate(instance, 'CLK')
            clock = min(row['internal'], energy[row['cell']][0] * rate) if rate > 0 else 0.0
        elif kind == 'sram':
            if row['cell'] not in macro_clock:
                raise InputError(f'no Liberty given for the macro {row["cell"]}')
            pin, edge = macro_clock[row['cell']]
            clock = min(row['internal'], edge * 1e-9 * level.rate(instance, pin))
            pins['srams'] += clock
        total = row['total']
        leakage = row['leakage']
        if kind == 'block':
            total += blocks[row['cell']][0]
            leakage += blocks[row['cell']][1]
        elif kind == 'fixed':
            total += fixed[row['cell']]
        entry = table[(kind, key)]
        entry['cells'] += 1
        entry['clock'] += clock
        entry['data'] += max(0.0, total - leakage - clock)
        entry['leakage'] += leakage
        entry['total'] += total
    placed = sum(entry['cells'] for entry in table.values())
    if placed != len(rows):
        raise InputError(f'{placed} instances in the rows, the table has {len(rows)}')
    return level, rows, kinds, table, figures, run, energy, pins, how


def print_split(name, level, rows, kinds, table, figures, run, energy, pins, how, tolerance):
    target = figures['power_mw']
    print(f'power split of {name}: {run or "sign-off power report"}')
    print()
    print(f'{"row":48} {"cells":>7} {"clock":>9} {"data":>9} {"leakage":>9} {"total":>9} {"share":>7}')
    order = sorted(table, key=lambda key: (ROW_ORDER.index(key[0]), -table[key]['total'], str(key[1])))
    for key in order:
        entry = table[key]
        print(f'{row_label(*key):48} {entry["cells"]:7d} {entry["clock"]:9.3f} {entry["data"]:9.3f} '
              f'{entry["leakage"]:9.3f} {entry["total"]:9.3f} {100 * entry["total"] / target:6.1f}%')
    sums = {column: sum(entry[column] for entry in table.values()) for column in ('clock', 'data', 'leakage', 'total')}
    print(f'{"all rows":48} {len(rows):7d} {sums["clock"]:9.3f} {sums["data"]:9.3f} {sums["leakage"]:9.3f} '
          f'{sums["total"]:9.3f}')
    print('mW; clock is what clock edges draw: the tree, its gates, the SRAM gates and feed buffers whole, and the clock pins of '
          'flops, latches and SRAMs; a partition brings its own run\'s power and leakage')
    print()

    # how the rows were found
    named = {instance for instance in rows if TREE_NAME.match(instance) and kinds[instance][0] in ('tree', 'feed')}
    by_net = {instance for instance in level.clock_drivers
              if instance in rows and kinds[instance][0] in ('tree', 'feed')}
    print(f'clock tree: {len(by_net)} cells drive a net of USE CLOCK in the DEF, {len(named)} carry a tree name '
          f'(clkbuf*, clkload*, cts*); rows take either')
    for instance in sorted(by_net - named):
        print(f'  by its net only: {instance} ({rows[instance]["cell"]})')
    for instance in sorted(named - by_net):
        print(f'  by its name only: {instance} ({rows[instance]["cell"]})')
    gated = sorted({sram for srams in level.sram_gates.values() for sram in srams})
    print(f'SRAM clock gates: {len(level.sram_gates)} clock gates reach only SRAM clock pins, through buffers, '
          f'and {len(gated)} SRAMs are behind them')
    counted = Counter(how.values())
    print(f'logic without a unit in its name: {len(how)} cells, '
          f'{sum(rows[instance]["total"] for instance in how):.3f} mW, given the unit of the nearest '
          f'registers they feed ({counted["fed"]}), else of those that feed them ({counted["fed by"]})')
    for cell, (edge, basis) in sorted(energy.items()):
        print(f'flop clock pin, {cell}: {edge * 1e12:.3f} fJ an edge ({basis})')
    for cell, (pin, edge) in sorted(level.macro_clock.items()):
        print(f'SRAM clock pin, {cell}.{pin}: {edge:.3f} pJ an edge (Liberty)')
    flops = [entry for key, entry in table.items() if key[0] == 'flop']
    srams = sum(entry['total'] - entry['leakage'] for key, entry in table.items() if key[0] == 'sram')
    print(f'flop rows: clock pins {sum(entry["clock"] for entry in flops):.3f} mW, data '
          f'{sum(entry["data"] for entry in flops):.3f} mW')
    if srams:
        print(f'SRAMs: clock pins {pins["srams"]:.3f} mW of {srams:.3f} mW dynamic')
    macro_leakage = sum(entry['leakage'] for key, entry in table.items() if key[0] in ('sram', 'fixed', 'block'))
    print(f'leakage {sums["leakage"]:.3f} mW, of which macros and partitions {macro_leakage:.3f} mW')

    groups = {'clock': ('tree', 'feed', 'gate', 'sram_gate'), 'sequential': ('flop', 'latch', 'spare'),
              'combinational': ('logic', 'hold', 'repair', 'slew', 'port'), 'macro': ('sram', 'block', 'fixed')}
    compared = []
    for group, members in groups.items():
        ours = sum(entry['total'] for key, entry in table.items() if key[0] in members)
        theirs = figures.get(f'{group}_power_mw')
        if isinstance(theirs, (int, float)):
            compared.append(f'{group} {theirs:.3f} ({ours:.3f})')
    if compared:
        print(f'sign-off\'s groups in mW, with the rows that make them: {", ".join(compared)}')

    difference = 100 * (sums['total'] - target) / target
    verdict = 'PASS' if abs(difference) <= tolerance else 'FAIL'
    print(f'power_split {name}: {verdict}, rows {sums["total"]:.3f} mW against sign-off {target:.3f} mW '
          f'({difference:+.3f}%, at most {tolerance}%)')
    return verdict == 'PASS'


# details
def register_name(instance):
    return re.sub(r'(\[\d+\])+$', '', instance.split('$')[0])


def print_registers(level, rows, kinds, energy, count):
    """The registers of most clock-pin power on the full-rate clock, with how often their bits change."""
    full = level.activity.get('clk', level.activity.get('pll_ref', (0, 0)))[0]
    if full <= 0:
        raise InputError('activity has no clock rate at clk or pll_ref')
    groups = defaultdict(lambda: {'bits': 0, 'clock': 0.0, 'total': 0.0, 'changes': [], 'enable': False})
    for instance, row in rows.items():
        if kinds[instance][0] != 'flop':
            continue
        rate = level.rate(instance, 'CLK')
        if rate < 0.99 * full:
            continue
        group = groups[register_name(instance)]
        group['bits'] += 1
        group['clock'] += min(row['internal'], energy[row['cell']][0] * rate)
        group['total'] += row['total']
        output = level.activity.get(f'{instance}.QN', level.activity.get(f'{instance}.Q', (0, 0)))
        group['changes'].append(output[0] / (rate / 2))
        group['enable'] |= bool(re.search(r'\$_\w*DFF\w*E_', instance))
    print()
    print(f'registers on the full-rate clock, the {count} of most clock-pin power, and the {count} of those with an '
          f'enable')
    print(f'{"register":56} {"bits":>5} {"enable":>6} {"clock":>8} {"total":>8} {"changes a cycle":>16}')
    ranked = sorted(groups.items(), key=lambda item: -item[1]['clock'])
    enabled = [item for item in ranked if item[1]['enable']]
    for title, chosen in (('all', ranked[:count]), ('with an enable', enabled[:count])):
        print(f'  {title}')
        for name, group in chosen:
            mean = sum(group['changes']) / len(group['changes'])
            print(f'{name:56} {group["bits"]:5d} {"yes" if group["enable"] else "no":>6} {group["clock"]:8.3f} '
                  f'{group["total"]:8.3f} {mean:9.4f} mean {max(group["changes"]):.4f} most')
    print('mW; changes a cycle are the output toggles over the clock cycles (1.0 if a bit changes every cycle)')


def print_clock_tree(level, rows, kinds):
    """Tree cells by kind and master, and the fan-out of the leaves."""
    print()
    print('clock tree by master')
    print(f'{"row":16} {"master":28} {"cells":>6} {"internal":>9} {"switching":>9} {"uW a cell":>10}')
    masters = defaultdict(lambda: [0, 0.0, 0.0])
    for instance, row in rows.items():
        kind = kinds[instance][0]
        if kind in ('tree', 'feed', 'gate', 'sram_gate'):
            entry = masters[(kind, row['cell'])]
            entry[0] += 1
            entry[1] += row['internal']
            entry[2] += row['switching']
    for (kind, cell), (cells, internal, switching) in sorted(masters.items(), key=lambda item: -sum(item[1][1:])):
        print(f'{kind:16} {cell:28} {cells:6d} {internal:9.3f} {switching:9.3f} '
              f'{1000 * (internal + switching) / cells:10.2f}')
    leaves = defaultdict(list)
    for driver, sinks in level.leaf_sinks.items():
        if driver not in rows or kinds[driver][0] != 'tree':
            continue
        ends = [sink for sink, pin in sinks if sink != 'PIN' and sink not in level.clock_drivers]
        if ends:
            leaves[rows[driver]['cell']].append(len(ends))
    print('leaf nets (tree buffers that drive clock pins other than the tree\'s own)')
    for cell, fanouts in sorted(leaves.items()):
        print(f'  {cell:28} {len(fanouts):5d} leaves, fan-out {min(fanouts)} to {max(fanouts)}, '
              f'median {statistics.median(fanouts):.0f}, {sum(fanouts)} pins')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="a level's sign-off folder")
    parser.add_argument('--name', help='name printed for the level (default: the folder name)')
    parser.add_argument('--def', dest='def_file', help='routed DEF (default: the folder\'s layout/final.def)')
    parser.add_argument('--block', action='append', default=[], metavar='CELL=FOLDER',
                        help='a hard block counted with the power of its own sign-off run')
    parser.add_argument('--limits', action='append', default=[], metavar='TOML',
                        help='sign-off limits whose [power] macro_mw gives macros a fixed power')
    parser.add_argument('--liberty', action='append', default=[], metavar='LIB',
                        help='Liberty of a macro, for the energy at its clock pin')
    parser.add_argument('--tolerance-pct', type=float, default=0.1)
    parser.add_argument('--registers', type=int, default=0, metavar='N',
                        help='list the N registers of most clock-pin power')
    parser.add_argument('--clock-tree', action='store_true', help='list the tree by master and the leaf fan-out')
    args = parser.parse_args()
    name = args.name or Path(args.report).name

    try:
        level, rows, kinds, table, figures, run, energy, pins, how = split(args)
        good = print_split(name, level, rows, kinds, table, figures, run, energy, pins, how, args.tolerance_pct)
        if args.clock_tree:
            print_clock_tree(level, rows, kinds)
        if args.registers:
            print_registers(level, rows, kinds, energy, args.registers)
    except InputError as error:
        print(f'power_split {name}: FAIL, {error}')
        return 1
    return 0 if good else 1


if __name__ == '__main__':
    sys.exit(main())
