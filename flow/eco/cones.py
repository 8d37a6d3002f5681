#!/usr/bin/env python3
"""Fan-in cones of the changed and new registers of a patched netlist, as a patch for the layout."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / 'scripts'))
from scan_shift import Failure, lef_directions, read_netlists  # noqa: E402

SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG)\w*_ASAP7')


class Design:
    def __init__(self, path, directions, top):
        modules = read_netlists([path], directions)
        if top not in modules:
            raise Failure(f'{path}: no module {top}')
        self.module = modules[top]

    def is_boundary(self, name):
        cell = self.module.instances[name][0]
        return SEQUENTIAL.match(cell) or not cell.endswith(('_ASAP7_75t_L', '_ASAP7_75t_R', '_ASAP7_75t_SL'))

    def registers(self):
        return sorted(name for name, (cell, _) in self.module.instances.items()
                      if SEQUENTIAL.match(cell) and not cell.startswith('ICG'))

    def driver(self, net):
        if net in self.module.drivers:
            return self.module.drivers[net]
        if self.module.ports.get(net) == 'input':
            return None
        raise Failure(f'net {net} has no driver')

    def inputs(self, name):
        return [(pin, nets[0]) for pin, nets in sorted(self.module.instances[name][1].items())
                if nets and self.module.drivers.get(nets[0]) != (name, pin)]

    def cone(self, net):
        """Combinational instances behind the net, and the boundary nets where it starts."""
        gates = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver(current)
            if source is None or self.is_boundary(source[0]):
                leaves.add(current)
                continue
            gates.append(source[0])
            stack += [input_net for _, input_net in self.inputs(source[0])]
        return gates, leaves


def tcl_list(items):
    return '{' + ' '.join('{' + ' '.join(str(word) for word in item) + '}' for item in items) + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--base', required=True, help='netlist of the release')
    parser.add_argument('--patched', required=True, help='netlist of the changed RTL')
    parser.add_argument('--registers', required=True, help='patterns of the registers whose logic changed')
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--top', required=True)
    parser.add_argument('--prefix', required=True, help='name prefix of the new cells and nets')
    parser.add_argument('--tcl', required=True, help='patch for the layout script')
    parser.add_argument('--report', required=True, help='summary in JSON')
    args = parser.parse_args()

    try:
        patterns = [line.split('#')[0].strip() for line in open(args.registers)]
        patterns = [pattern for pattern in patterns if pattern]
        if not patterns:
            raise Failure(f'{args.registers} names no register')
        directions = lef_directions(args.lef)
        base = Design(args.base, directions, args.top)
        patched = Design(args.patched, directions, args.top)
        base_registers = set(base.registers())
        patched_registers = patched.registers()
        removed = sorted(base_registers - set(patched_registers))
        if removed:
            raise Failure(f'registers of the release are gone: {removed[:10]}')
        added = [name for name in patched_registers if name not in base_registers]
        changed = [name for name in patched_registers if name in base_registers
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        unmatched = [pattern for pattern in patterns
                     if not any(fnmatch.fnmatchcase(name, pattern) for name in patched_registers)]
        if unmatched:
            raise Failure(f'no register matches {unmatched}')

        # cones of the changed and added registers, each gate copied once
        gates = []
        known = set()
        leaves = set()
        roots = {}
        for name in changed + added:
            cone_gates, cone_leaves = patched.cone(patched.module.instances[name][1]['D'][0])
            for gate in cone_gates:
                roots.setdefault(gate, []).append(name)
                if gate not in known:
                    known.add(gate)
                    gates.append(gate)
            leaves |= cone_leaves

        new_nets = {}

        def reference(net):
            source = patched.driver(net)
            if source is None:
                return ('port', net)
            name, pin = source
            if name in known or name in added:
                if net not in new_nets:
                    new_nets[net] = f'{args.prefix}_n{len(new_nets) + 1}'
                return ('new', new_nets[net])
            return ('inst', name, pin)

        cells = []
        pins = []
        names = {}
        for index, gate in enumerate(gates, 1):
            cell, connections = patched.module.instances[gate]
            names[gate] = f'{args.prefix}_g{index}'
            cells.append((names[gate], cell))
            for pin, nets in sorted(connections.items()):
                if nets:
                    pins.append((names[gate], pin) + reference(nets[0]))
        flops = []
        for name in added:
            cell, connections = patched.module.instances[name]
            flops.append((name, cell) + reference(connections['QN'][0]))
            pins.append((name, 'D') + reference(connections['D'][0]))
        rewired = [(name, 'D') + reference(patched.module.instances[name][1]['D'][0]) for name in changed]

        # Each new cell goes near the changed registers that it feeds; a new flop near those
        # whose cones start at it.
        near = []
        for name in added:
            out = patched.module.instances[name][1]['QN'][0]
            loads = [register for register in changed
                     if out in patched.cone(patched.module.instances[register][1]['D'][0])[1]]
            near.append((name,) + tuple(loads[:8]))
        placement = []
        for gate in gates:
            placement.append((names[gate],) + tuple(root for root in roots[gate] if root in changed)[:8])

        with open(args.tcl, 'w') as out:
            out.write(f'# Generated by flow/eco/cones.py from {args.base} and {args.patched}; do not edit\n')
            out.write(f'set eco_cells {tcl_list(cells)}\n')
            out.write(f'set eco_pins {tcl_list(pins)}\n')
            out.write(f'set eco_flops {tcl_list(flops)}\n')
            out.write(f'set eco_rewired {tcl_list(rewired)}\n')
            out.write(f'set eco_near {tcl_list(near)}\n')
            out.write(f'set eco_placement {tcl_list(placement)}\n')
        summary = {
            'changed_registers': changed,
            'added_registers': added,
            'cone_gates': len(gates),
            'cone_leaves': len(leaves),
            'new_nets': len(new_nets),
        }
        with open(args.report, 'w') as out:
            json.dump(summary, out, indent=1)
        print(f'cones: {len(changed)} registers changed, {len(added)} added, {len(gates)} gates in their cones, '
              f'{len(new_nets)} new nets, {len(leaves)} boundary nets')
    except (Failure, OSError) as failure:
        print(f'cones: FAIL {failure}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
