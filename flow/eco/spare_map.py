#!/usr/bin/env python3
"""Maps a metal-only fix onto a routed layout's spare cells.

The fix file names registers, finds the nets that it taps by their function of those registers, and lists
the spare gates and flops that it takes, group by group. Functions are judged by simulating the layout's
logic on patterns over the named registers, with every other source random, and the tap nearest to its
group wins where several nets qualify. A tap that no net carries stops the script. The result is a Tcl file
of edits for the metal stage and a JSON report.

Fix file lines (# starts a comment):
  register NAME INSTANCE            a register's RTL value, held on D and shown on Q or QN
  register NAME[LSB:MSB] PATTERN [near V,...]   a field of registers, PATTERN has %d for the bit; half of
                                    the patterns take a value near the listed ones
  port NAME PORT                    an input port's value
  tap NAME = EXPRESSION [at INSTANCE]   a net with this function (Python, names as above), or the output
                                    net of INSTANCE, which must carry it
  pin NAME = INSTANCE/PIN           the net on a pin
  group GROUP                       the spare group of the lines that follow
  gate NAME CELL PIN=SIGNAL ...     a spare gate whose output becomes the new net NAME
  flop NAME CELL D=SIGNAL leaf=INSTANCE register=NAME   a spare flop on the leaf of INSTANCE, its QN the
                                    new net NAME, holding the patched synthesis's register NAME
  move INSTANCE/PIN SIGNAL          moves a pin onto a signal of the fix
"""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ('SDF', 'DFF', 'DLL', 'DHL', 'ICG')
TARGETS = {}


def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(liberty_dir):
    functions = {}
    for vt in ('L', 'R', 'SL'):
        for group in ('AO', 'INVBUF', 'OA', 'SIMPLE'):
            date = '220122' if group == 'INVBUF' else '211120'
            path = f'{liberty_dir}/asap7sc7p5t_{group}_{vt}VT_TT_nldm_{date}.lib.gz'
            text = gzip.open(path, 'rt').read()
            for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
                end = text.find('\n  cell', cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = python_expression(pin.group(2))
    return functions


def python_expression(function):
    text = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', text)


def read_def(path):
    """Returns cells (name -> master, x, y), ports (name -> direction) and nets (name -> [(inst, pin)])."""
    cells = {}
    ports = {}
    nets = {}
    section = None
    units = 1000
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    for match in re.finditer(r'^(COMPONENTS|PINS|NETS) \d+ ;(.*?)^END \1', text, re.S | re.M):
        section, body = match.groups()
        for entry in re.split(r'\n\s*-\s+', '\n' + body):
            entry = entry.strip()
            if not entry:
                continue
            name = entry.split()[0].replace('\\', '')
            if section == 'COMPONENTS':
                place = re.search(r'\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', entry)
                master = entry.split()[1]
                x, y = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (0.0, 0.0)
                cells[name] = (master, x, y)
            elif section == 'PINS':
                direction = re.search(r'\+\s+DIRECTION\s+(\w+)', entry)
                ports[name] = direction.group(1) if direction else 'INPUT'
            else:
                head = re.split(r'\n\s*\+\s', entry, maxsplit=1)[0]
                nets[name] = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)]
    return cells, ports, nets


class Layout:
    def __init__(self, cells, ports, nets, directions, functions):
        self.cells = cells
        self.nets = nets
        self.functions = functions
        self.driver = {}
        self.pins = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == 'PIN':
                    if ports.get(pin) == 'INPUT':
                        self.driver[net] = (inst, pin)
                    continue
                self.pins[(inst, pin)] = net
                if directions.get(cells[inst][0], {}).get(pin) == 'OUTPUT':
                    self.driver[net] = (inst, pin)
        self.inputs = defaultdict(dict)
        for (inst, pin), net in self.pins.items():
            self.inputs[inst][pin] = net

    def position(self, net):
        points = [self.cells[inst][1:] for inst, _ in self.nets.get(net, []) if inst in self.cells]
        return points


def parse_fix(path):
    fix = {'registers': {}, 'near': {}, 'ports': {}, 'taps': {}, 'drivers': {}, 'pins': {}, 'gates': [],
           'flops': [], 'moves': []}
    group = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f'{path}:{number}'
        if words[0] == 'register':
            field = re.match(r'(\w+)\[(\d+):(\d+)\]$', words[1])
            if field:
                name, low, high = field.group(1), int(field.group(2)), int(field.group(3))
                fix['registers'][name] = {bit: words[2] % bit for bit in range(low, high + 1)}
                if len(words) == 5 and words[3] == 'near':
                    fix['near'][name] = [int(value, 0) for value in words[4].split(',')]
                elif len(words) != 3:
                    raise SystemExit(f'{where}: unread line: {raw.rstrip()}')
            else:
                fix['registers'][words[1]] = {0: words[2]}
        elif words[0] == 'port':
            fix['ports'][words[1]] = words[2]
        elif words[0] == 'tap':
            name, expression = line[len('tap'):].split('=', 1)
            expression, _, driver = expression.partition(' at ')
            fix['taps'][name.strip()] = expression.strip()
            if driver:
                fix['drivers'][name.strip()] = driver.strip()
        elif words[0] == 'pin':
            name, reference = line[len('pin'):].split('=', 1)
            fix['pins'][name.strip()] = reference.strip()
        elif words[0] == 'group':
            group = words[1]
        elif words[0] in ('gate', 'flop'):
            if group is None:
                raise SystemExit(f'{where}: {words[0]} before any group')
            options = dict(word.split('=', 1) for word in words[3:])
            fix[words[0] + 's'].append({'name': words[1], 'cell': words[2], 'group': group, 'pins': options,
                                        'where': where})
        elif words[0] == 'move':
            fix['moves'].append({'pin': words[1], 'signal': words[2], 'where': where})
        else:
            raise SystemExit(f'{where}: unread line: {raw.rstrip()}')
    return fix


def simulate(layout, fix, count, seed):
    """Values of the named registers and ports on each pattern, and an evaluator of any net."""
    generator = random.Random(seed)
    mask = (1 << count) - 1
    constants = fix['near']
    values = {}
    vectors = {}
    for name, bits in fix['registers'].items():
        width = max(bits) + 1
        column = []
        for _ in range(count):
            if constants.get(name) and generator.random() < 0.5:
                value = generator.choice(sorted(constants[name]))
                if generator.random() < 0.5:
                    value ^= 1 << generator.choice(sorted(bits))
            else:
                value = generator.getrandbits(width)
            column.append(value)
        values[name] = column
        for bit, instance in bits.items():
            if instance not in layout.cells:
                raise SystemExit(f'spare_map: no register {instance}')
            vector = sum(((value >> bit) & 1) << k for k, value in enumerate(column))
            pins = layout.inputs[instance]
            q_net = layout.pins.get((instance, 'Q'))
            qn_net = layout.pins.get((instance, 'QN'))
            if q_net:
                vectors[q_net] = vector
            if qn_net:
                vectors[qn_net] = vector ^ mask
            if not q_net and not qn_net:
                raise SystemExit(f'spare_map: register {instance} drives no net')
    for name, port in fix['ports'].items():
        column = [generator.getrandbits(1) for _ in range(count)]
        values[name] = column
        vectors[port] = sum(bit << k for k, bit in enumerate(column))

    sys.setrecursionlimit(200000)

    def evaluate(net):
        if net in vectors:
            return vectors[net]
        driver = layout.driver.get(net)
        if driver is None or driver[0] == 'PIN':
            vectors[net] = generator.getrandbits(count)
            return vectors[net]
        inst, pin = driver
        master = layout.cells[inst][0]
        expression = layout.functions.get(master, {}).get(pin)
        if expression is None or master.startswith(SEQUENTIAL):
            vectors[net] = generator.getrandbits(count)
            return vectors[net]
        inputs = {}
        for name in set(re.findall(r'[A-Za-z_]\w*', expression)):
            source = layout.inputs[inst].get(name)
            inputs[name] = evaluate(source) if source else generator.getrandbits(count)
        vectors[net] = eval(expression, {}, inputs) & mask
        return vectors[net]

    return values, evaluate, mask


def source_bits(fix, layout):
    """Each named register bit's output nets, with the polarity in which they show its value."""
    bits = {}
    for name, registers in fix['registers'].items():
        for bit, instance in registers.items():
            for pin, inverted in (('Q', False), ('QN', True)):
                net = layout.pins.get((instance, pin))
                if net:
                    bits[net] = (name, bit, inverted)
    for name, port in fix['ports'].items():
        bits[port] = (name, 0, False)
    return bits


def cone_sources(layout, net, limit=5000):
    """The nets that start the combinational cone of a net, or None where it is too large."""
    sources = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        driver = layout.driver.get(current)
        if driver is None or driver[0] == 'PIN':
            sources.add(current)
            continue
        inst, pin = driver
        master = layout.cells[inst][0]
        expression = layout.functions.get(master, {}).get(pin)
        if expression is None or master.startswith(SEQUENTIAL):
            sources.add(current)
            continue
        for name in set(re.findall(r'[A-Za-z_]\w*', expression)):
            source = layout.inputs[inst].get(name)
            if source is None:
                return None
            stack.append(source)
    return sources


def exact(layout, bits, net, expression, names, widths, limit=22):
    """True where a net equals the expression over every value of the register bits that either reads."""
    sources = cone_sources(layout, net)
    if sources is None or any(source not in bits for source in sources):
        return False
    used = sorted({(bits[source][0], bits[source][1]) for source in sources} |
                  {(name, bit) for name in names if re.search(rf'\b{name}\b', expression)
                   for bit in widths[name]})
    if len(used) > limit:
        return False
    count = 1 << len(used)
    mask = (1 << count) - 1
    columns = [sum(1 << k for k in range(count) if (k >> index) & 1) for index in range(len(used))]
    vectors = {}
    for source in sources:
        name, bit, inverted = bits[source]
        column = columns[used.index((name, bit))]
        vectors[source] = column ^ mask if inverted else column
    key = (expression, tuple(used))
    if key not in TARGETS:
        target = 0
        for k in range(count):
            scope = {name: 0 for name in names}
            for index, (name, bit) in enumerate(used):
                scope[name] |= ((k >> index) & 1) << bit
            if eval(expression, {}, scope):
                target |= 1 << k
        TARGETS[key] = target
    target = TARGETS[key]

    def evaluate(current):
        if current in vectors:
            return vectors[current]
        inst, pin = layout.driver[current]
        function = layout.functions[layout.cells[inst][0]][pin]
        inputs = {name: evaluate(layout.inputs[inst][name]) for name in set(re.findall(r'[A-Za-z_]\w*', function))}
        vectors[current] = eval(function, {}, inputs) & mask
        return vectors[current]

    return evaluate(net) == target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--fix', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--liberty-dir', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--radius', type=float, default=60.0)
    args = parser.parse_args()

    fix = parse_fix(args.fix)
    cells, ports, nets = read_def(args.def_file)
    layout = Layout(cells, ports, nets, read_lef_pins(args.lef), read_functions(args.liberty_dir))

    # group centres
    members = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = re.match(r'(spare_(?:grid_\d+_\d+|[a-z]+_\d+))_', name)
        if match:
            members[match.group(1)].append((name, master, x, y))
    centre = {group: (sum(m[2] for m in cells_) / len(cells_), sum(m[3] for m in cells_) / len(cells_))
              for group, cells_ in members.items()}
    for item in fix['gates'] + fix['flops']:
        if item['group'] not in members:
            raise SystemExit(f'{item["where"]}: no spare group {item["group"]}')

    # where each signal is used
    uses = defaultdict(list)
    for item in fix['gates'] + fix['flops']:
        for signal in item['pins'].values():
            uses[signal].append(centre[item['group']])

    # taps by function
    values, evaluate, mask = simulate(layout, fix, args.patterns, args.seed)
    report = {'taps': {}, 'pins': {}, 'cells': {}, 'patterns': args.patterns}
    bits = source_bits(fix, layout)
    widths = {name: sorted(registers) for name, registers in fix['registers'].items()}
    widths.update({name: [0] for name in fix['ports']})
    signal_net = {}
    excluded = re.compile(r'^(spare_|clknet_|clk$|VDD|VSS)')
    candidates = [net for net in nets if not excluded.match(net) and net in layout.driver]
    for name, expression in fix['taps'].items():
        target = 0
        for k in range(args.patterns):
            scope = {var: column[k] for var, column in values.items()}
            if eval(expression, {}, scope):
                target |= 1 << k
        if target in (0, mask):
            raise SystemExit(f'spare_map: tap {name} is constant on every pattern')
        places = uses.get(name)
        if not places:
            raise SystemExit(f'spare_map: tap {name} is used by no spare')
        found = []
        driver = fix['drivers'].get(name)
        if driver and driver not in cells:
            raise SystemExit(f'spare_map: tap {name} names no instance {driver}')
        for net in candidates:
            if driver and layout.driver[net][0] != driver:
                continue
            points = layout.position(net)
            if not points:
                continue
            distance = max(min(abs(px - x) + abs(py - y) for x, y in points) for px, py in places)
            if distance > args.radius:
                continue
            if evaluate(net) == target:
                found.append((distance + len(nets[net]), distance, len(nets[net]), net))
        # The patterns only sift. A tap is taken where its cone reads named registers alone and it
        # equals the function on every value of them.
        sifted = len(found)
        found = [item for item in found if exact(layout, bits, item[3], expression, list(widths), widths)]
        if not found:
            raise SystemExit(f'spare_map: no net within {args.radius} um carries tap {name} = {expression} '
                             f'on every value of the registers it reads ({sifted} agreed on the patterns)')
        # Each changed net is routed anew, so a net of many pins costs as much as a long tap.
        found.sort()
        _, distance, pins, net = found[0]
        signal_net[name] = net
        report['taps'][name] = {'function': expression, 'net': net, 'distance_um': round(distance, 2),
                                'pins': pins, 'driver': '/'.join(layout.driver[net]), 'sifted': sifted,
                                'others': [n for _, _, _, n in found[1:6]]}
        print(f'spare_map: tap {name:16s} {net:14s} {distance:5.1f} um, {pins} pins, exact '
              f'({len(found)} of {sifted} nets that agreed on the patterns)')

    for name, reference in fix['pins'].items():
        inst, pin = reference.rsplit('/', 1)
        net = layout.pins.get((inst, pin))
        if net is None:
            raise SystemExit(f'spare_map: pin {reference} is on no net')
        signal_net[name] = net
        report['pins'][name] = {'pin': reference, 'net': net}

    # spares by kind, in index order within each group
    taken = set()
    lines = ['# Edits of the metal-only fix, written by flow/eco/spare_map.py; do not edit', '']
    new_nets = [item['name'] for item in fix['gates'] + fix['flops']]
    for name in new_nets:
        if name in signal_net or name in nets:
            raise SystemExit(f'spare_map: new net {name} already exists')
        lines.append(f'eco_net {name}')
    for item in fix['gates'] + fix['flops']:
        kind = item['cell'].lower()
        spares = sorted((m for m in members[item['group']] if m[0] not in taken and
                         m[0].startswith(f'{item["group"]}_{kind}_')), key=lambda m: m[0])
        if not spares:
            raise SystemExit(f'{item["where"]}: no {item["cell"]} left in {item["group"]}')
        inst = spares[0][0]
        taken.add(inst)
        report['cells'][item['name']] = {'instance': inst, 'master': spares[0][1], 'group': item['group']}
        lines.append(f'eco_take {inst}')
        if 'leaf' in item['pins']:
            if 'register' not in item['pins']:
                raise SystemExit(f'{item["where"]}: a flop names the register that it holds')
            report['cells'][item['name']]['register'] = item['pins']['register']
        for pin, signal in item['pins'].items():
            if pin in ('leaf', 'register'):
                continue
            if signal not in signal_net and signal not in new_nets:
                raise SystemExit(f'{item["where"]}: unknown signal {signal}')
            lines.append(f'eco_connect {inst} {pin} {signal_net.get(signal, signal)}')
        output = 'QN' if 'leaf' in item['pins'] else 'Y'
        lines.append(f'eco_connect {inst} {output} {item["name"]}')
        if 'leaf' in item['pins']:
            lines.append(f'eco_flop {inst} {{{item["pins"]["leaf"]}}}')
    for move in fix['moves']:
        inst, pin = move['pin'].rsplit('/', 1)
        if (inst, pin) not in layout.pins:
            raise SystemExit(f'{move["where"]}: pin {move["pin"]} is on no net')
        signal = move['signal']
        lines.append(f'eco_move {{{inst}}} {pin} {signal_net.get(signal, signal)}')
    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(args.report, 'w') as handle:
        json.dump(report, handle, indent=1)
    print(f'spare_map: {len(fix["taps"])} taps, {len(taken)} spares, {len(fix["moves"])} moved pins')


if __name__ == '__main__':
    sys.exit(main())
