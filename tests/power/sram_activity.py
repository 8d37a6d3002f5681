#!/usr/bin/env python3
"""SRAM activity of the workload run from the bound monitor, held against sign-off's activity, and what clock
gates at the SRAMs would leave of their power."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from power_split import InputError, liberty_clock_energy, read_activity, read_instances, read_report  # noqa: E402

WINDOWS = ('run', 'before_first_access', 'after_last_write')
UNITS = ['g_bank[0]', 'g_bank[1]'] + [f'g_bank[{bank}].g_sram[{sram}]' for bank in (0, 1) for sram in range(4)]
LINE = re.compile(r'SRAM_ACTIVITY (\S+)\.u_sram_activity (instance|subsystem) (\w+) (\S+) cycles (\d+) write (\d+) '
                  r'read (\d+) idle (\d+)(?: ce_starts (\d+))?$')


def read_log(path):
    try:
        lines = Path(path).read_text(errors='replace').split('\n')
    except OSError as error:
        raise InputError(f'cannot read {path} ({error.strerror})')
    bench = [line for line in lines if line.strip() and not line.startswith(('SRAM_ACTIVITY', '- '))]
    if not bench or bench[-1].strip() != 'BENCH PASS':
        raise InputError(f'{path}: the bench did not pass (last line "{bench[-1].strip() if bench else ""}")')
    counts = defaultdict(dict)
    for number, line in enumerate(lines, 1):
        if not line.startswith('SRAM_ACTIVITY '):
            continue
        found = LINE.match(line.strip())
        if not found:
            raise InputError(f'{path}:{number}: cannot read "{line.strip()[:100]}"')
        path_name, scope, window, unit = found.group(1, 2, 3, 4)
        cycles, write, read, idle = (int(value) for value in found.group(5, 6, 7, 8))
        if write + read + idle != cycles:
            raise InputError(f'{path}:{number}: write, read and idle do not add up to {cycles} cycles')
        starts = int(found.group(9)) if found.group(9) else None
        counts[path_name][(scope, window, unit)] = (cycles, write, read, idle, starts)
    if not counts:
        raise InputError(f'{path}: no monitor lines')
    for instance, table in counts.items():
        for scope, window in [('instance', name) for name in WINDOWS] + [('subsystem', name) for name in WINDOWS[1:]]:
            for unit in UNITS:
                if (scope, window, unit) not in table:
                    raise InputError(f'{path}: {instance} has no {scope} {window} line for {unit}')
    return counts


def short(instance):
    return instance.split('.')[-2] if instance.count('.') >= 1 else instance


def print_counts(counts):
    for scope, windows in (('instance', WINDOWS), ('subsystem', WINDOWS[1:])):
        print()
        print(f'cycles of each bank, windows of the {"instance alone" if scope == "instance" else "subsystem"}')
        print(f'{"instance":14} {"window":20} {"cycles":>7}   {"bank 0 write/read/idle":>24}   '
              f'{"bank 1 write/read/idle":>24}   SRAMs')
        for instance, table in counts.items():
            for window in windows:
                banks = [table[(scope, window, unit)] for unit in UNITS[:2]]
                same = all(table[(scope, window, f'{UNITS[bank]}.g_sram[{sram}]')][:4] == banks[bank][:4]
                           for bank in (0, 1) for sram in range(4))
                cells = '   '.join(f'{write:8d}{read:8d}{idle:8d}' for _, write, read, idle, _ in banks)
                print(f'{short(instance):14} {window:20} {banks[0][0]:7d}   {cells}   '
                      f'{"as their bank" if same else "DIFFER from their bank"}')


def cross_check(counts, instance, report, tolerance):
    """The monitor's whole-run counts of one instance against the duty and toggle rate of ce_in and we_in."""
    activity = read_activity(report / 'activity' / 'activity.tcl')
    figures, _ = read_report(report / 'report.json')
    window_ns = figures['workload_ns']
    clock = activity.get('clk')
    if clock is None or clock[0] <= 0:
        raise InputError(f'{report}: activity has no clock rate at clk')
    cycles = clock[0] / 2 * window_ns * 1e-9
    table = counts.get(instance)
    if table is None:
        raise InputError(f'the log has no monitor in {instance}')
    print()
    print(f'whole run of {short(instance)} against sign-off\'s activity ({window_ns:.2f} ns, {cycles:.1f} cycles '
          f'of clk)')
    print(f'{"SRAM":22} {"ce cycles":>19} {"we cycles":>19} {"ce bursts":>19}')
    print(f'{"":22} {"monitor  sign-off":>19} {"monitor  sign-off":>19} {"monitor  sign-off":>19}')
    worst = 0.0
    monitored = table[('instance', 'run', UNITS[0])][0]
    for unit in UNITS[2:]:
        _, write, read, _, starts = table[('instance', 'run', unit)]
        pin = f'u_bank_ctrl.{unit}.u_sram.u_macro'
        found = [activity.get(f'{pin}.{name}') for name in ('ce_in', 'we_in')]
        if None in found:
            raise InputError(f'{report}: activity has no ce_in or we_in at {pin}')
        (ce_rate, ce_duty), (_, we_duty) = found
        expected = (ce_duty * cycles, we_duty * cycles, ce_rate * window_ns * 1e-9 / 2)
        seen = (write + read, write, starts)
        worst = max([worst] + [abs(a - b) for a, b in zip(seen, expected)])
        print(f'{unit:22} ' + ' '.join(f'{a:8d} {b:10.1f}' for a, b in zip(seen, expected)))
    print(f'the monitor counts {monitored} rising edges of clk, sign-off\'s window holds {cycles:.1f} cycles')
    agree = worst <= tolerance and abs(monitored - cycles) <= tolerance
    print(f'sram_activity: {"PASS" if agree else "FAIL"}, the counts of {short(instance)} and sign-off\'s duty and '
          f'toggles differ by {worst:.1f} cycles at most (at most {tolerance})')
    return agree, cycles


def gate_estimate(counts, report, liberty):
    """SRAM power of each partition with a clock gate at each SRAM or at each bank, enabled by the cycle's ce."""
    rows = read_instances(report / 'power' / 'instances.tsv')
    activity = read_activity(report / 'activity' / 'activity.tcl')
    cell, pin, edge = liberty_clock_energy(liberty)
    srams = {name: row for name, row in rows.items() if row['cell'] == cell}
    gates = [row['internal'] + row['switching'] for row in rows.values() if row['cell'].startswith('ICG')]
    if len(srams) != 8 or not gates:
        raise InputError(f'{report}: {len(srams)} SRAMs of {cell} and {len(gates)} clock gates, wanted 8 and some')
    gate_cost = statistics.median(gates)
    feed = {}
    for name, row in rows.items():
        found = re.match(r'clkbuf_sram_u_bank_ctrl_g_bank__(\d)___g_sram__(\d)___u_sram_u_macro_([01])$', name)
        if found:
            feed[(int(found.group(1)), int(found.group(2)), int(found.group(3)))] = row['total']
    if len(feed) != 16:
        raise InputError(f'{report}: {len(feed)} SRAM feed buffers, wanted 16')

    print()
    print(f'SRAM clock gates enabled by the cycle\'s ce ({cell}.{pin} {edge:.3f} pJ an edge, Liberty; a gate costs '
          f'{1000 * gate_cost:.2f} uW, the median of the partition\'s {len(gates)} clock gates in its sign-off run)')
    print(f'{"instance":14} {"SRAMs":>8} {"feed":>6} {"pins":>8} {"ce duty 0/1":>12} {"SRAMs gated":>11} '
          f'{"gate per SRAM":>13} {"gate per bank":>13} {"saving":>16}')
    totals = defaultdict(float)
    feed_now = sum(feed.values())
    for instance, table in counts.items():
        now = pins = after = 0.0
        duty = {}
        for bank in (0, 1):
            cycles, write, read, _, _ = table[('instance', 'run', UNITS[bank])]
            duty[bank] = (write + read) / cycles
        for name, row in srams.items():
            bank = int(re.search(r'g_bank\[(\d)\]', name).group(1))
            clock = edge * 1e-9 * activity[f'{name}.{pin}'][0]
            now += row['total']
            pins += clock
            after += row['total'] - clock * (1 - duty[bank])
        # A gate per SRAM takes the place of the first feed buffer and drives the second; a gate per bank
        # drives both feed buffers of its four SRAMs.
        per_sram = after + 8 * gate_cost + sum(power * duty[bank] for (bank, _, stage), power in feed.items() if stage)
        per_bank = after + 2 * gate_cost + sum(power * duty[bank] for (bank, _, _), power in feed.items())
        saving = now + feed_now - min(per_sram, per_bank)
        for column, value in (('now', now), ('feed', feed_now), ('pins', pins), ('after', after), ('sram', per_sram),
                              ('bank', per_bank), ('saving', saving)):
            totals[column] += value
        print(f'{short(instance):14} {now:8.3f} {feed_now:6.3f} {pins:8.3f} {duty[0]:6.3f}{duty[1]:6.3f} {after:11.3f} '
              f'{per_sram:13.3f} {per_bank:13.3f} {saving:9.3f} ({100 * saving / (now + feed_now):4.1f}%)')
    print(f'{"all instances":14} {totals["now"]:8.3f} {totals["feed"]:6.3f} {totals["pins"]:8.3f} {"":12} '
          f'{totals["after"]:11.3f} {totals["sram"]:13.3f} {totals["bank"]:13.3f} {totals["saving"]:9.3f}')
    print('mW over the run; SRAMs are the eight macros, feed their sixteen feed buffers, pins the macros\' clock pins; '
          'the gate columns hold the macros, the feed buffers and the gates. Each instance keeps the rest of the SRAM '
          'power of sign-off\'s run of u_capture_sw, as sign-off counts every partition with that run.')


def print_stretches(counts, report, liberty):
    """SRAM clock power that the idle stretches alone hold, for a gate that opens only outside them."""
    rows = read_instances(report / 'power' / 'instances.tsv')
    activity = read_activity(report / 'activity' / 'activity.tcl')
    cell, pin, edge = liberty_clock_energy(liberty)
    clock = {name: edge * 1e-9 * activity[f'{name}.{pin}'][0] for name, row in rows.items() if row['cell'] == cell}
    print()
    print('SRAM clock-pin power in the idle stretches, as a share of the run (mW over the whole run)')
    print(f'{"instance":14} {"scope":10} {"before first access":>24} {"after last write":>34}')
    for instance, table in counts.items():
        run = table[('instance', 'run', UNITS[0])][0]
        for scope in ('instance', 'subsystem'):
            head = table[(scope, 'before_first_access', UNITS[0])][0]
            tail = [table[(scope, 'after_last_write', unit)] for unit in UNITS[:2]]
            idle_tail = sum(entry[3] for entry in tail)
            head_mw = sum(clock.values()) * head / run
            tail_mw = sum(clock.values()) / 2 * idle_tail / run
            print(f'{short(instance):14} {scope:10} {head:6d} cycles {head_mw:8.3f} mW '
                  f'{tail[0][0]:6d} cycles, {tail[0][2] + tail[1][2]:4d} reads {tail_mw:8.3f} mW')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True, help='log of the bench run with the monitor bound in')
    parser.add_argument('--report', required=True, help="the partition's sign-off folder")
    parser.add_argument('--instance', required=True, help='the bank controller whose activity sign-off took')
    parser.add_argument('--liberty', required=True, help="the SRAM's Liberty")
    parser.add_argument('--tolerance-cycles', type=float, default=1.0)
    args = parser.parse_args()
    try:
        counts = read_log(args.log)
        print_counts(counts)
        agree, _ = cross_check(counts, f'{args.instance}.u_bank_ctrl', Path(args.report), args.tolerance_cycles)
        gate_estimate(counts, Path(args.report), args.liberty)
        print_stretches(counts, Path(args.report), args.liberty)
    except InputError as error:
        print(f'sram_activity: FAIL, {error}')
        return 1
    return 0 if agree else 1


if __name__ == '__main__':
    sys.exit(main())
