#!/usr/bin/env python3
"""Sample and sync latency from the sampler to the partitions' input registers."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, lef_directions, read_netlists, is_buffer, is_inverter  # noqa: E402

INSTANCES = ['u_capture_sw', 'u_capture_se', 'u_capture_nw', 'u_capture_ne']
RESULT = re.compile(r'latency: partition (\d) samples (-?\d+) to (-?\d+) cycles over (\d+) cycles, sync (-?\d+) cycles')


def input_registers(module, port, any_gate):
    """Flops whose D the port reaches, with the inversions on the way. Through buffers and inverters
    only, unless any_gate, when the polarity is left to the testbench. Hold repair can string three
    delay cells behind the input buffer and the reset gate, so the walk goes eight cells deep."""
    found = []
    stack = [(port, 0, 0)]
    while stack:
        net, inversions, depth = stack.pop()
        for name, pin in module.sinks.get(net, []):
            cell, connections = module.instances[name]
            if cell.startswith('SDFH') and pin == 'D':
                found.append((name, inversions))
            elif depth < 8 and 'Y' in connections and (is_buffer(cell) or any_gate):
                stack.append((connections['Y'][0], inversions + is_inverter(cell), depth + 1))
    return found


def escaped(name):
    return '\\' + name + ' ' if re.search(r'[^\w]', name) else name


def probes(args):
    modules = read_netlists(args.netlist, lef_directions(args.lef))
    top = modules.get('laterite_trc')
    capture = modules.get('trc_capture')
    if top is None or capture is None:
        raise Failure('the netlists lack laterite_trc or trc_capture')
    for name in INSTANCES:
        if top.instances.get(name, ('',))[0] != 'trc_capture':
            raise Failure(f'no partition instance {name} in laterite_trc')
    lines = []
    for bit in range(512):
        registers = input_registers(capture, f'smp_data[{bit}]', False)
        if len(registers) != 1:
            raise Failure(f'smp_data[{bit}] reaches {len(registers)} input registers through buffers, not one')
        flop, inversions = registers[0]
        # QN shows the complement of what the flop holds.
        invert = '' if inversions % 2 else '~'
        for index, name in enumerate(INSTANCES):
            lines.append(f'assign held[{index}][{bit}] = {invert}dut.{name}.{escaped(flop)}.QN;')
    registers = input_registers(capture, 'smp_sync', True)
    if len(registers) != 1:
        raise Failure(f'smp_sync reaches {len(registers)} input registers, not one')
    for index, name in enumerate(INSTANCES):
        lines.append(f'assign held_sync[{index}] = dut.{name}.{escaped(registers[0][0])}.QN;')
    with open(args.probes, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f'latency: probes on {registers[0][0]} and 512 sample registers of each partition')
    return 0


def report(args):
    with open(args.log) as log:
        text = log.read()
    rows = {int(match[0]): [int(value) for value in match[1:]] for match in RESULT.findall(text)}
    if sorted(rows) != list(range(4)):
        raise Failure(f'the simulation log {args.log} holds results for instances {sorted(rows)}, not 0 to 3')
    unmatched = re.search(r'latency: (\d+) cycles held no recent sample', text)
    if not unmatched:
        raise Failure(f'no count of unmatched cycles in {args.log}')
    latencies = {value for row in rows.values() for value in (row[0], row[1], row[3])}
    faults = []
    if int(unmatched.group(1)):
        faults.append(f'{unmatched.group(1)} instance cycles held no sample of the last 16 launches')
    if len(latencies) != 1:
        faults.append(f'the latencies differ: {sorted(latencies)}')
    elif max(latencies) < 1 or max(latencies) > args.limit:
        faults.append(f'{max(latencies)} cycles is outside 1 to {args.limit}')
    lines = ['instance       samples  sync  cycles checked']
    for index, name in enumerate(INSTANCES):
        low, high, cycles, sync = rows[index]
        span = f'{low}' if low == high else f'{low} to {high}'
        lines.append(f'{name:14s} {span:>7s} {sync:5d}  {cycles:6d}')
    lines.append('')
    lines.append(f'Cycles are core edges from the sampler clk edge that launches a sample (or samples sync_in) '
                 f'to the edge at which the partition input register holds it. Limit {args.limit} cycles.')
    lines.append(f'Netlists: {", ".join(args.netlist)}.')
    lines += [f'fault: {fault}' for fault in faults]
    lines.append(f'latency: {"FAIL" if faults else "PASS"}')
    with open(args.report, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print('\n'.join(f'latency: {line}' if line and not line.startswith('latency:') else line for line in lines))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', action='append', default=[])
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--probes')
    parser.add_argument('--log')
    parser.add_argument('--report')
    parser.add_argument('--limit', type=int, default=4)
    args = parser.parse_args()
    try:
        if args.probes:
            return probes(args)
        if args.log and args.report:
            return report(args)
        raise Failure('give --probes, or --log and --report')
    except (Failure, OSError, KeyError, IndexError, ValueError) as error:
        print(f'latency: FAIL ({error})')
        return 1


if __name__ == '__main__':
    sys.exit(main())
