#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_liberty as liberty  # noqa: E402
import power_netlist  # noqa: E402


def clock_pin(name, cell):
    tree = liberty.parse_function(cell['ff']['clocked_on'])
    pins = liberty.function_inputs(tree)
    if len(pins) != 1:
        raise liberty.LibertyError(f'{name}: clock "{cell["ff"]["clocked_on"]}" is not one pin')
    return pins.pop()


def main():
    parser = argparse.ArgumentParser(description='share of flip-flops clocked from a clock gate through buffers and inverters only')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--top', default=None)
    parser.add_argument('--limit', type=float, default=90.0, help='least share in percent')
    parser.add_argument('netlist')
    args = parser.parse_args()

    netlist = power_netlist.read_netlist(args.netlist, args.top)
    used = {cell for cell, _ in netlist.instances.values()}
    library = liberty.read_cells(liberty.kit_liberty_files(args.platform, args.corner), used)

    # drivers of every net bit: an instance output, an input port or an assign
    drivers = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell is None:
            continue
        for pin, bits in pins.items():
            if cell['pins'].get(pin, {}).get('direction') == 'output':
                for bit in bits:
                    if bit is not None:
                        drivers[bit] = ('cell', instance, pin)
    for lhs, rhs in netlist.assigns:
        for target, source in zip(lhs, rhs):
            drivers[target] = ('assign', source)

    # cells without Liberty must be macros or cells without pins; a flop among them would be lost
    unknown = sorted({cell for cell, pins in netlist.instances.values()
                      if cell not in library and any(pins.values()) and not cell.startswith('fakeram')})
    if unknown:
        raise liberty.LibertyError(f'no Liberty for {", ".join(unknown)}')

    flops = 0
    gated = 0
    roots = collections.Counter()
    units = collections.Counter()
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = library.get(cell_name)
        if cell is None or not cell['ff']:
            continue
        flops += 1
        bits = pins.get(clock_pin(cell_name, cell), [])
        net = bits[0] if len(bits) == 1 else None
        root = 'unconnected'
        for _ in range(64):
            if net is None:
                root = 'constant or unconnected'
                break
            driver = drivers.get(net)
            if driver is None:
                root = f'port {net}' if net.split('[')[0] in netlist.ports else f'undriven net {net}'
                break
            if driver[0] == 'assign':
                net = driver[1]
                continue
            _, source, source_pin = driver
            source_cell_name = netlist.instances[source][0]
            source_cell = library[source_cell_name]
            if source_cell['attrs'].get('clock_gating_integrated_cell'):
                if source_cell['pins'][source_pin].get('clock_gate_out_pin') == 'true':
                    root = None
                else:
                    root = f'{source_cell_name} pin {source_pin}'
                break
            if liberty.buffer_polarity(source_cell) is not None:
                inputs = [pin for pin, attrs in source_cell['pins'].items() if attrs.get('direction') == 'input']
                source_bits = netlist.instances[source][1].get(inputs[0], [])
                net = source_bits[0] if len(source_bits) == 1 else None
                continue
            root = f'{source_cell_name} (not a buffer or clock gate)'
            break
        else:
            root = 'buffer loop'
        if root is None:
            gated += 1
        else:
            roots[root] += 1
            units[instance.split('.')[0] if '.' in instance else '(top)'] += 1

    if flops == 0:
        raise liberty.LibertyError(f'{args.netlist}: no flip-flops')
    share = 100.0 * gated / flops
    print(f'gated_flops: {args.netlist}')
    print(f'flip-flops {flops}')
    print(f'behind a clock gate {gated}')
    if roots:
        print('ungated by clock source:')
        for root, count in roots.most_common():
            print(f'  {count:6d}  {root}')
        print('ungated by unit:')
        for unit, count in units.most_common():
            print(f'  {count:6d}  {unit}')
    verdict = 'pass' if share >= args.limit else 'FAIL'
    print(f'gated_flop_share {share:.1f} % (at least {args.limit:.0f} %): {verdict}')
    return 0 if verdict == 'pass' else 1


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, power_netlist.NetlistError, OSError) as error:
        print(f'gated_flops: error: {error}', file=sys.stderr)
        sys.exit(2)
