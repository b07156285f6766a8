#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_liberty as liberty  # noqa: E402
import power_netlist  # noqa: E402


def pins_by_direction(cell, direction):
    return [name for name, pin in cell['pins'].items() if pin.get('direction') == direction]


def port_list(cell):
    ports = []
    for name in pins_by_direction(cell, 'input'):
        ports.append(f'  input  logic {name}')
    for name in pins_by_direction(cell, 'output'):
        ports.append(f'  output logic {name}')
    return ports


def module_text(name, ports, body):
    if not ports:
        return '\n'.join([f'module {name} ();'] + body + ['endmodule', ''])
    return '\n'.join([f'module {name} (', ',\n'.join(ports), ');'] + body + ['endmodule', ''])


def clock_gate_model(name, cell):
    # latch open while CLK is low, GCLK = CLK and the latched enable, so GCLK cannot glitch
    kind = cell['attrs'].get('clock_gating_integrated_cell', '')
    if kind != 'latch_posedge_precontrol':
        raise liberty.LibertyError(f'{name}: clock gate of kind "{kind}" has no model')
    pins = cell['pins']
    clock = [pin for pin, attrs in pins.items() if attrs.get('clock_gate_clock_pin') == 'true']
    enable = [pin for pin, attrs in pins.items() if attrs.get('clock_gate_enable_pin') == 'true']
    test = [pin for pin, attrs in pins.items() if attrs.get('clock_gate_test_pin') == 'true']
    out = [pin for pin, attrs in pins.items() if attrs.get('clock_gate_out_pin') == 'true']
    if len(clock) != 1 or len(enable) != 1 or len(test) > 1 or len(out) != 1:
        raise liberty.LibertyError(f'{name}: clock gate pins not understood')
    opens = ' | '.join(enable + test)
    body = [
        '  logic enable_latched;',
        '  always_latch begin',
        f'    if (!{clock[0]}) enable_latched = {opens};',
        '  end',
        f'  assign {out[0]} = {clock[0]} & enable_latched;',
    ]
    return module_text(name, port_list(cell), body)


def edge(expression, name):
    tree = liberty.parse_function(expression)
    if tree[0] == 'id':
        return f'posedge {tree[1]}'
    if tree[0] == 'not' and tree[1][0] == 'id':
        return f'negedge {tree[1][1]}'
    raise liberty.LibertyError(f'{name}: clock "{expression}" is not a pin or its inverse')


def state_names(group):
    names = [var for var in group['vars'] if var]
    if len(names) != 2:
        raise liberty.LibertyError('state group without two variables')
    return names


def outputs_body(name, cell, body):
    for pin in pins_by_direction(cell, 'output'):
        function = cell['pins'][pin].get('function') or cell['pins'][pin].get('state_function')
        if not function:
            raise liberty.LibertyError(f'{name}: output {pin} has no function')
        body.append(f'  assign {pin} = {liberty.to_verilog(liberty.parse_function(function))};')


def flop_model(name, cell):
    group = cell['ff']
    if 'clear' in group or 'preset' in group:
        raise liberty.LibertyError(f'{name}: flip-flops with clear or preset have no model')
    state, inverse = state_names(group)
    next_state = liberty.to_verilog(liberty.parse_function(group['next_state']))
    body = [
        f'  logic {state};',
        f'  logic {inverse};',
        f'  always_ff @({edge(group["clocked_on"], name)}) {state} <= {next_state};',
        f'  assign {inverse} = ~{state};',
    ]
    outputs_body(name, cell, body)
    return module_text(name, port_list(cell), body)


def latch_model(name, cell):
    group = cell['latch']
    if 'clear' in group or 'preset' in group:
        raise liberty.LibertyError(f'{name}: latches with clear or preset have no model')
    state, inverse = state_names(group)
    enable = liberty.to_verilog(liberty.parse_function(group['enable']))
    data = liberty.to_verilog(liberty.parse_function(group['data_in']))
    body = [
        f'  logic {state};',
        f'  logic {inverse};',
        '  always_latch begin',
        f'    if ({enable}) {state} = {data};',
        '  end',
        f'  assign {inverse} = ~{state};',
    ]
    outputs_body(name, cell, body)
    return module_text(name, port_list(cell), body)


def combinational_model(name, cell):
    if cell['statetable']:
        raise liberty.LibertyError(f'{name}: state table cells other than clock gates have no model')
    body = []
    outputs_body(name, cell, body)
    if any(pin.get('kind') == 'bus' for pin in cell['pins'].values()):
        raise liberty.LibertyError(f'{name}: bus pins on a standard cell')
    return module_text(name, port_list(cell), body)


def model(name, cell):
    if cell['attrs'].get('clock_gating_integrated_cell'):
        return clock_gate_model(name, cell)
    if cell['ff']:
        return flop_model(name, cell)
    if cell['latch']:
        return latch_model(name, cell)
    return combinational_model(name, cell)


def main():
    # the kit's Verilog models rely on UDPs, which Verilator does not run
    parser = argparse.ArgumentParser(description='functional models of the cells of netlists, from Liberty')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--corner', default='TT')
    parser.add_argument('--macro-model', action='append', default=[],
                        help='a model file whose modules stand for macros')
    parser.add_argument('--out', required=True)
    parser.add_argument('netlists', nargs='+')
    args = parser.parse_args()

    used = set()
    connected = set()
    for path in args.netlists:
        for cell, has_pins in power_netlist.used_cells(path).items():
            used.add(cell)
            if has_pins:
                connected.add(cell)
    macros = set()
    for path in args.macro_model:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'module':
                    macros.add(words[1].rstrip('(;'))
    wanted = used - macros
    library = liberty.read_cells(liberty.kit_liberty_files(args.platform, args.corner), wanted)
    # taps and other cells without Liberty are accepted only while no instance has a connection
    missing = sorted((wanted - set(library)) & connected)
    if missing:
        print(f'power_cell_models: no Liberty cell for {", ".join(missing)}', file=sys.stderr)
        return 1
    physical = sorted(wanted - set(library))

    texts = [model(name, library[name]) for name in sorted(set(library))]
    texts += [f'module {name} ();\nendmodule\n' for name in physical]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(texts))
    print(f'power_cell_models: {len(library)} cell models, {len(physical)} without pins, '
          f'{len(used & macros)} macros from their own models')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (liberty.LibertyError, power_netlist.NetlistError) as error:
        print(f'power_cell_models: {error}', file=sys.stderr)
        sys.exit(1)
