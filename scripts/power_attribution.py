#!/usr/bin/env python3
"""Standard-cell power by unit and by class, the flops clocked per cycle, and the largest register
and net groups, for the runs of one power folder (scripts/power_runs.sh with POWER_KEEP_VCD=1).

Classes: flops (internal and switching power of the flip-flops, clock pins included); logic (the
other cells of a unit); repair buffers (buffers and inverters that placement repair, timing repair
and hold fixing added, charged to the unit that drives the net they buffer); clock (clock-tree
buffers and clock gates, charged to the unit whose registers they clock, or to the trunk); leakage
of every cell, split by threshold voltage. The classes add up to the standard-cell total.
"""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_gates  # noqa: E402
import power_liberty as liberty  # noqa: E402
import power_netlist  # noqa: E402

NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'
# names that the layout tool gives to the buffers and inverters it adds
ADDED = re.compile(r'^(rebuffer|load_slew|input|output|hold|wire|split|max_cap|max_length|place|repeater|'
                   r'clkbuf|clkload|cts_|delay|fanout)\w*$', re.I)
# taps and fill, which the netlist leaves out and which draw nothing
PHYSICAL = re.compile(r'^(FILLER|TAP|PHY_EDGE|DECAP)')
# macro instances belong to the unit that owns them
MACRO_UNIT = {'u_ibuf_ram': 'u_ibuf', 'u_obuf_ram0': 'u_obuf', 'u_obuf_ram1': 'u_obuf'}
CLASSES = ('flops', 'logic', 'repair', 'clock', 'leak_R', 'leak_L', 'leak_SL')
HEADS = {'flops': 'flops', 'logic': 'logic', 'repair': 'repair bufs', 'clock': 'clock',
         'leak_R': 'leak RVT', 'leak_L': 'leak LVT', 'leak_SL': 'leak SLVT'}


class AttributionError(Exception):
    pass


def cells_report(path):
    """Internal, switching and leakage power in watts of each instance."""
    if not os.path.exists(path):
        raise AttributionError(f'missing {path}')
    rows = {}
    for line in open(path):
        match = re.match(rf'^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$', line)
        if match:
            rows[match.group(5).replace('\\', '')] = tuple(float(match.group(i)) for i in (1, 2, 3))
    if not rows:
        raise AttributionError(f'{path}: no instance lines')
    return rows


def unit_of(name):
    if name in MACRO_UNIT:
        return MACRO_UNIT[name]
    if re.match(r'^u_dram\d$', name):
        return 'u_dintl'
    if '.' in name:
        return name.split('.')[0]
    return None


def base_name(net):
    """A bus or register name without its bit index and the synthesis suffixes."""
    net = net.replace('\\', '')
    net = re.sub(r'\$_\w+_$', '', net)
    net = re.sub(r'\[\d+\]', '', net)
    net = re.sub(r'_reg$', '', net)
    return net


class Design:
    def __init__(self, netlist_path, platform, corner):
        self.netlist = power_netlist.read_netlist(netlist_path)
        used = {cell for cell, _ in self.netlist.instances.values()}
        self.library = liberty.read_cells(liberty.kit_liberty_files(platform, corner), used)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for instance, (cell_name, pins) in self.netlist.instances.items():
            cell = self.library.get(cell_name)
            outs = []
            for pin, bits in pins.items():
                if cell is None:
                    direction = 'output' if re.match(r'^(rd_out|dout|Q)', pin) else 'input'
                else:
                    direction = cell['pins'].get(pin, {}).get('direction')
                for bit in bits:
                    if direction == 'output':
                        self.driver[bit] = (instance, pin)
                        outs.append(bit)
                    elif direction == 'input':
                        self.loads[bit].append((instance, pin))
            self.outputs[instance] = outs
        for lhs, rhs in self.netlist.assigns:
            for target, source in zip(lhs, rhs):
                self.loads[source].append((None, target))
                self.driver.setdefault(target, ('assign', source))

    def cell(self, instance):
        return self.library.get(self.netlist.instances[instance][0])

    def kind(self, instance):
        cell = self.cell(instance)
        if cell is None:
            return 'macro'
        if cell['ff']:
            return 'flop'
        if cell['attrs'].get('clock_gating_integrated_cell'):
            return 'gate'
        if liberty.buffer_polarity(cell) is not None:
            return 'buffer'
        return 'logic'

    def vt(self, instance):
        match = re.search(r'_ASAP7_75t_(R|L|SL)$', self.netlist.instances[instance][0])
        if not match:
            raise AttributionError(f'{instance}: no threshold voltage in {self.netlist.instances[instance][0]}')
        return match.group(1)

    def clock_cells(self):
        """Buffers and inverters of the clock network, from the clock ports through gates."""
        found = set()
        nets = [bit for bit in ('core_clk', 'ring_clk')]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load is None:
                    nets.append(pin)
                    continue
                kind = self.kind(load)
                if kind in ('buffer', 'gate'):
                    cell = self.cell(load)
                    if kind == 'gate' and cell['pins'].get(pin, {}).get('clock_gate_clock_pin') != 'true':
                        continue
                    found.add(load)
                    nets.extend(self.outputs[load])
        return found

    def sinks(self, instance, clock):
        """Units of the registers and macros below a clock cell."""
        units = set()
        nets = list(self.outputs[instance])
        while nets:
            net = nets.pop()
            for load, pin in self.loads.get(net, []):
                if load is None:
                    nets.append(pin)
                elif load in clock:
                    nets.extend(self.outputs[load])
                else:
                    units.add(unit_of(load) or '(top)')
        return units

    def origin(self, instance):
        """The net that an added buffer carries: back through added buffers to the first other driver."""
        seen = set()
        while True:
            cell_name, pins = self.netlist.instances[instance]
            cell = self.library[cell_name]
            inputs = [bits for pin, bits in pins.items() if cell['pins'].get(pin, {}).get('direction') == 'input']
            if not inputs or not inputs[0]:
                return None, None
            net = inputs[0][0]
            source = self.driver.get(net)
            while source and source[0] == 'assign':
                net = source[1]
                source = self.driver.get(net)
            if source is None:
                return net, None
            upstream = source[0]
            if upstream in seen or not (ADDED.match(upstream) and self.kind(upstream) == 'buffer'):
                return net, upstream
            seen.add(upstream)
            instance = upstream

    def ends(self, instance):
        """The loads at the ends of an added buffer's tree."""
        found = []
        nets = list(self.outputs[instance])
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load is None:
                    nets.append(pin)
                elif ADDED.match(load) and self.kind(load) == 'buffer':
                    nets.extend(self.outputs[load])
                else:
                    found.append(load)
        return found


def label(design, net, driver, depth=4):
    """A name for a net: its register group, macro pin, port, or where the logic that drives it ends."""
    if driver is None:
        return net if net and not net.startswith('_') else '(undriven)'
    kind = design.kind(driver)
    if kind == 'flop':
        return base_name(driver)
    if kind == 'macro':
        pin = design.netlist.instances[driver][1]
        port = next((p for p, bits in pin.items() if net in bits), '?')
        return f'{driver.split(".")[0]} {driver.split(".")[-2] if "." in driver else driver} {port}'
    ends = collections.Counter()
    nets, seen = [net], set()
    for _ in range(depth):
        following = []
        for item in nets:
            if item in seen:
                continue
            seen.add(item)
            for load, pin in design.loads.get(item, []):
                if load is None:
                    following.append(pin)
                    continue
                load_kind = design.kind(load)
                if load_kind == 'flop':
                    ends[base_name(load)] += 1
                elif load_kind == 'macro':
                    ends[f'{load.split(".")[0]} macro {re.sub(r"[0-9_]+$", "", pin)}'] += 1
                else:
                    following.extend(design.outputs[load])
        nets = following
    if not ends:
        return f'{unit_of(driver) or "(top)"} logic'
    return 'to ' + ends.most_common(1)[0][0]


def net_category(design, net, driver, ends):
    if driver is not None and design.kind(driver) == 'macro':
        return 'SRAM read data'
    if any(design.kind(end) == 'macro' for end in ends):
        return 'SRAM inputs'
    if net in ('core_clk', 'ring_clk') or (driver is None and not net.startswith('u_')):
        return 'ports'
    if len(ends) > 32:
        return 'broadcast'
    return 'bus'


def attribute(design, power, clock):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    registers = collections.defaultdict(float)
    nets = collections.defaultdict(float)
    repair_groups = collections.defaultdict(float)
    origin_cache = {}
    missing = [name for name in design.netlist.instances if name not in power and design.kind(name) != 'macro']
    if missing:
        raise AttributionError(f'{len(missing)} instances without a power row, such as {missing[0]}')
    for instance, (internal, switching, leakage) in power.items():
        if instance not in design.netlist.instances:
            if PHYSICAL.match(instance):
                if internal + switching + leakage > 0:
                    raise AttributionError(f'physical cell {instance} draws power')
                continue
            raise AttributionError(f'power row for {instance}, which the netlist lacks')
        kind = design.kind(instance)
        if kind == 'macro':
            continue
        dynamic = internal + switching
        unit = unit_of(instance)
        if instance in clock:
            units = design.sinks(instance, clock)
            unit = units.pop() if len(units) == 1 else '(clock trunk)'
            cls = 'clock'
        elif kind == 'gate':
            cls = 'clock'
        elif kind == 'flop':
            cls = 'flops'
            registers[base_name(instance)] += dynamic + leakage
        elif kind == 'buffer' and ADDED.match(instance):
            cls = 'repair'
            if instance not in origin_cache:
                net, driver = design.origin(instance)
                ends = design.ends(instance)
                origin_cache[instance] = (net, driver, net_category(design, net or '', driver, ends))
            net, driver, category = origin_cache[instance]
            owner = unit_of(driver) if driver else None
            if owner is None and driver is None and net:
                owner = '(ports)'
            unit = owner or '(top)'
            repair_groups[(unit, category)] += dynamic
            if net:
                if ('label', net) not in origin_cache:
                    origin_cache[('label', net)] = label(design, net, driver)
                nets[origin_cache[('label', net)]] += dynamic
        else:
            cls = 'logic'
            for bit in design.outputs[instance]:
                if ('label', bit) not in origin_cache:
                    origin_cache[('label', bit)] = label(design, bit, instance)
                nets[origin_cache[('label', bit)]] += switching / max(len(design.outputs[instance]), 1)
        table[unit or '(top)'][cls] += dynamic
        table[unit or '(top)']['leak_' + design.vt(instance)] += leakage
    return table, registers, nets, repair_groups


def clocked_flops(design, run_dir, run, period_ps, scope):
    """Flops clocked in an average cycle, by unit: each gate's duty times its flops, ungated flops at 1."""
    start_ps, end_ps = power_gates.window_ps(os.path.join(run_dir, f'{run}.sim.log'))
    cycles = (end_ps - start_ps) / period_ps
    gates = {}
    gated = set()
    for instance in design.netlist.instances:
        if design.kind(instance) != 'gate':
            continue
        cell = design.cell(instance)
        out_pin = next(pin for pin, attrs in cell['pins'].items() if attrs.get('clock_gate_out_pin') == 'true')
        flops = []
        nets = list(design.netlist.instances[instance][1].get(out_pin, []))
        while nets:
            net = nets.pop()
            for load, pin in design.loads.get(net, []):
                if load is None:
                    nets.append(pin)
                elif design.kind(load) == 'flop':
                    flops.append(load)
                elif design.kind(load) == 'buffer':
                    nets.extend(design.outputs[load])
        gates[instance] = (out_pin, flops)
        gated.update(flops)
    vcd = os.path.join(run_dir, f'{run}.vcd')
    if not os.path.exists(vcd):
        raise AttributionError(f'missing {vcd}: run scripts/power_runs.sh with POWER_KEEP_VCD=1')
    counts = power_gates.toggles(vcd, scope.split('/'), {(g, p) for g, (p, _) in gates.items()}, start_ps, end_ps)
    clocked = collections.defaultdict(float)
    total = collections.Counter()
    for gate, (out_pin, flops) in gates.items():
        duty = counts.get((gate, out_pin), 0) / 2 / cycles
        for flop in flops:
            clocked[unit_of(flop) or '(top)'] += duty
    ring_share = period_ps / 6400.0
    for instance in design.netlist.instances:
        if design.kind(instance) != 'flop':
            continue
        unit = unit_of(instance) or '(top)'
        total[unit] += 1
        if instance not in gated:
            clocked[unit] += ring_share if unit in ('u_ring', 'u_rst_ring') else 1.0
    return clocked, total, cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--scope', default='tfec_power_tb/bench/dut')
    parser.add_argument('--period-ps', type=int, default=930)
    parser.add_argument('--clean', default='clean')
    parser.add_argument('--full', default='workload')
    parser.add_argument('--top', type=int, default=20)
    parser.add_argument('dir')
    args = parser.parse_args()

    design = Design(os.path.join(args.dir, 'netlist.v'), args.platform, 'TT')
    clock = design.clock_cells()
    if not clock:
        raise AttributionError('no clock-tree cell found from core_clk and ring_clk')
    runs = {}
    for role, run in (('clean', args.clean), ('full', args.full)):
        power = cells_report(os.path.join(args.dir, f'{run}.cells.rpt'))
        runs[role] = attribute(design, power, clock)
    clocked, flops, cycles = clocked_flops(design, args.dir, args.clean, args.period_ps, args.scope)

    out = []
    inputs = os.path.join(args.dir, 'inputs.txt')
    if os.path.exists(inputs):
        out.append('layout and parasitics (sha256, path):')
        out.extend('  ' + line.strip() for line in open(inputs) if line.strip())
    out.append(f'runs: clean = {args.clean}, full = {args.full}; TT; power in mW')
    out.append('')
    units = sorted(set(runs['clean'][0]) | set(runs['full'][0]),
                   key=lambda unit: -sum(runs['clean'][0][unit].values()))
    for role in ('clean', 'full'):
        table = runs[role][0]
        out.append(f'{role}: power by unit and class (mW)')
        out.append(f'{"unit":16s}' + ''.join(f'{HEADS[c]:>12s}' for c in CLASSES) + f'{"total":>10s}')
        sums = collections.defaultdict(float)
        for unit in units:
            row = table[unit]
            out.append(f'{unit:16s}' + ''.join(f'{1e3 * row[c]:12.3f}' for c in CLASSES)
                       + f'{1e3 * sum(row.values()):10.3f}')
            for c in CLASSES:
                sums[c] += row[c]
        out.append(f'{"all":16s}' + ''.join(f'{1e3 * sums[c]:12.3f}' for c in CLASSES)
                   + f'{1e3 * sum(sums.values()):10.3f}')
        out.append('')
    out.append('repair buffers by unit and net category (mW, clean / full)')
    keys = sorted(set(runs['clean'][3]) | set(runs['full'][3]), key=lambda key: -runs['clean'][3].get(key, 0))
    for key in keys:
        out.append(f'  {key[0]:16s} {key[1]:16s} {1e3 * runs["clean"][3].get(key, 0):8.3f} '
                   f'{1e3 * runs["full"][3].get(key, 0):8.3f}')
    out.append('')
    out.append(f'flops clocked in an average cycle of the clean run ({cycles:.0f} cycles)')
    out.append(f'{"unit":16s} {"flops":>7s} {"clocked":>9s} {"share %":>8s}')
    for unit in sorted(flops, key=lambda unit: -clocked[unit]):
        out.append(f'{unit:16s} {flops[unit]:7d} {clocked[unit]:9.1f} {100 * clocked[unit] / flops[unit]:8.1f}')
    out.append(f'{"all":16s} {sum(flops.values()):7d} {sum(clocked.values()):9.1f}')
    out.append('')
    for title, index in (('register groups (their flops)', 1),
                         ('net groups (switching of logic outputs and repair buffers, by where they end)', 2)):
        clean = runs['clean'][index]
        full = runs['full'][index]
        out.append(f'the {args.top} largest {title} by clean power (mW, clean / full)')
        for name in sorted(clean, key=lambda name: -clean[name])[:args.top]:
            out.append(f'  {name:48s} {1e3 * clean[name]:8.3f} {1e3 * full.get(name, 0):8.3f}')
        out.append('')
    sys.stdout.write('\n'.join(out))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (AttributionError, liberty.LibertyError, power_netlist.NetlistError, OSError) as error:
        print(f'power_attribution: error: {error}', file=sys.stderr)
        sys.exit(2)
