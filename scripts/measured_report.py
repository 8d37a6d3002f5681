#!/usr/bin/env python3
"""Measured report of the routed subsystem: sample latency to each instance and the sampler's VDDA drop."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import Failure, lef_directions, read_netlists, is_buffer  # noqa: E402
from latency_report import INSTANCES, input_registers  # noqa: E402

LATENCY_ROW = re.compile(r'^(u_capture_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$')
VDDA_ROW = re.compile(r'^VDDA drop at (\S+)\s+([0-9.]+) mV over \d+ pin nodes\s+([0-9.]+) mV \(([0-9.]+)%\)\s+(\w+)')
SAMPLER_ROW = re.compile(r'^trc_sampler power\s+1 at ([0-9.]+) to ([0-9.]+) mW\s+.*\s(\w+)$')


def chain_to_sampler(top, net):
    """Registers from the sampler's pin to a top net, walked back through buffers and register D pins."""
    registers = []
    for _ in range(64):
        if net in top.ports:
            raise Failure(f'{net} comes from a top port, not from the sampler')
        driver = top.drivers.get(net)
        if driver is None:
            raise Failure(f'net {net} has no driver')
        name, pin = driver
        cell, connections = top.instances[name]
        if name == 'u_sampler':
            return f'u_sampler/{pin}', registers[::-1]
        if is_buffer(cell):
            net = connections['A'][0]
        elif cell.startswith('SDFH') and pin == 'QN':
            registers.append(name)
            net = connections['D'][0]
        else:
            raise Failure(f'{name} ({cell}) stands between the sampler and the partition')
    raise Failure('no sampler pin within 64 steps')


def partition_pin_net(top, instance, port):
    cell, connections = top.instances[instance]
    match = re.match(r'(\w+)\[(\d+)\]$', port)
    if match:
        nets = connections.get(match.group(1), [])
        index = int(match.group(2))
        if index >= len(nets):
            raise Failure(f'{instance} has no pin {port}')
        return nets[len(nets) - 1 - index]
    nets = connections.get(port, [])
    if len(nets) != 1:
        raise Failure(f'{instance} has no pin {port}')
    return nets[0]


def read_latency(path):
    rows = {}
    with open(path) as report:
        text = report.read()
    for line in text.splitlines():
        found = LATENCY_ROW.match(line)
        if found:
            rows[found.group(1)] = (int(found.group(2)), int(found.group(3)), int(found.group(4)))
    if 'latency: PASS' not in text:
        raise Failure(f'{path} does not end in latency: PASS')
    missing = [name for name in INSTANCES if name not in rows]
    if missing:
        raise Failure(f'{path} has no row for {", ".join(missing)}')
    return rows


def read_power(path):
    vdda = sampler = None
    with open(path) as log:
        for line in log:
            found = VDDA_ROW.match(line.strip())
            if found:
                vdda = found.groups()
            found = SAMPLER_ROW.match(line.strip())
            if found:
                sampler = found.groups()
    if vdda is None or sampler is None:
        raise Failure(f'{path} has no VDDA drop or no sampler power line')
    return vdda, sampler


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--latency', required=True, help='report of the latency simulation')
    parser.add_argument('--power', required=True, help='output of the power check of laterite_trc')
    parser.add_argument('--volts', type=float, default=0.7)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    try:
        modules = read_netlists(args.netlist, lef_directions(args.lef))
        top, capture = modules['laterite_trc'], modules['trc_capture']
        latency = read_latency(args.latency)
        vdda, sampler = read_power(args.power)
    except (Failure, OSError, KeyError) as error:
        print(f'measured_report: FAIL ({error})')
        return 1

    # latency and register chains
    lines.append('Sample and sync latency, core cycles from the sampler clk edge to the partition input register')
    lines.append(f'{"instance":14s} {"samples":>7s} {"sync":>5s}  registers  chain of smp_data[0]')
    for name in INSTANCES:
        samples, sync, _ = latency[name]
        lengths = set()
        example = '-'
        for bit in range(512):
            port = f'smp_data[{bit}]'
            try:
                inside = input_registers(capture, port, False)
                if len(inside) != 1:
                    raise Failure(f'{port} reaches {len(inside)} input registers in trc_capture')
                pin, registers = chain_to_sampler(top, partition_pin_net(top, name, port))
            except Failure as error:
                failures.append(f'{name} {port}: {error}')
                break
            lengths.add(len(registers) + 1)
            if bit == 0:
                example = ' -> '.join([pin] + registers + [f'{name}/{inside[0][0]}'])
        counted = ','.join(str(length) for length in sorted(lengths)) or '-'
        lines.append(f'{name:14s} {samples:7d} {sync:5d}  {counted:>9s}  {example}')
        if lengths != {samples}:
            failures.append(f'{name}: chains of {counted} registers over its 512 sample bits, {samples} cycles measured')
    if len({latency[name][:2] for name in INSTANCES}) != 1:
        failures.append('the instances differ in latency')

    # VDDA at the sampler
    macro, drop_mv, limit_mv, limit_pct, verdict = vdda
    drop_pct = 100.0 * float(drop_mv) / (1000.0 * args.volts)
    lines.append('')
    lines.append(f'Static VDDA drop at {macro}: {float(drop_mv):.2f} mV ({drop_pct:.2f}% of {args.volts} V), '
                 f'limit {float(limit_mv):.1f} mV ({limit_pct}%), sampler at {sampler[0]} mW')
    if verdict != 'pass' or sampler[2] != 'pass':
        failures.append(f'the power check reads VDDA {verdict} and sampler power {sampler[2]}')

    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
        for failure in failures:
            report.write(f'FAIL {failure}\n')
        report.write('measured_report: ' + ('PASS' if not failures else 'FAIL') + '\n')
    print('\n'.join(lines))
    for failure in failures:
        print(f'FAIL {failure}')
    print('measured_report: ' + ('PASS' if not failures else 'FAIL'))
    return 0 if not failures else 1


if __name__ == '__main__':
    sys.exit(main())
