#!/usr/bin/env python3
"""Scan chains of the routed top, traced through the partitions' netlists."""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)\s*(?=,|$)', re.S)
DECLARATION = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;')


class Failure(Exception):
    pass


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[(macro, pin)] = words[1].lower()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_bits(text):
    """Net names of a connection, most significant first, as a concatenation lists them."""
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in text[1:-1].split(',')]
    return [text]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.sinks = {}
        self.drivers = {}


def read_netlists(paths, directions):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for body in re.findall(r'^module\s.*?^endmodule', text, re.S | re.M):
            head, _, rest = body.partition(';')
            module = Module(head.split()[1].split('(')[0])
            modules[module.name] = module
            for statement in rest.split(';\n'):
                statement = statement.strip()
                if not statement or statement.startswith('wire') or statement == 'endmodule':
                    continue
                declared = DECLARATION.match(statement + ';')
                if declared:
                    kind, msb, lsb, name = declared.groups()
                    name = clean(name)
                    bits = [name] if msb is None else [
                        f'{name}[{index}]' for index in range(int(lsb), int(msb) + 1)]
                    for bit in bits:
                        module.ports[bit] = kind
                    continue
                if statement.startswith('assign'):
                    left, right = statement[len('assign'):].split('=')
                    module.instances['assign ' + clean(left)] = ('assign', {'A': [clean(right)], 'Y': [clean(left)]})
                    continue
                found = STATEMENT.match(statement + ';')
                if not found:
                    raise Failure(f'{path}: cannot read the statement "{statement[:80]}"')
                cell, name, pins = found.groups()
                connections = {}
                for pin, net in PIN.findall(pins):
                    connections[pin] = [clean(bit) for bit in split_bits(net)] if net.strip() else []
                module.instances[clean(name)] = (cell, connections)
    for module in modules.values():
        for name, (cell, connections) in module.instances.items():
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - index}]'
                    if cell == 'assign':
                        kind = 'output' if pin == 'Y' else 'input'
                    elif cell in modules:
                        kind = modules[cell].ports.get(bit_pin)
                    else:
                        kind = directions.get((cell, bit_pin), directions.get((cell, pin)))
                    if kind is None:
                        raise Failure(f'{module.name}: no direction for {cell} pin {bit_pin}')
                    if kind == 'output':
                        module.drivers[net] = (name, bit_pin)
                    else:
                        module.sinks.setdefault(net, []).append((name, bit_pin))
    return modules


def is_buffer(cell):
    return cell == 'assign' or re.match(r'(BUF|HB\d|INV|CKINVDC)\w*_ASAP7', cell) is not None


def is_inverter(cell):
    return cell.startswith(('INV', 'CKINVDC'))


def next_element(module, net, is_target):
    """The one scan element that a net reaches through buffers and inverters, with the inversions."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if module.ports.get(net) == 'output':
            found.append((None, net, inversions))
        for name, pin in module.sinks.get(net, []):
            cell, connections = module.instances[name]
            if is_target(cell, name, pin):
                found.append((name, pin, inversions))
            elif is_buffer(cell) and pin == 'A':
                output = connections['Y'][0]
                stack.append((output, inversions + is_inverter(cell)))
    return found


def trace_segment(module, start, end_port, modules, elements):
    """Follows a chain from a net to the output port end_port, appending its elements."""
    def is_target(cell, name, pin):
        if cell.startswith('SDFH'):
            return pin == 'SI'
        if cell.startswith(('DLL', 'DHL')):
            return pin == 'D'
        return cell in modules and pin.startswith('scan_in[')

    net = start
    inversions = 0
    visited = set()
    while True:
        found = next_element(module, net, is_target)
        ports = [item for item in found if item[0] is None]
        cells = [item for item in found if item[0] is not None]
        if ports and ports[0][1] == end_port and not cells:
            return inversions + ports[0][2]
        if len(cells) != 1:
            where = elements[-1][1] if elements else start
            raise Failure(f'{module.name}: the chain after {where} reaches {len(cells)} scan elements and '
                          f'ports {[item[1] for item in ports]}, not one')
        name, pin, passed = cells[0]
        if name in visited:
            raise Failure(f'{module.name}: the chain returns to {name}')
        visited.add(name)
        inversions += passed
        cell, connections = module.instances[name]
        if cell in modules:
            chain = pin[len('scan_in['):-1]
            inner = modules[cell]
            inside = []
            inversions += trace_segment(inner, f'scan_in[{chain}]', f'scan_out[{chain}]', modules, inside)
            elements.append(('end', name))
            elements.extend((item[0], f'{name}/{item[1]}') + item[2:] for item in inside)
            elements.append(('end', name))
            net = connections[f'scan_out'][7 - int(chain)] if len(connections['scan_out']) == 8 \
                else connections[f'scan_out[{chain}]'][0]
            continue
        if cell.startswith('SDFH'):
            elements.append(('flop', name))
            inversions += 1
            net = connections['QN'][0]
        else:
            elements.append(('latch', name, 'high' if cell.startswith('DHL') else 'low'))
            net = connections['Q'][0]


def scan_input_faults(module, chains):
    """Sinks of a partition's scan_in pins other than scan inputs, which would break the functional
    mode's false path to those pins."""
    faults = []
    for chain in range(chains):
        stack = [f'scan_in[{chain}]']
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in module.sinks.get(net, []):
                cell, connections = module.instances[name]
                if is_buffer(cell) and pin == 'A':
                    stack.append(connections['Y'][0])
                elif cell.startswith(('DLL', 'DHL')) and pin == 'D':
                    stack.append(connections['Q'][0])
                elif not (cell.startswith('SDFH') and pin == 'SI'):
                    faults.append(f'{module.name}: scan_in[{chain}] reaches {name}/{pin}, not only scan inputs')
    return faults


def spare_tied(top, modules, name):
    """True of a spare flop whose CLK, SE and SI are all held by a tie cell, so a used one counts as a flop."""
    module = top
    *path, leaf = name.split('/')
    for step in path:
        module = modules[module.instances[step][0]]
    _, connections = module.instances[leaf]
    for pin in ('CLK', 'SE', 'SI'):
        nets = connections.get(pin, [])
        driver = module.drivers.get(nets[0]) if len(nets) == 1 else None
        if driver is None or not module.instances[driver[0]][0].startswith('TIELO'):
            return False
    return True


def scan_flops(module, modules, prefix=''):
    """Hierarchical names of every scan flop below a module."""
    names = set()
    for name, (cell, _) in module.instances.items():
        if cell.startswith('SDFH'):
            names.add(prefix + name)
        elif cell in modules:
            names |= scan_flops(modules[cell], modules, f'{prefix}{name}/')
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--sync-first-stage', action='append', default=[])
    parser.add_argument('--plusargs', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlist, lef_directions(args.lef))
        if args.top not in modules:
            raise Failure(f'no module {args.top} in the netlists')
        top = modules[args.top]
        lines = []
        plusargs = []
        faults = []
        chained = {}
        for chain in range(args.chains):
            elements = []
            inversions = trace_segment(top, f'scan_in[{chain}]', f'scan_out[{chain}]', modules, elements)
            flops = sum(item[0] == 'flop' for item in elements)
            latches = ''.join(item[2][0].upper() for item in elements if item[0] == 'latch') or '-'
            for item in elements:
                if item[0] == 'flop':
                    if item[1] in chained:
                        faults.append(f'{item[1]} is on chains {chained[item[1]]} and {chain}')
                    chained[item[1]] = chain
            ends = []
            last = None
            for kind, name, *_ in elements + [('end', args.top)]:
                if kind == 'end' and last and last not in ends:
                    ends.append(last)
                if kind == 'flop':
                    last = name
            for name in ends:
                if any(fnmatch.fnmatch(name, pattern) for pattern in args.sync_first_stage):
                    faults.append(f'chain {chain} segment ends on the synchronizer stage {name}')
            lines.append(f'{chain:5d} {flops:7d} {latches:>7s} {inversions % 2:6d}  {ends[-1]}')
            plusargs += [f'+length{chain}={flops}', f'+invert{chain}={inversions % 2}']
        # In the functional mode scan_en is 0 and the partitions' scan_in pins are a false path, which
        # holds only while they reach nothing but scan inputs.
        for cell in sorted({cell for cell, _ in top.instances.values() if cell in modules}):
            faults += scan_input_faults(modules[cell], args.chains)
        # A flop dropped from the chains shortens one of them, and the simulation alone would accept it.
        # Spare flops are left off the chains with SI and SE tied low, so they are counted apart.
        unchained = sorted(scan_flops(top, modules) - set(chained))
        spares = [name for name in unchained if fnmatch.fnmatch(name.split('/')[-1], 'spare_*')
                  and spare_tied(top, modules, name)]
        unchained = sorted(set(unchained) - set(spares))
        if unchained:
            faults.append(f'{len(unchained)} scan flops are on no chain, the first {unchained[0]}')
        lines.append(f'total {len(chained):7d}')
        spare_line = f'{len(spares)} spare flops (spare_*) are on no chain by plan, tied off'
        with open(args.plusargs, 'w') as output:
            output.write('\n'.join(plusargs) + '\n')
        with open(args.report, 'w') as output:
            output.write('chain   flops latches invert  last flop\n' + '\n'.join(lines) + '\n')
            output.write(f'note: {spare_line}\n')
            output.write(''.join(f'fault: {fault}\n' for fault in faults))
        print('\n'.join(['scan_shift: chain   flops latches invert  last flop'] +
                        [f'scan_shift: {line}' for line in lines + [spare_line]]))
        for fault in faults:
            print(f'scan_shift: FAIL, {fault}')
        return 1 if faults else 0
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f'scan_shift: FAIL, cannot trace the chains ({error})')
        return 1


if __name__ == '__main__':
    sys.exit(main())
