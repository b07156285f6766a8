#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_liberty as liberty  # noqa: E402
import power_netlist  # noqa: E402


def window_ps(log):
    figures = {}
    for line in open(log):
        match = re.match(r'FIGURE (power_from_ns|power_to_ns) (\S+)', line)
        if match:
            figures[match.group(1)] = int(float(match.group(2)) * 1000 + 0.5)
    if len(figures) != 2:
        raise OSError(f'{log}: no power window')
    return figures['power_from_ns'], figures['power_to_ns']


def cell_power(report):
    power = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 5 and re.match(r'[0-9.]+e', fields[3]):
            power[fields[4].replace('\\', '')] = float(fields[3])
    return power


def toggles(vcd, scope, wanted, start_ps, end_ps):
    # pin variables of the instances in `wanted` directly under `scope`, then their value
    # changes inside the window
    depth = len(scope)
    path = []
    ids = {}
    with open(vcd, 'rb') as dump:
        for line in dump:
            if line.startswith(b'$enddefinitions'):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == b'$scope':
                path.append(words[2].decode())
            elif words[0] == b'$upscope':
                path.pop()
            elif words[0] == b'$var' and len(path) == depth + 1 and path[:depth] == scope:
                key = (path[depth], words[4].decode())
                if key in wanted:
                    ids.setdefault(words[3], []).append(key)
        count = collections.Counter()
        inside = False
        for line in dump:
            if line[0] == 35:
                time = int(line[1:])
                if time > end_ps:
                    break
                inside = time >= start_ps
            elif inside:
                code = line[line.index(b' ') + 1:-1] if line[0] in (98, 114) else line[1:-1]
                if code in ids:
                    count[code] += 1
    return {key: count[code] for code, keys in ids.items() for key in keys}


def main():
    parser = argparse.ArgumentParser(description='flops, enable duty and power behind each clock gate in one power run')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--scope', default='tfec_power_tb/bench/dut')
    parser.add_argument('--period-ps', type=int, default=930)
    parser.add_argument('--lines', type=int, default=60, help='gates listed, by power')
    parser.add_argument('dir', help='output directory of scripts/power_runs.sh, run with POWER_KEEP_VCD=1')
    parser.add_argument('run', help='bench run: idle, clean or workload')
    args = parser.parse_args()

    netlist = power_netlist.read_netlist(os.path.join(args.dir, 'netlist.v'))
    used = {cell for cell, _ in netlist.instances.values()}
    library = liberty.read_cells(liberty.kit_liberty_files(args.platform, args.corner), used)

    loads = collections.defaultdict(list)
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell is None:
            continue
        for pin, bits in pins.items():
            if cell['pins'].get(pin, {}).get('direction') == 'input':
                for bit in bits:
                    loads[bit].append((instance, pin))
    for lhs, rhs in netlist.assigns:
        for target, source in zip(lhs, rhs):
            loads[source].append((None, target))

    # each gate's flip-flops and clock buffers, through buffers, inverters and assigns
    gates = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell is None or not cell['attrs'].get('clock_gating_integrated_cell'):
            continue
        out_pin = next(pin for pin, attrs in cell['pins'].items() if attrs.get('clock_gate_out_pin') == 'true')
        flops, tree = [], []
        nets = list(pins.get(out_pin, []))
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                if load is None:
                    nets.append(pin)
                    continue
                load_cell = library[netlist.instances[load][0]]
                if load_cell['ff']:
                    flops.append(load)
                elif liberty.buffer_polarity(load_cell) is not None:
                    tree.append(load)
                    output = next(p for p, a in load_cell['pins'].items() if a.get('direction') == 'output')
                    nets.extend(netlist.instances[load][1].get(output, []))
        gates[instance] = (out_pin, flops, tree)

    start_ps, end_ps = window_ps(os.path.join(args.dir, f'{args.run}.sim.log'))
    cycles = (end_ps - start_ps) / args.period_ps
    wanted = set()
    for gate, (out_pin, flops, _) in gates.items():
        wanted.add((gate, out_pin))
        for flop in flops:
            output = next(p for p, a in library[netlist.instances[flop][0]]['pins'].items()
                          if a.get('direction') == 'output')
            wanted.add((flop, output))
    counts = toggles(os.path.join(args.dir, f'{args.run}.vcd'), args.scope.split('/'), wanted, start_ps, end_ps)
    power = cell_power(os.path.join(args.dir, f'{args.run}.cells.rpt'))

    rows = []
    for gate, (out_pin, flops, tree) in gates.items():
        edges = counts.get((gate, out_pin), 0) / 2
        changes = 0
        for flop in flops:
            output = next(p for p, a in library[netlist.instances[flop][0]]['pins'].items()
                          if a.get('direction') == 'output')
            changes += counts.get((flop, output), 0)
        clocked = edges * len(flops)
        milliwatts = 1e3 * sum(power.get(name, 0.0) for name in [gate] + flops + tree)
        rows.append((milliwatts, gate, len(flops), 100.0 * edges / cycles,
                     100.0 * changes / clocked if clocked else 0.0))
    rows.sort(reverse=True)

    print(f'power_gates: run {args.run}, {cycles:.0f} cycles, {len(rows)} clock gates')
    print('mW: the gate, its clock buffers and its flip-flops; duty: cycles with the clock open;')
    print('changes: flip-flop outputs that change per clock edge received')
    print(f'{"gate":52s} {"flops":>5s} {"mW":>7s} {"duty %":>7s} {"changes %":>9s}')
    for milliwatts, gate, flops, duty, changes in rows[:args.lines]:
        print(f'{gate:52s} {flops:5d} {milliwatts:7.3f} {duty:7.1f} {changes:9.1f}')
    total = sum(row[0] for row in rows)
    print(f'all gates: {sum(row[2] for row in rows)} flip-flops, {total:.3f} mW')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, power_netlist.NetlistError, OSError) as error:
        print(f'power_gates: error: {error}', file=sys.stderr)
        sys.exit(2)
