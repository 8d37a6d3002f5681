#!/usr/bin/env python3
"""SRAM clock edges of the workload run held against the lines drained from each instance."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'tools'))
from bench_runs import judge  # noqa: E402

# trace_instance of each partition (Laterite-TRC interface, Drain and trace stream)
INSTANCES = ('u_capture_sw', 'u_capture_se', 'u_capture_nw', 'u_capture_ne')
PREFIXES = ('SRAM_EDGES ', 'SRAM_LINES ', 'TRACE_LINES ')
EDGES = re.compile(r'SRAM_EDGES (\S+)\.(u_capture_\w+)\.u_sram_edges bank ([01]) slice ([0-3]) edges (\d+)$')
LINES = re.compile(r'SRAM_LINES (\S+)\.(u_capture_\w+)\.u_sram_edges written (\d+) read (\d+) dropped (\d+) cycles (\d+) '
                   r'excluded (\d+)$')
TRACE = re.compile(r'TRACE_LINES (\S+)\.u_trace_lines instance ([0-3]) lines (\d+)$')


class InputError(Exception):
    pass


def read_log(path, status):
    try:
        text = Path(path).read_text(errors='replace')
    except OSError as error:
        raise InputError(f'cannot read {path} ({error.strerror})')
    lines = text.split('\n')

    # The monitors print after the bench's last line, so they are taken out before it is judged. The
    # log is judged apart from the exit status, to name the failure that stopped the run.
    bench = '\n'.join(line for line in lines if not line.startswith(PREFIXES))
    verdict = judge(bench, 0)
    if status != 0:
        verdict = f'exit status {status}' + (f', {verdict}' if verdict else '')
    if verdict is not None:
        raise InputError(f'{path}: the bench did not pass ({verdict})')

    edges = {}
    accesses = {}
    drained = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith(PREFIXES):
            continue
        line = line.strip()
        found = EDGES.match(line) or LINES.match(line) or TRACE.match(line)
        if not found:
            raise InputError(f'{path}:{number}: cannot read "{line[:100]}"')
        if found.re is EDGES:
            key = (found.group(2), int(found.group(3)), int(found.group(4)))
            table, value = edges, int(found.group(5))
        elif found.re is LINES:
            key = found.group(2)
            table, value = accesses, tuple(int(field) for field in found.group(3, 4, 5, 6, 7))
        else:
            key = int(found.group(2))
            table, value = drained, int(found.group(3))
        if key in table:
            raise InputError(f'{path}:{number}: a second count for {key}')
        table[key] = value

    missing = [f'{name} bank {bank} slice {slice_}' for name in INSTANCES for bank in (0, 1) for slice_ in range(4)
               if (name, bank, slice_) not in edges]
    missing += [f'lines of {name}' for name in INSTANCES if name not in accesses]
    missing += [f'trace lines of tag {tag}' for tag in range(4) if tag not in drained]
    if missing:
        raise InputError(f'{path}: no count for {", ".join(missing[:6])}{" and more" if len(missing) > 6 else ""}')
    unknown = sorted({key[0] for key in edges} | set(accesses)) != sorted(INSTANCES)
    if unknown:
        raise InputError(f'{path}: counts of instances other than {", ".join(INSTANCES)}')
    return edges, accesses, drained


def check(edges, accesses, drained):
    """Every line written is read once and drained, and each access is one edge at each slice of its bank."""
    failures = []
    print(f'{"instance":14} {"tag":>3} {"drained":>8} {"written":>8} {"read":>8} {"dropped":>8}   '
          f'{"bank 0 edges, slices 0-3":>28}   {"bank 1 edges, slices 0-3":>28}   {"sum":>6} {"wanted":>6}')
    for tag, name in enumerate(INSTANCES):
        lines = drained[tag]
        written, read, dropped, _, excluded = accesses[name]
        banks = [[edges[(name, bank, slice_)] for slice_ in range(4)] for bank in (0, 1)]
        sums = [banks[0][slice_] + banks[1][slice_] for slice_ in range(4)]
        print(f'{name:14} {tag:3d} {lines:8d} {written:8d} {read:8d} {dropped:8d}   '
              + '   '.join(''.join(f'{count:7d}' for count in bank) for bank in banks)
              + f'   {sums[0] if len(set(sums)) == 1 else "/".join(map(str, sums)):>6} {2 * lines:6d}')

        # The relation holds only for a run that leaves no line in the banks or the read-ahead buffer.
        if not written == read == lines:
            failures.append(f'{name}: {written} lines written, {read} read and {lines} drained, so the run leaves '
                            f'lines behind and the edges have no count to meet')
        for bank in (0, 1):
            if len(set(banks[bank])) != 1:
                failures.append(f'{name} bank {bank}: the slices disagree ({", ".join(map(str, banks[bank]))} edges)')
        for slice_, total in enumerate(sums):
            if total != 2 * lines:
                failures.append(f'{name} slice {slice_}: {banks[0][slice_]} + {banks[1][slice_]} = {total} edges for '
                                f'{lines} lines drained, wanted {2 * lines}')
        if excluded:
            print(f'{"":14} {excluded} cycles with scan_en or test_mode at 1 left out')
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True, help='log of the workload run with the monitors bound in')
    parser.add_argument('--exit-status', type=int, required=True, help="the run's exit status")
    args = parser.parse_args()
    try:
        edges, accesses, drained = read_log(args.log, args.exit_status)
        failures = check(edges, accesses, drained)
    except InputError as error:
        print(f'sram_edges: FAIL, {error}')
        return 1
    for failure in failures:
        print(f'  {failure}')
    if failures:
        print(f'sram_edges: FAIL, {len(failures)} mismatch{"" if len(failures) == 1 else "es"}')
        return 1
    print(f'sram_edges: PASS, every slice of the {len(INSTANCES)} instances has two edges for each line drained')
    return 0


if __name__ == '__main__':
    sys.exit(main())
