#!/usr/bin/env python3
"""Standard-cell power of a routed layout split down to causes: hold buffers by the clock branches of
their paths, repair buffers by net group, the clock tree above and below its clock gates, the clock
gates' distances, flip-flops clocked per cycle by unit and register group, and SRAM accesses per cycle.

Usage: scripts/power_causes.py POWER_DIR FLOW_DIR [-o REPORT] [--excerpt FILE --label TEXT]

POWER_DIR is a power folder of scripts/power_runs.sh run with POWER_KEEP_VCD=1 on the routed layout
(layout.def, layout.spef, RUN.cells.rpt, RUN.power.rpt, RUN.sim.log and RUN.vcd of the clean and
full-load runs). FLOW_DIR is the flow folder of the same layout (final/TOP.odb, final/TOP.def; the
stage logs cts/cts.log, route/route.log, final/final.log for the hold-repair counts). The layout tool
(flow/power_causes.tcl) gives the clock arrivals at FF and SS, the early path through each hold
buffer at FF, and the clock-only power of each clock gate and flip-flop at TT.

Every figure comes from an input that was read and checked; a missing, truncated or unparsed input
stops the script with a message and exit code 2.
"""
import argparse
import collections
import hashlib
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
sys.path.insert(0, HERE)
import power_liberty as liberty  # noqa: E402

NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'
# names that the layout tool gives to the cells it adds outside the clock tree
HOLD = re.compile(r'^hold\w*$')
REPAIR = re.compile(r'^(rebuffer|split|remap|input|output|load_slew|wire|max_cap|max_length|repeater|fanout|'
                    r'place|buffer|rsz|gain)\w*$', re.I)
# taps, fill and decaps: no signal pins, no power
PHYSICAL = re.compile(r'^(FILLER|TAPCELL|DECAP|PHY_EDGE|FILL)', re.I)
BROADCAST = 32          # a repaired net with more ends than this is a broadcast
RARE_DUTY = 0.10        # clock gates open in fewer clean cycles than this are enabled rarely
MACRO_FAMILY = {'wd_in': 'write data', 'w_mask_in': 'write data', 'addr_in': 'address and control',
                'ce_in': 'address and control', 'we_in': 'address and control', 'rd_out': 'read data'}


class CausesError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise CausesError(f'missing input {path}')
    if os.path.getsize(path) == 0:
        raise CausesError(f'empty input {path}')
    return path


def clean_name(name):
    return name.replace('\\', '')


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 22), b''):
            digest.update(block)
    return digest.hexdigest()


def unit_of(name):
    """The unit of a hierarchical instance name; None for a top-level name."""
    if '.' not in name:
        return None
    return name.split('.')[0]


def base_name(name):
    """A register group: the instance name without bit indices and synthesis suffixes."""
    name = re.sub(r'\$_\w+_$', '', name)
    name = re.sub(r'\[\d+\]', '', name)
    return re.sub(r'_reg$', '', name)


def macro_label(name):
    return re.sub(r'(\.u_dram)?\.u_mem$', '', name)


# ---------------------------------------------------------------------------------------------- inputs

def read_cells_report(path, power_rpt):
    """Internal, switching and leakage power (W) of each instance; the sum must match the run's report."""
    need(path)
    rows = {}
    pattern = re.compile(rf'^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rows[clean_name(match.group(5))] = (float(match.group(1)), float(match.group(2)),
                                                    float(match.group(3)))
    if not rows:
        raise CausesError(f'{path}: no instance lines')
    groups = {}
    need(power_rpt)
    for line in open(power_rpt):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ('Total', 'Macro', 'Sequential', 'Combinational', 'Clock'):
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                continue
    if 'Total' not in groups or 'Macro' not in groups:
        raise CausesError(f'{power_rpt}: no Total and Macro rows')
    expected = groups['Total'] - groups['Macro']
    found = sum(sum(row) for row in rows.values())
    if expected <= 0 or abs(found - expected) > 2e-3 * expected:
        raise CausesError(f'{path}: instance rows add up to {1e3 * found:.4f} mW, {power_rpt} gives '
                          f'{1e3 * expected:.4f} mW of standard cells: truncated or from another run')
    return rows, expected


def read_window(log):
    need(log)
    figures = {}
    for line in open(log):
        match = re.match(r'FIGURE (power_from_ns|power_to_ns) (\S+)', line)
        if match:
            figures[match.group(1)] = int(round(float(match.group(2)) * 1000))
    if len(figures) != 2 or figures['power_to_ns'] <= figures['power_from_ns']:
        raise CausesError(f'{log}: no power window (FIGURE power_from_ns / power_to_ns)')
    return figures['power_from_ns'], figures['power_to_ns']


def read_lef_sizes(platform):
    sizes = {}
    lefs = [os.path.join(platform, 'lef', f'asap7sc7p5t_28_{vt}_1x_220121a.lef') for vt in ('R', 'L', 'SL')]
    lefs += [os.path.join(platform, 'lef', name) for name in ('fakeram7_64x256.lef', 'fakeram7_256x256.lef')]
    for path in lefs:
        need(path)
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE' and words[2] == 'BY':
                sizes[macro] = (float(words[1]), float(words[3].rstrip(';')))
                macro = None
    if not sizes:
        raise CausesError(f'no cell sizes in the LEF files under {platform}')
    return sizes


class Layout:
    """Components, ports and nets of a DEF: placement, connections and routed wire length."""

    def __init__(self, path, sizes):
        need(path)
        self.comps = {}      # name -> (master, x um, y um): the cell's centre
        self.ports = {}      # name -> (x um, y um)
        self.nets = {}       # name -> [(instance or None for a port, pin)]
        self.wire = {}       # name -> routed length (um)
        self.pins = collections.defaultdict(dict)   # instance -> {pin: net}
        self.port_net = {}
        self.port_dir = {}
        self._read(path, sizes)

    def _read(self, path, sizes):
        dbu = None
        section = None
        statement = []
        seen_end = set()
        with open(path) as handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == 'UNITS' and 'MICRONS' in words:
                        dbu = float(words[words.index('MICRONS') + 1].rstrip(';'))
                    elif words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                        if dbu is None:
                            raise CausesError(f'{path}: no UNITS DISTANCE MICRONS before {words[0]}')
                        section = words[0]
                        statement = []
                    continue
                stripped = line.strip()
                if stripped.startswith('END ') and stripped.split()[1] == section:
                    if statement:
                        raise CausesError(f'{path}: statement not closed before END {section}')
                    seen_end.add(section)
                    section = None
                    continue
                statement.append(stripped)
                if stripped.endswith(';'):
                    text = ' '.join(statement)
                    statement = []
                    if section == 'NETS':
                        self._net(text, dbu)
                    else:
                        self._statement(section, text, dbu, sizes, path)
        for needed in ('COMPONENTS', 'PINS', 'NETS'):
            if needed not in seen_end:
                raise CausesError(f'{path}: no complete {needed} section (truncated?)')
        if not self.comps or not self.nets:
            raise CausesError(f'{path}: no components or nets')

    POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    PATCH = re.compile(r'(RECT|VIRTUAL)\s*\([^)]*\)')
    CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')

    def _net(self, text, dbu):
        words = text.split(None, 2)
        if len(words) < 2 or words[0] != '-':
            return
        net = clean_name(words[1])
        rest = words[2] if len(words) > 2 else ''
        cut = rest.find('+')
        connections, routing = (rest[:cut], rest[cut:]) if cut >= 0 else (rest, '')
        pins = self.nets.setdefault(net, [])
        for inst, pin in self.CONNECTION.findall(connections):
            if inst == 'PIN':
                pins.append((None, clean_name(pin)))
                self.port_net[clean_name(pin)] = net
            else:
                inst = clean_name(inst)
                pins.append((inst, pin))
                self.pins[inst][pin] = net
        length = 0
        for segment in re.split(r'\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b', routing)[1:]:
            last = None
            for x, y in self.POINT.findall(self.PATCH.sub(' ', segment)):
                if last is None:
                    last = (int(x), int(y))
                    continue
                nx = last[0] if x == '*' else int(x)
                ny = last[1] if y == '*' else int(y)
                length += abs(nx - last[0]) + abs(ny - last[1])
                last = (nx, ny)
        self.wire[net] = length / dbu

    def _statement(self, section, text, dbu, sizes, path):
        words = text.split()
        if len(words) < 2 or words[0] != '-':
            return
        if section == 'COMPONENTS':
            name, master = clean_name(words[1]), words[2]
            match = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', text)
            if not match:
                raise CausesError(f'{path}: component {name} is not placed')
            width, height = sizes.get(master, (0.0, 0.0))
            orient = match.group(3)
            if orient in ('E', 'W', 'FE', 'FW'):
                width, height = height, width
            self.comps[name] = (master, int(match.group(1)) / dbu + width / 2, int(match.group(2)) / dbu + height / 2)
        else:
            name = clean_name(words[1])
            match = re.search(r'\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
            if match:
                self.ports[name] = (int(match.group(1)) / dbu, int(match.group(2)) / dbu)
            match = re.search(r'\+\s*DIRECTION\s+(\w+)', text)
            if match:
                self.port_dir[name] = match.group(1).lower()


def read_spef_caps(path):
    """Wire capacitance (fF, coupling included) of each net of a SPEF."""
    need(path)
    names = {}
    caps = {}
    unit = None
    scale = {'F': 1e15, 'PF': 1e3, 'FF': 1.0, 'NF': 1e6}
    with open(path) as handle:
        for line in handle:
            if line.startswith('*C_UNIT'):
                words = line.split()
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith('*D_NET'):
                words = line.split()
                if len(words) < 3:
                    raise CausesError(f'{path}: unparsed line {line.strip()}')
                name = words[1]
                caps[clean_name(names.get(name, name))] = float(words[2])
            elif line.startswith('*') and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None or not caps:
        raise CausesError(f'{path}: no *C_UNIT or no *D_NET')
    return {net: cap * unit for net, cap in caps.items()}


# ------------------------------------------------------------------------------------------- the design

class Design:
    def __init__(self, layout, library, macros):
        self.layout = layout
        self.library = library
        self.macros = macros
        self.kinds = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        unknown = set()
        for name, (master, _, _) in layout.comps.items():
            if master in macros:
                self.kinds[name] = 'macro'
            elif master in library:
                cell = library[master]
                if cell['ff']:
                    self.kinds[name] = 'flop'
                elif cell['attrs'].get('clock_gating_integrated_cell'):
                    self.kinds[name] = 'gate'
                elif liberty.buffer_polarity(cell) is not None:
                    self.kinds[name] = 'buffer'
                else:
                    self.kinds[name] = 'logic'
            elif PHYSICAL.match(master):
                self.kinds[name] = 'physical'
            else:
                unknown.add(master)
        if unknown:
            raise CausesError(f'cells without a Liberty view: {", ".join(sorted(unknown)[:5])}')
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst is None:
                    if layout.port_dir.get(pin) == 'input':
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == 'output':
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                elif direction == 'input':
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def direction(self, inst, pin):
        master = self.layout.comps[inst][0]
        cell = self.macros.get(master) or self.library.get(master)
        if cell is None:
            return None
        attrs = cell['pins'].get(pin) or cell['pins'].get(re.sub(r'\[\d+\]$', '', pin))
        return attrs.get('direction') if attrs else None

    def cell(self, inst):
        return self.library.get(self.layout.comps[inst][0])

    def master(self, inst):
        return self.layout.comps[inst][0]

    def xy(self, inst):
        if inst in self.layout.comps:
            return self.layout.comps[inst][1:]
        return self.layout.ports[inst]

    def clock_pin(self, inst):
        cell = self.library.get(self.master(inst))
        if cell and cell['ff']:
            clocked = cell['ff'].get('clocked_on', '')
            names = liberty.function_inputs(liberty.parse_function(clocked)) if clocked else set()
            if len(names) != 1:
                raise CausesError(f'{self.master(inst)}: no single clock pin in clocked_on "{clocked}"')
            return names.pop()
        if cell and cell['attrs'].get('clock_gating_integrated_cell'):
            return next(p for p, a in cell['pins'].items() if a.get('clock_gate_clock_pin') == 'true')
        if self.kinds.get(inst) == 'macro':
            return 'clk'
        return None

    def gate_out(self, inst):
        cell = self.cell(inst)
        return next(p for p, a in cell['pins'].items() if a.get('clock_gate_out_pin') == 'true')

    def gate_enable(self, inst):
        cell = self.cell(inst)
        return next(p for p, a in cell['pins'].items() if a.get('clock_gate_enable_pin') == 'true')


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Clock:
    """The clock network from the clock ports: nets with their root and the gate above them."""

    def __init__(self, design, roots):
        self.net = {}            # net -> (root port, gate above or None)
        self.buffers = {}        # buffer -> its input net
        self.gates = {}          # gate -> its clock input net
        self.flops = {}          # flop -> its clock net
        self.macros = {}         # macro -> its clock net
        self.parent = {}         # clock cell -> the clock cell or port that drives its input net
        todo = []
        for root in roots:
            net = design.layout.port_net.get(root)
            if net is None:
                raise CausesError(f'no net on clock port {root}')
            self.net[net] = (root, None)
            todo.append(net)
        while todo:
            net = todo.pop()
            root, gate = self.net[net]
            source = design.driver.get(net, (None, None))[0]
            for load, pin in design.loads.get(net, []):
                if load is None:
                    continue
                kind = design.kinds[load]
                if kind == 'buffer':
                    self.buffers[load] = net
                    self.parent[load] = source
                    for out in design.outputs[load]:
                        if out not in self.net:
                            self.net[out] = (root, gate)
                            todo.append(out)
                elif kind == 'gate' and pin == design.clock_pin(load):
                    self.gates[load] = net
                    self.parent[load] = source
                    for out in design.outputs[load]:
                        if out not in self.net:
                            self.net[out] = (root, load)
                            todo.append(out)
                elif kind == 'flop' and pin == design.clock_pin(load):
                    self.flops[load] = net
                elif kind == 'macro' and pin == 'clk':
                    self.macros[load] = net
        self.design = design
        # the clock cells below each clock cell
        self.children = collections.defaultdict(list)
        for cell, parent in self.parent.items():
            self.children[parent].append(cell)

    def branch(self, inst):
        """The clock gate or clock buffer that drives the clock pin of a register or macro."""
        net = self.flops.get(inst) or self.macros.get(inst)
        if net is None:
            return None
        return self.design.driver.get(net, (None, None))[0]

    def drives_clock_cells(self, inst):
        return bool(self.children.get(inst))


# --------------------------------------------------------------------------------------------- the VCD

def vcd_scan(path, scope, wanted, srams, start_ps, end_ps):
    """Rising edges inside [start, end) of the 1-bit variables `wanted` ({(scope, var)}) of a dump, and for
    each SRAM ({name: (clock key, chip-enable key, write-enable key)}) the rising clock edges with the chip
    enable high just before, and those with both enables high. Returns (rises, {name: (ce, writes)}, missing)."""
    need(path)
    depth = len(scope)
    path_stack = []
    ids = collections.defaultdict(list)
    with open(path, 'rb') as dump:
        for line in dump:
            if line.startswith(b'$enddefinitions'):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == b'$scope':
                path_stack.append(words[2].decode())
            elif words[0] == b'$upscope':
                path_stack.pop()
            elif words[0] == b'$var' and path_stack[:depth] == scope and len(path_stack) in (depth, depth + 1):
                key = (path_stack[depth] if len(path_stack) > depth else '', words[4].decode())
                if key in wanted:
                    ids[words[3]].append(key)
        else:
            raise CausesError(f'{path}: no $enddefinitions')
        code_of = {key: code for code, keys in ids.items() for key in keys}
        missing = wanted - set(code_of)
        watched = set(ids)
        by_clock = collections.defaultdict(list)
        enables = set()
        for name, (clock, ce, we) in srams.items():
            if clock in code_of and ce in code_of and we in code_of:
                by_clock[code_of[clock]].append((name, code_of[ce], code_of[we]))
                enables.update((code_of[ce], code_of[we]))
        enables = list(enables)
        state = {}
        before = {}
        rises = collections.Counter()
        accesses = collections.defaultdict(lambda: [0, 0])
        inside = False
        last_time = -1
        for line in dump:
            head = line[0]
            if head == 35:
                last_time = int(line[1:])
                if last_time >= end_ps:
                    break
                inside = last_time >= start_ps
                for code in enables:
                    before[code] = state.get(code)
                continue
            if head == 49 or head == 48 or head == 120 or head == 122:
                code = line[1:].rstrip()
                if code in watched:
                    old = state.get(code)
                    state[code] = head
                    if inside and head == 49 and old == 48:
                        rises[code] += 1
                        for name, ce, we in by_clock.get(code, ()):
                            if before.get(ce) == 49:
                                accesses[name][0] += 1
                                if before.get(we) == 49:
                                    accesses[name][1] += 1
        if last_time < end_ps:
            raise CausesError(f'{path}: the dump ends at {last_time} ps, before the window end {end_ps} ps (truncated?)')
    result = {key: rises[code] for code, keys in ids.items() for key in keys}
    return result, {name: tuple(accesses[name]) for name in srams}, missing


# ------------------------------------------------------------------------------------ the layout tool

def run_layout_tool(args, work, corner, hold=False, power=False):
    out = os.path.join(work, f'{corner}.txt')
    env = dict(os.environ)
    env.update(FLOW_CORNER=corner, FLOW_IN=args.odb, FLOW_SPEF=args.spef, FLOW_SDC=args.sdc, FLOW_OUT=out,
               FLOW_THREADS=str(args.threads), FLOW_HOLD_PATTERN='hold*' if hold else '',
               FLOW_CLOCK_POWER='1' if power else '0')
    env.setdefault('FLOW_HOME', '/opt/orfs/flow')
    log = os.path.join(work, f'{corner}.log')
    with open(log, 'w') as handle:
        code = subprocess.call(args.layout_tool.split() + [os.path.join(REPO, 'flow', 'power_causes.tcl')],
                               cwd=REPO, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.exists(out):
        tail = open(log).read().splitlines()[-8:]
        raise CausesError(f'layout tool at {corner} failed (exit {code}):\n  ' + '\n  '.join(tail))
    lines = open(out).read().splitlines()
    if not lines or lines[-1] != 'end':
        raise CausesError(f'{out}: incomplete output of the layout tool')
    result = {'arrival': {}, 'hold': {}, 'power': None}
    for line in lines:
        words = line.split()
        if words[0] == 'arrival' and len(words) == 4:
            result['arrival'][words[1]] = (float(words[2]), float(words[3]))
        elif words[0] == 'hold' and len(words) == 5:
            result['hold'][words[1]] = (words[2], words[3], float(words[4]))
        elif words[0] == 'power' and len(words) == 3:
            result['power'] = (words[1], words[2])
    if not result['arrival']:
        raise CausesError(f'{out}: no clock arrivals')
    return result


def read_instance_power(path):
    need(path)
    rows = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 5 and re.match(NUMBER + '$', fields[0]) and re.match(NUMBER + '$', fields[3]):
            rows[clean_name(fields[4])] = (float(fields[0]), float(fields[1]), float(fields[2]))
    if not rows:
        raise CausesError(f'{path}: no instance lines')
    return rows


def hold_counts(flow_dir):
    """Hold buffers that each stage's log says it inserted."""
    counts = {}
    for stage, log in (('cts', 'cts/cts.log'), ('route', 'route/route.log'), ('final', 'final/final.log')):
        path = os.path.join(flow_dir, log)
        if not os.path.exists(path):
            counts[stage] = None
            continue
        counts[stage] = sum(int(n) for n in re.findall(r'Inserted (\d+) hold buffers', open(path).read()))
    return counts


# ------------------------------------------------------------------------------------------- the report

def mw(watts):
    return 1e3 * watts


def percentiles(values):
    if not values:
        return 'none'
    values = sorted(values)

    def at(share):
        return values[min(len(values) - 1, int(round(share * (len(values) - 1))))]
    return (f'min {values[0]:6.1f}  p25 {at(0.25):6.1f}  median {at(0.5):6.1f}  p75 {at(0.75):6.1f}  '
            f'p90 {at(0.9):6.1f}  max {values[-1]:6.1f}  mean {statistics.mean(values):6.1f}')


def histogram(values, edges):
    counts = []
    for low, high in zip(edges, edges[1:] + [math.inf]):
        counts.append(sum(1 for v in values if low <= v < high))
    labels = [f'{low:g}-{high:g}' if high != math.inf else f'>={low:g}' for low, high in zip(edges, edges[1:] + [math.inf])]
    return '  '.join(f'{label}: {count}' for label, count in zip(labels, counts))


class Report:
    def __init__(self):
        self.lines = []
        self.excerpt = []

    def add(self, text='', excerpt=True):
        self.lines.append(text)
        if excerpt:
            self.excerpt.append(text)


def analyse(args):
    t0 = time.time()
    power_dir, flow_dir = args.power_dir, args.flow_dir
    if not os.path.isdir(power_dir):
        raise CausesError(f'no power folder {power_dir}')
    if not os.path.isdir(flow_dir):
        raise CausesError(f'no flow folder {flow_dir}')
    runs = {'clean': args.clean, 'full': args.full}
    files = {}
    for role, run in runs.items():
        for suffix in ('cells.rpt', 'power.rpt', 'sim.log', 'vcd'):
            files[(role, suffix)] = need(os.path.join(power_dir, f'{run}.{suffix}'))
    def_path = need(os.path.join(power_dir, 'layout.def'))
    args.spef = need(os.path.join(power_dir, 'layout.spef'))
    args.odb = need(os.path.join(flow_dir, 'final', f'{args.design}.odb'))
    flow_def = need(os.path.join(flow_dir, 'final', f'{args.design}.def'))
    need(args.sdc)
    if shutil.which(args.layout_tool.split()[0]) is None:
        raise CausesError(f'layout tool {args.layout_tool.split()[0]} not found')

    # per-instance power, checked against each run's report
    power, cells_total, windows = {}, {}, {}
    for role, run in runs.items():
        power[role], cells_total[role] = read_cells_report(files[(role, 'cells.rpt')], files[(role, 'power.rpt')])
        windows[role] = read_window(files[(role, 'sim.log')])

    # the power folder must hold the flow folder's layout
    digest = {'def': sha256(def_path), 'flow_def': sha256(flow_def), 'spef': sha256(args.spef),
              'odb': sha256(args.odb)}
    if digest['def'] != digest['flow_def']:
        raise CausesError(f'{def_path} is not the layout of {flow_def} (sha256 differ)')
    flow_spef = os.path.join(flow_dir, 'final', f'{args.design}.spef')
    if os.path.exists(flow_spef) and sha256(flow_spef) != digest['spef']:
        raise CausesError(f'{args.spef} is not the parasitics of {flow_spef} (sha256 differ)')
    log(args, f'inputs checked ({time.time() - t0:.0f} s)')

    # layout tool: FF (arrivals, hold paths), SS (arrivals), TT (clock-only power)
    work = args.work or tempfile.mkdtemp(prefix='power_causes_')
    args.cleanup = None if args.work else work
    os.makedirs(work, exist_ok=True)
    timing = {}
    for corner, hold, clock_power in (('FF', True, False), ('SS', False, False), ('TT', False, True)):
        timing[corner] = run_layout_tool(args, work, corner, hold=hold, power=clock_power)
        log(args, f'layout tool at {corner} done ({time.time() - t0:.0f} s)')
    if timing['TT']['power'] is None:
        raise CausesError('layout tool at TT wrote no power reports')
    flop_clock_power = read_instance_power(timing['TT']['power'][0])
    gate_closed_power = read_instance_power(timing['TT']['power'][1])

    # layout, parasitics, views
    sizes = read_lef_sizes(args.platform)
    layout = Layout(def_path, sizes)
    caps = read_spef_caps(args.spef)
    masters = {master for master, _, _ in layout.comps.values()}
    library = liberty.read_cells(liberty.kit_liberty_files(args.platform, 'TT'), masters)
    macros = {}
    for path in sorted(os.listdir(os.path.join(args.platform, 'lib', 'NLDM'))):
        if path.startswith('fakeram7_') and path.endswith('.lib'):
            macros.update(liberty.read_liberty(os.path.join(args.platform, 'lib', 'NLDM', path), masters))
    log(args, f'layout, parasitics and views read ({time.time() - t0:.0f} s)')

    if not layout.port_dir:
        raise CausesError(f'{def_path}: no port directions')
    design = Design(layout, library, macros)

    # every cell with power rows, every row a cell
    for role in runs:
        missing = [name for name, kind in design.kinds.items()
                   if kind not in ('physical', 'macro') and name not in power[role]]
        if missing:
            raise CausesError(f'{files[(role, "cells.rpt")]}: {len(missing)} cells have no row, such as {missing[0]}')
        extra = [name for name in power[role] if name not in design.kinds]
        if extra:
            raise CausesError(f'{files[(role, "cells.rpt")]}: rows for {len(extra)} cells that the layout lacks, '
                              f'such as {extra[0]}')

    def total(role, inst):
        return sum(power[role].get(inst, (0.0, 0.0, 0.0)))

    clock = Clock(design, args.clocks)
    if not clock.flops:
        raise CausesError('no register on the clock ports')

    # ---------------------------------------------------------------- activity from the dumps
    scope = args.scope.split('/')
    wanted = set()
    for flop in clock.flops:
        wanted.add((flop, design.clock_pin(flop)))
    for gate in clock.gates:
        wanted.add((gate, design.gate_out(gate)))
    for macro in clock.macros:
        for pin in ('clk', 'ce_in', 'we_in'):
            wanted.add((macro, pin))
    for root in args.clocks:
        wanted.add(('', root))
    srams = {macro: ((macro, 'clk'), (macro, 'ce_in'), (macro, 'we_in')) for macro in clock.macros}
    activity = {}
    for role in runs:
        start, end = windows[role]
        rises, sampled, missing = vcd_scan(files[(role, 'vcd')], scope, wanted, srams, start, end)
        if missing:
            example = sorted(missing)[0]
            raise CausesError(f'{files[(role, "vcd")]}: {len(missing)} pins not in the dump under {args.scope}, '
                              f'such as {example[0]}/{example[1]}')
        cycles = {root: rises[('', root)] for root in args.clocks}
        if cycles[args.clocks[0]] == 0:
            raise CausesError(f'{files[(role, "vcd")]}: no rising edge of {args.clocks[0]} in the window')
        activity[role] = (rises, sampled, cycles)
        log(args, f'{role} dump read ({time.time() - t0:.0f} s)')
    core = args.clocks[0]

    # ---------------------------------------------------------------- classes of the top-level cells
    clock_cells = set(clock.buffers) | set(clock.gates)
    top_cells = [name for name, kind in design.kinds.items() if '.' not in name and kind not in ('physical', 'macro')]
    hold_cells = [name for name in top_cells if HOLD.match(name) and name not in clock_cells]
    added = set(hold_cells) | {name for name in top_cells if REPAIR.match(name) and name not in clock_cells
                               and design.kinds[name] == 'buffer'}
    repair_buffers = sorted(added - set(hold_cells))
    remap_logic = [name for name in top_cells if REPAIR.match(name) and design.kinds[name] != 'buffer'
                   and name not in clock_cells]

    def infer_unit(inst, memo={}):
        """The unit of a cell: its own name, else the most common unit of the cells around it."""
        if inst is None:
            return '(port)'
        if design.kinds.get(inst) == 'macro':
            return unit_of(inst) or '(top)'
        unit = unit_of(inst)
        if unit:
            return unit
        if inst in memo:
            return memo[inst]
        votes = collections.Counter()
        for net in design.outputs[inst]:
            for load, _ in ends_of(net):
                if load is not None and unit_of(load):
                    votes[unit_of(load)] += 1
        for net in design.inputs[inst]:
            source = origin_of_net(net)[1]
            if source is not None and unit_of(source):
                votes[unit_of(source)] += 1
        memo[inst] = votes.most_common(1)[0][0] if votes else '(top)'
        return memo[inst]

    def origin_of_net(net):
        """Back through added buffers to the first other driver: (net, driver)."""
        seen = set()
        while True:
            source = design.driver.get(net, (None, None))[0]
            if source is None or source not in added or source in seen:
                return net, source
            seen.add(source)
            inputs = design.inputs[source]
            if not inputs:
                return net, source
            net = inputs[0]

    def ends_of(net):
        """Loads at the ends of a net and the added buffers on it."""
        found, todo, seen = [], [net], set()
        while todo:
            item = todo.pop()
            if item in seen:
                continue
            seen.add(item)
            for load, pin in design.loads.get(item, []):
                if load is not None and load in added:
                    todo.extend(design.outputs[load])
                else:
                    found.append((load, pin))
        return found

    def tree_nets(net):
        nets, todo = [], [net]
        seen = set()
        while todo:
            item = todo.pop()
            if item in seen:
                continue
            seen.add(item)
            nets.append(item)
            for load, _ in design.loads.get(item, []):
                if load is not None and load in added:
                    todo.extend(design.outputs[load])
        return nets

    def cap_of(net):
        """Wire capacitance of a net from the SPEF; only a net without wire may lack it."""
        if net in caps:
            return caps[net]
        if layout.wire.get(net, 0.0) > 0 or len(layout.nets.get(net, ())) > 1:
            raise CausesError(f'{args.spef}: no parasitics of net {net}, which has wire or several pins')
        return 0.0

    def tree_label(net, source, ends, depth=4):
        """A name for a repaired net: its source register group, else the register group or SRAM pin that most
        of its ends reach within a few logic levels, else the unit logic it joins."""
        if source is None:
            return 'from port ' + re.sub(r'\[\d+\]$', '', net)
        if design.kinds.get(source) == 'flop':
            return 'from ' + base_name(source)
        names = collections.Counter()
        level, seen = list(ends), set()
        for _ in range(depth):
            following = []
            for load, pin in level:
                if load is None:
                    names['to ports'] += 1
                elif design.kinds[load] == 'flop':
                    names['to ' + base_name(load)] += 1
                elif design.kinds[load] == 'macro':
                    names['to ' + macro_label(load) + ' ' + re.sub(r'\[.*', '', pin)] += 1
                elif load not in seen and design.kinds[load] != 'gate':
                    seen.add(load)
                    for out in design.outputs[load]:
                        following.extend(design.loads.get(out, []))
            if names:
                break
            level = following
        if names:
            return names.most_common(1)[0][0]
        return f'{infer_unit(source)} logic'

    behind_memo = {}

    def macros_behind(source, depth=3):
        """SRAM macros that drive a logic cell within a few logic levels."""
        if source in behind_memo:
            return behind_memo[source]
        found = set()
        if design.kinds.get(source) in ('logic', 'buffer'):
            level, seen = [source], {source}
            for _ in range(depth):
                following = []
                for cell in level:
                    for net in design.inputs[cell]:
                        driver = design.driver.get(net, (None, None))[0]
                        if driver is None:
                            continue
                        if design.kinds[driver] == 'macro':
                            found.add(driver)
                        elif design.kinds[driver] in ('logic', 'buffer') and driver not in seen:
                            seen.add(driver)
                            following.append(driver)
                if found:
                    break
                level = following
        behind_memo[source] = found
        return found

    def macro_set(found):
        """u_dintl.g_macro[0], u_dintl.g_macro[1] -> u_dintl.g_macro[0,1]"""
        parts = collections.defaultdict(list)
        for macro in sorted(found):
            label = macro_label(macro)
            match = re.match(r'^(.*)\[(\d+)\]$', label)
            if match:
                parts[match.group(1)].append(int(match.group(2)))
            else:
                parts[label] = None
        return ' '.join(f'{prefix}[{",".join(str(i) for i in sorted(indices))}]' if indices else prefix
                        for prefix, indices in parts.items())

    # ---------------------------------------------------------------- repair trees
    trees = {}
    for buffer in repair_buffers:
        inputs = design.inputs[buffer]
        if not inputs:
            raise CausesError(f'repair buffer {buffer} has no input net')
        net, source = origin_of_net(inputs[0])
        trees.setdefault(net, {'source': source, 'buffers': []})['buffers'].append(buffer)
    groups = collections.defaultdict(lambda: {'count': 0, 'trees': 0, 'clean': 0.0, 'full': 0.0, 'wire': 0.0,
                                              'cap': 0.0, 'nets': collections.Counter()})
    for net, tree in trees.items():
        source = tree['source']
        ends = ends_of(net)
        macro_ends = collections.Counter()
        for load, pin in ends:
            if load is not None and design.kinds[load] == 'macro':
                macro_ends[(load, re.sub(r'\[\d+\]$', '', pin))] += 1
        if source is not None and design.kinds.get(source) == 'macro':
            pin = re.sub(r'\[\d+\]$', '', design.driver[net][1])
            sram_key = (source, MACRO_FAMILY.get(pin, 'other pins'))  # read data, direct or through logic
            name = f'SRAM {macro_label(source)} {sram_key[1]}'
            kind = 'SRAM'
        elif macro_ends:
            (macro, pin), _ = macro_ends.most_common(1)[0]
            sram_key = (macro, MACRO_FAMILY.get(pin, 'other pins'))
            name = f'SRAM {macro_label(macro)} {sram_key[1]}'
            kind = 'SRAM'
        elif source is not None and macros_behind(source):
            behind = macros_behind(source)
            sram_key = (next(iter(behind)), 'read data') if len(behind) == 1 else (None, 'read data through logic')
            name = f'SRAM {macro_set(behind)} read data' + (' through logic' if len(behind) > 1 else '')
            kind = 'SRAM'
        else:
            src = infer_unit(source) if source is not None else '(port)'
            sinks = collections.Counter(infer_unit(load) if load is not None else '(port)' for load, _ in ends)
            if len(ends) > BROADCAST:
                name = f'broadcast from {src}'
                kind = 'broadcast'
            elif sinks and sinks.most_common(1)[0][0] != src:
                name = f'bus {src} -> {sinks.most_common(1)[0][0]}'
                kind = 'bus'
            else:
                name = f'other, within {src}'
                kind = 'other'
        group = groups[(kind, name)]
        group['trees'] += 1
        group['count'] += len(tree['buffers'])
        for buffer in tree['buffers']:
            group['clean'] += total('clean', buffer)
            group['full'] += total('full', buffer)
        for item in tree_nets(net):
            group['wire'] += layout.wire.get(item, 0.0)
            group['cap'] += cap_of(item)
        group['nets'][tree_label(net, source, ends)] += 1
        if kind == 'SRAM':
            group['sram'] = sram_key

    # ---------------------------------------------------------------- hold buffers
    ff, ss = timing['FF'], timing['SS']

    def arrival(corner_result, pin):
        value = corner_result['arrival'].get(pin)
        return value[0] if value else None

    def mean_register_arrival(corner_result, root):
        values = [arrival(corner_result, f'{flop}/{design.clock_pin(flop)}') for flop, net in clock.flops.items()
                  if clock.net[net][0] == root]
        values = [v for v in values if v is not None and not math.isnan(v)]
        if not values:
            raise CausesError(f'no register clock arrival of {root} from the layout tool')
        return statistics.mean(values)

    port_arrival = {corner: mean_register_arrival(timing[corner], core) for corner in ('FF', 'SS')}

    def short_gate(gate):
        return re.sub(r'\.u_icg$', '', gate)

    def short_buffer(buffer):
        """clkbuf_leaf_3_u_osyn__0184_ -> leaf_3; other names stay."""
        match = re.match(r'^clkbuf_((?:leaf_)?\d+(?:_\d+)*)_', buffer)
        return match.group(1) if match else buffer

    def branch_of(inst):
        """(leaf branch, gate-level branch) of a register or macro: the cell that drives its clock pin, and the
        clock gate above it (for an ungated register the driving buffer, for a macro the SRAM itself)."""
        if inst is None or inst not in design.kinds:
            return '(port)', '(port)'
        net = design.layout.pins[inst].get(design.clock_pin(inst))
        if net not in clock.net:
            return '(no clock)', '(no clock)'
        driver = design.driver.get(net, (None, None))[0]
        gate = clock.net[net][1]
        if design.kinds[inst] == 'macro':
            label = f'SRAM {macro_label(inst)}'
            return label, label
        if driver is not None and design.kinds.get(driver) == 'gate':
            return short_gate(driver), short_gate(driver)
        if gate:
            return f'{short_gate(gate)} {short_buffer(driver)}', short_gate(gate)
        return f'{driver} (ungated)', f'{driver} (ungated)'

    def clock_pin_name(inst):
        return f'{inst}/{design.clock_pin(inst)}'

    def new_hold_group():
        return {'count': 0, 'clean': 0.0, 'full': 0.0, 'skew': {'FF': [], 'SS': []}, 'slack': math.inf,
                'ends': collections.Counter()}

    hold_groups = collections.defaultdict(new_hold_group)
    hold_coarse = collections.defaultdict(new_hold_group)
    hold_kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for cell in hold_cells:
        path = ff['hold'].get(cell)
        if path is None:
            raise CausesError(f'layout tool gave no path for hold buffer {cell}')
        start, end, slack = path
        skews = {'FF': None, 'SS': None}
        if start == '-':
            key = coarse = ('(no path)', '(no path)')
            kind = ('no path', 'no path', '')
        else:
            launch = start.rsplit('/', 1)[0] if '/' in start else None
            capture = end.rsplit('/', 1)[0] if '/' in end else None
            launch = launch if launch in design.kinds else None
            capture = capture if capture in design.kinds else None
            end_pin = end.rsplit('/', 1)[1] if '/' in end else end
            (launch_leaf, launch_gate), (capture_leaf, capture_gate) = branch_of(launch), branch_of(capture)
            key, coarse = (launch_leaf, capture_leaf), (launch_gate, capture_gate)
            if capture is None:
                end_kind = 'output port'
            elif design.kinds[capture] == 'macro':
                end_kind = 'SRAM ' + re.sub(r'\[\d+\]$', '', end_pin)
            else:
                end_kind = f'flop {end_pin}'
            start_kind = 'input port' if launch is None else \
                ('register' if design.kinds[launch] == 'flop' else design.kinds[launch])
            kind = (start_kind, end_kind, 'same leaf' if key[0] == key[1] else
                    ('same gate' if coarse[0] == coarse[1] else 'other gate'))
            for corner in ('FF', 'SS'):
                launch_at = port_arrival[corner] if launch is None else arrival(timing[corner], clock_pin_name(launch))
                capture_at = arrival(timing[corner], clock_pin_name(capture)) if capture else None
                if launch_at is None or capture_at is None or math.isnan(launch_at) or math.isnan(capture_at):
                    raise CausesError(f'no clock arrival at {corner} for the path through {cell} ({start} -> {end})')
                skews[corner] = capture_at - launch_at
            end_kind = kind[1]
        row = hold_kinds[kind]
        row[0] += 1
        row[1] += total('clean', cell)
        row[2] += total('full', cell)
        for group in (hold_groups[key], hold_coarse[coarse]):
            group['count'] += 1
            group['clean'] += total('clean', cell)
            group['full'] += total('full', cell)
            group['ends'][kind[1]] += 1
            for corner in ('FF', 'SS'):
                if skews[corner] is not None:
                    group['skew'][corner].append(skews[corner])
            if not math.isnan(slack):
                group['slack'] = min(group['slack'], slack)

    # ---------------------------------------------------------------- clock tree
    def buffer_class(buffer):
        """(above or below the gates, role) of a clock buffer."""
        gated = clock.net[clock.buffers[buffer]][1] is not None
        loads = [load for out in design.outputs[buffer] for load, _ in design.loads.get(out, []) if load is not None]
        kinds = {design.kinds.get(load) for load in loads}
        if 'macro' in kinds:
            role = 'SRAM clock buffers'
        elif any(load in clock.buffers for load in loads):
            role = 'trunk: drives clock buffers'
        elif 'gate' in kinds:
            role = 'leaf: drives clock gates (and registers)'
        else:
            role = 'leaf: drives registers only'
        return ('below gates' if gated else 'above gates'), role

    tree_rows = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for buffer in clock.buffers:
        side, role = buffer_class(buffer)
        for key in ((side, role), (side, 'all')):
            tree_rows[key][0] += 1
            tree_rows[key][1] += total('clean', buffer)
            tree_rows[key][2] += total('full', buffer)

    # clock gates: duty, flops, distances, clock-pin power
    rises = {role: activity[role][0] for role in runs}
    cycles = {role: activity[role][2] for role in runs}
    gate_rows = {}
    flops_below = collections.defaultdict(list)
    for flop, net in clock.flops.items():
        gate = clock.net[net][1]
        if gate:
            flops_below[gate].append(flop)
    root_buffer = {}
    for root in args.clocks:
        net = layout.port_net[root]
        firsts = [load for load, _ in design.loads.get(net, []) if load in clock.buffers]
        root_buffer[root] = firsts[0] if len(firsts) == 1 else None
    for gate, net in clock.gates.items():
        root = clock.net[net][0]
        driver = design.driver.get(net, (None, None))[0]
        here = design.xy(gate)
        driver_xy = design.xy(driver) if driver else layout.ports[root]
        # trunk: the first cell up from the driver that drives other clock buffers, or the root
        trunk = driver
        while trunk is not None and not any(design.kinds.get(c) == 'buffer' for c in clock.children[trunk]):
            trunk = clock.parent.get(trunk)
        trunk_xy = design.xy(trunk) if trunk else layout.ports[root]
        flops = flops_below.get(gate, [])
        reg_d = [distance(here, design.xy(flop)) for flop in flops]
        duty = {role: rises[role][(gate, design.gate_out(gate))] / max(cycles[role][root], 1) for role in runs}
        closed = gate_closed_power.get(gate)
        if closed is None:
            raise CausesError(f'layout tool gave no clock-only power of clock gate {gate}')
        gate_rows[gate] = {
            'root': root, 'driver': driver or root, 'd_driver': distance(here, driver_xy), 'trunk': trunk or root,
            'd_trunk': distance(here, trunk_xy), 'flops': len(flops), 'reg_mean': statistics.mean(reg_d) if reg_d else 0.0,
            'reg_max': max(reg_d) if reg_d else 0.0, 'duty': duty, 'closed': closed[0],
            'gated_input': clock.net[net][1] is not None,
            'power': {role: total(role, gate) for role in runs},
            'below': {role: sum(total(role, b) for b in clock.buffers if clock.net[clock.buffers[b]][1] == gate)
                      for role in runs},
        }

    # ungated clock nets: wire and capacitance, shared among the sinks they serve
    ungated_nets = [net for net, (root, gate) in clock.net.items() if gate is None]
    sink_class = {}
    for gate, row in gate_rows.items():
        if not row['gated_input']:
            sink_class[gate] = 'clock gates open < 10% of clean cycles' if row['duty']['clean'] < RARE_DUTY \
                else 'clock gates open >= 10% of clean cycles'
    for flop, net in clock.flops.items():
        if clock.net[net][1] is None:
            sink_class[flop] = 'ungated registers'
    for macro, net in clock.macros.items():
        if clock.net[net][1] is None:
            sink_class[macro] = 'SRAM clock pins'
    below_counts = {}

    def downstream(cell):
        """Sinks of each class below a clock buffer on ungated nets."""
        if cell in below_counts:
            return below_counts[cell]
        counts = collections.Counter()
        for out in design.outputs[cell]:
            for load, _ in design.loads.get(out, []):
                if load in sink_class:
                    counts[sink_class[load]] += 1
                elif load in clock.buffers and clock.net.get(out, (None, None))[1] is None:
                    counts.update(downstream(load))
        below_counts[cell] = counts
        return counts

    wire_share = collections.defaultdict(lambda: [0.0, 0.0])
    net_kinds = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for net in ungated_nets:
        driver = design.driver.get(net, (None, None))[0]
        source_xy = design.xy(driver) if driver else layout.ports[clock.net[net][0]]
        loads = [(load, pin) for load, pin in design.loads.get(net, []) if load is not None]
        weights = []
        for load, _ in loads:
            weights.append(max(distance(source_xy, design.xy(load)), 0.1))
        whole = sum(weights)
        wire = layout.wire.get(net, 0.0)
        cap = cap_of(net)
        if driver is None:
            kind = 'port nets'
        elif design.kinds.get(driver) == 'buffer' and buffer_class(driver)[1] == 'SRAM clock buffers':
            kind = 'SRAM clock nets'
        elif any(load in clock.buffers for load, _ in loads):
            kind = 'trunk nets'
        else:
            kind = 'leaf nets'
        net_kinds[kind][0] += 1
        net_kinds[kind][1] += wire
        net_kinds[kind][2] += cap
        for (load, _), weight in zip(loads, weights):
            share = weight / whole if whole else 0.0
            if load in sink_class:
                parts = collections.Counter({sink_class[load]: 1})
            elif load in clock.buffers:
                parts = downstream(load)
            else:
                parts = collections.Counter({'other loads': 1})
            count = sum(parts.values())
            for name, n in parts.items():
                wire_share[name][0] += wire * share * n / count if count else 0.0
                wire_share[name][1] += cap * share * n / count if count else 0.0

    # every-cycle part and the part below the gates
    every = {'buffers': [0, 0.0, 0.0], 'gates': [0, 0.0, 0.0]}
    below = {'buffers': [0, 0.0, 0.0], 'gates': [0, 0.0, 0.0]}
    for buffer, net in clock.buffers.items():
        side = every if clock.net[net][1] is None else below
        side['buffers'][0] += 1
        side['buffers'][1] += total('clean', buffer)
        side['buffers'][2] += total('full', buffer)
    for gate, row in gate_rows.items():
        if row['gated_input']:
            below['gates'][0] += 1
            below['gates'][1] += row['power']['clean']
            below['gates'][2] += row['power']['full']
            continue
        every['gates'][0] += 1
        below['gates'][0] += 1
        for index, role in ((1, 'clean'), (2, 'full')):
            every['gates'][index] += row['closed']
            below['gates'][index] += row['power'][role] - row['closed']

    # ---------------------------------------------------------------- registers
    unit_rows = collections.defaultdict(lambda: {'flops': 0, 'clocked': {'clean': 0.0, 'full': 0.0},
                                                 'power': {'clean': 0.0, 'full': 0.0}, 'clock_pin': 0.0})
    reg_rows = collections.defaultdict(lambda: {'flops': 0, 'clocked': {'clean': 0.0, 'full': 0.0},
                                                'power': {'clean': 0.0, 'full': 0.0}, 'gates': collections.Counter(),
                                                'clock_pin': 0.0})
    for flop in clock.flops:
        unit = unit_of(flop) or '(top)'
        group = base_name(flop)
        gate = clock.net[clock.flops[flop]][1]
        root = clock.net[clock.flops[flop]][0]
        edges = {role: rises[role][(flop, design.clock_pin(flop))] for role in runs}
        clock_only = flop_clock_power.get(flop)
        if clock_only is None:
            raise CausesError(f'layout tool gave no clock-only power of register {flop}')
        for row in (unit_rows[unit], reg_rows[group]):
            row['flops'] += 1
            for role in runs:
                row['clocked'][role] += edges[role] / cycles[role][core]
                row['power'][role] += total(role, flop)
            # clock-pin internal power in the clean run: the power of a flop clocked in every period of its
            # clock, times the share of those periods in which it was clocked
            row['clock_pin'] += clock_only[0] * edges['clean'] / max(cycles['clean'][root], 1)
        reg_rows[group]['gates'][gate or 'ungated'] += 1
        reg_rows[group]['unit'] = unit
    flops_total = sum(1 for kind in design.kinds.values() if kind == 'flop')
    if flops_total != len(clock.flops):
        raise CausesError(f'{flops_total - len(clock.flops)} flip-flops have no clock from {", ".join(args.clocks)}')

    # ---------------------------------------------------------------- SRAMs
    sram_rows = {}
    for macro in sorted(clock.macros):
        sram_rows[macro] = {}
        for role in runs:
            ce, writes = activity[role][1][macro]
            sram_rows[macro][role] = (rises[role][(macro, 'clk')], ce / cycles[role][core], writes / cycles[role][core])
    hold_counts_logs = hold_counts(flow_dir)
    return locals()


def log(args, text):
    if args.verbose:
        print(f'power_causes: {text}', file=sys.stderr)


def write_report(data, args):
    d = data
    design, clock, runs = d['design'], d['clock'], d['runs']
    total = d['total']
    cycles = d['cycles']
    core = d['core']
    rep = Report()
    add = rep.add
    cells_total = d['cells_total']
    if args.label:
        add(f'# Power down to causes: {args.label}')
    add('# generated by scripts/power_causes.py with flow/power_causes.tcl')
    add(f'# power folder {args.power_dir}, flow folder {args.flow_dir}')
    add(f'# sha256: layout.def {d["digest"]["def"]} (= the flow folder\'s final DEF), layout.spef {d["digest"]["spef"]}, '
        f'{args.design}.odb {d["digest"]["odb"]}')
    add(f'# power at TT from the cells reports of the runs clean = {args.clean}, full = {args.full}; zero-delay '
        f'activity; timing on the extracted wires without derates ({os.path.relpath(args.sdc, REPO)})')
    add(f'# windows: clean {d["windows"]["clean"][0] / 1e3:.1f}-{d["windows"]["clean"][1] / 1e3:.1f} ns, '
        f'{cycles["clean"][core]} {core} cycles; full {d["windows"]["full"][0] / 1e3:.1f}-'
        f'{d["windows"]["full"][1] / 1e3:.1f} ns, {cycles["full"][core]} cycles. Power in mW, all of internal, '
        f'switching and leakage; wire in um (DEF routes), capacitance in fF (SPEF wire and coupling, no pins).')
    add(f'# routed wire of the DEF: {sum(d["layout"].wire.values()):.0f} um in {len(d["layout"].nets)} nets')
    add(f'standard cells: clean {mw(cells_total["clean"]):.3f} mW, full {mw(cells_total["full"]):.3f} mW, '
        f'clean/full {100 * cells_total["clean"] / cells_total["full"]:.1f}%')
    add()

    # 1. top-level cells
    add('1. Top-level cells (names without hierarchy)')
    add(f'{"class":48s} {"cells":>6s} {"clean":>8s} {"full":>8s}')
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    repair_set = set(d['repair_buffers'])
    hold_set = set(d['hold_cells'])
    remap_set = set(d['remap_logic'])
    for name in d['top_cells']:
        if name in hold_set:
            cls = '1a hold buffers (hold*)'
        elif name in repair_set:
            cls = '1b repair buffers: ' + re.match(r'[A-Za-z_]+?(?=_?\d|$)', name).group(0).rstrip('_') + '*'
        elif name in remap_set:
            cls = 'remap* logic gates (timing repair, not buffers)'
        elif name in clock.buffers:
            cls = '1c clock-tree buffers ' + ('above gates' if clock.net[clock.buffers[name]][1] is None else 'below gates')
        else:
            cls = 'other top-level cells'
        classes[cls][0] += 1
        classes[cls][1] += total('clean', name)
        classes[cls][2] += total('full', name)
    for cls in sorted(classes):
        count, clean, full = classes[cls]
        add(f'{cls:48s} {count:6d} {mw(clean):8.3f} {mw(full):8.3f}')
    all_top = [sum(v[i] for v in classes.values()) for i in range(3)]
    add(f'{"all top-level cells":48s} {all_top[0]:6d} {mw(all_top[1]):8.3f} {mw(all_top[2]):8.3f}')
    hb = [n for n in repair_set if re.match(r'^HB\d', design.master(n))]
    add(f'repair buffers that are delay cells (HB*): {len(hb)}, {mw(sum(total("clean", n) for n in hb)):.3f} / '
        f'{mw(sum(total("full", n) for n in hb)):.3f} mW; hold repair of the stage logs: ' +
        ', '.join(f'{stage} {count if count is not None else "no log"}' for stage, count in d['hold_counts_logs'].items()) +
        f' = {sum(c or 0 for c in d["hold_counts_logs"].values())} cells, {len(hold_set)} hold* cells in the layout')
    add()

    # 1a. hold buffers
    add(f'1a. Hold buffers by the clock branches of their worst early path at FF ({len(hold_set)} cells, '
        f'{mw(sum(total("clean", n) for n in hold_set)):.3f} / {mw(sum(total("full", n) for n in hold_set)):.3f} mW)')
    add('branch of a register: the clock gate above it with the leaf buffer that drives its clock pin (gate-level '
        'tables: the gate alone; "(ungated)": the driving buffer of an ungated register; SRAM: the macro clock). skew: '
        'capture minus launch clock arrival, late rising edge, ps, mean of the group; a launch at an input port counts '
        'at the mean register arrival, the reference of the port budgets.')
    add(f'  {"start":12s} {"end":16s} {"branches":10s} {"cells":>6s} {"clean":>7s} {"full":>7s}')
    for key in sorted(d['hold_kinds'], key=lambda k: -d['hold_kinds'][k][0]):
        count, clean, full = d['hold_kinds'][key]
        add(f'  {key[0]:12s} {key[1]:16s} {key[2]:10s} {count:6d} {mw(clean):7.3f} {mw(full):7.3f}')

    def hold_table(groups, limit, title):
        rows = sorted(groups.items(), key=lambda item: (-item[1]['count'], item[0]))
        add(f'{title}: {len(rows)} pairs' + (f', the {limit} with most cells (all in the full report)'
                                             if 0 < limit < len(rows) else ''), excerpt=limit > 0)
        add(f'  {"launch branch":38s} {"capture branch":38s} {"cells":>5s} {"clean":>6s} {"skewFF":>6s} {"skewSS":>6s} '
            f'{"slack":>5s}  ends', excerpt=limit > 0)
        for index, (key, group) in enumerate(rows):
            skew = {c: (statistics.mean(group['skew'][c]) if group['skew'][c] else float('nan')) for c in ('FF', 'SS')}
            ends = ', '.join(f'{k} {n}' for k, n in group['ends'].most_common(2))
            add(f'  {key[0][:38]:38s} {key[1][:38]:38s} {group["count"]:5d} {mw(group["clean"]):6.3f} '
                f'{skew["FF"]:6.1f} {skew["SS"]:6.1f} {group["slack"]:5.1f}  {ends}', excerpt=index < limit)

    hold_table(d['hold_coarse'], args.top, 'gate-level branch pairs (slack: worst at FF with the SDC\'s derates and uncertainty, ps)')
    hold_table(d['hold_groups'], 0, 'leaf-level branch pairs (slack: worst at FF with the SDC\'s derates and uncertainty, ps)')
    add()

    # 1b. repair buffers
    add(f'1b. Repair buffers by net group ({len(repair_set)} buffers and inverters, '
        f'{mw(sum(total("clean", n) for n in repair_set)):.3f} / {mw(sum(total("full", n) for n in repair_set)):.3f} mW)')
    add('a group takes each repaired net whole: from its first driver that is not an added buffer, through the added '
        f'buffers, to its ends. SRAM: an end is a macro pin, or the driver is a macro or logic within 3 levels of one macro\'s read data; broadcast: more than {BROADCAST} ends; bus: '
        'the most common unit of the ends differs from the driver\'s; wire and capacitance of every net of the tree.')
    macros = sorted(d['clock'].macros)
    families = ('write data', 'address and control', 'read data')
    by_macro = {(g['sram'][0], g['sram'][1]): g for (kind, _), g in d['groups'].items()
                if kind == 'SRAM' and g['sram'][0] is not None}
    others = sorted({g['sram'][1] for (kind, _), g in d['groups'].items()
                     if kind == 'SRAM' and g['sram'][0] is not None} - set(families))
    add('SRAM pins, each macro: nets, buffers, clean mW, wire um of the repaired nets (full mW in the full report); '
        'read data: nets driven by the macro or by logic within 3 levels of its read data alone')
    add(f'  {"":22s}' + ''.join(f' {family:^29s}' for family in families + tuple(others)))
    add(f'  {"macro":22s}' + ''.join(f' {"nets":>5s} {"bufs":>5s} {"clean":>7s} {"wire um":>9s}'
                                     for family in families + tuple(others)))
    for macro in macros:
        cells_text = ''
        for family in families + tuple(others):
            g = by_macro.get((macro, family))
            cells_text += f' {g["trees"] if g else 0:5d} {g["count"] if g else 0:5d} {mw(g["clean"]) if g else 0.0:7.3f} ' \
                          f'{g["wire"] if g else 0.0:9.0f}'
        add(f'  {macro_label(macro):22s}{cells_text}')
    add(f'other groups: the SRAM groups through logic and the {args.top} others of most clean power here, all groups '
        f'in the full report')
    add(f'{"group":52s} {"nets":>5s} {"bufs":>5s} {"clean":>7s} {"full":>7s} {"wire um":>9s} {"cap fF":>8s}  largest net group')
    shown = 0
    for (kind, name), group in sorted(d['groups'].items(), key=lambda item: -item[1]['clean']):
        top_net = group['nets'].most_common(1)[0][0]
        through = kind == 'SRAM' and group['sram'][0] is None
        in_excerpt = through or (kind != 'SRAM' and shown < args.top)
        shown += kind != 'SRAM'
        add(f'{name[:52]:52s} {group["trees"]:5d} {group["count"]:5d} {mw(group["clean"]):7.3f} {mw(group["full"]):7.3f} '
            f'{group["wire"]:9.0f} {group["cap"]:8.1f}  {top_net[:40]}', excerpt=in_excerpt)
    sums = {}
    for (kind, name), group in d['groups'].items():
        s = sums.setdefault(kind, [0, 0, 0.0, 0.0, 0.0, 0.0])
        s[0] += group['trees']
        s[1] += group['count']
        s[2] += group['clean']
        s[3] += group['full']
        s[4] += group['wire']
        s[5] += group['cap']
    add('by kind:')
    for kind, s in sorted(sums.items(), key=lambda item: -item[1][2]):
        add(f'  {kind:50s} {s[0]:5d} {s[1]:5d} {mw(s[2]):7.3f} {mw(s[3]):7.3f} {s[4]:9.0f} {s[5]:8.1f}')
    remap = d['remap_logic']
    add(excerpt=False)
    add(f'remap* logic gates (not in the groups): {len(remap)} cells, {mw(sum(total("clean", n) for n in remap)):.3f} / '
        f'{mw(sum(total("full", n) for n in remap)):.3f} mW', excerpt=False)
    add()

    # 1c. clock-tree buffers
    add('1c. Clock-tree buffers above and below the clock gates')
    add(f'{"side":12s} {"role":40s} {"cells":>6s} {"clean":>8s} {"full":>8s}')
    for key in sorted(d['tree_rows']):
        count, clean, full = d['tree_rows'][key]
        add(f'{key[0]:12s} {key[1]:40s} {count:6d} {mw(clean):8.3f} {mw(full):8.3f}', excerpt=key[1] != 'all')
    add()

    # 2. clock
    every, below = d['every'], d['below']
    gate_rows = d['gate_rows']
    add('2. Clock: the part that toggles every cycle against the part below the clock gates')
    add('every cycle: buffers on ungated clock nets (their switching covers the wire and the clock pins of the gates, '
        'ungated registers and SRAMs), and the clock gates\' own power with enable low (layout tool at TT, clock only). '
        'Below: buffers on gated nets, and the rest of each gate\'s power. Flip-flop clock-pin power is in section 3, '
        'SRAM clock-pin power in the macros.')
    add(f'{"part":48s} {"cells":>6s} {"clean":>8s} {"full":>8s}')
    for label, row in (('every cycle: buffers on ungated clock nets', every['buffers']),
                       ('every cycle: clock gates, clock pin (enable low)', every['gates']),
                       ('below gates: buffers on gated nets', below['buffers']),
                       ('below gates: clock gates, the rest', below['gates'])):
        add(f'{label:48s} {row[0]:6d} {mw(row[1]):8.3f} {mw(row[2]):8.3f}')
    add(f'{"every cycle, sum":48s} {"":6s} {mw(every["buffers"][1] + every["gates"][1]):8.3f} '
        f'{mw(every["buffers"][2] + every["gates"][2]):8.3f}')
    add(f'{"below gates, sum":48s} {"":6s} {mw(below["buffers"][1] + below["gates"][1]):8.3f} '
        f'{mw(below["buffers"][2] + below["gates"][2]):8.3f}')
    add(f'{"clock tree and gates, all":48s} {"":6s} '
        f'{mw(every["buffers"][1] + every["gates"][1] + below["buffers"][1] + below["gates"][1]):8.3f} '
        f'{mw(every["buffers"][2] + every["gates"][2] + below["buffers"][2] + below["gates"][2]):8.3f}')
    ungated_gates = [g for g, r in gate_rows.items() if not r['gated_input']]
    rare = [g for g in ungated_gates if gate_rows[g]['duty']['clean'] < RARE_DUTY]
    add(f'clock gates (ICG cells): {len(gate_rows)}; {len(ungated_gates)} on ungated clock nets, of which {len(rare)} open '
        f'in < 10% of clean cycles ({sum(1 for g in ungated_gates if gate_rows[g]["duty"]["full"] < RARE_DUTY)} of full '
        f'cycles); {len(gate_rows) - len(ungated_gates)} below other gates')
    add('distances (Manhattan, um, between cell centres): driver = the cell that drives the gate\'s clock input net; '
        'trunk = the first cell up from that driver which drives other clock buffers (the root buffer at most); '
        'registers = the flip-flops the gate clocks')
    nested = [g for g in gate_rows if gate_rows[g]['gated_input']]
    for title, members, show in ((f'{len(ungated_gates)} gates on ungated clock nets', ungated_gates, True),
                                 (f'{len(nested)} gates below other gates (full report)', nested, False)):
        add(f'  {title}:', excerpt=True)
        for label, key in (('gate to driver', 'd_driver'), ('gate to trunk', 'd_trunk'),
                           ('gate to its registers, mean', 'reg_mean'), ('gate to its registers, max', 'reg_max')):
            values = [gate_rows[g][key] for g in members if key not in ('reg_mean', 'reg_max') or gate_rows[g]['flops']]
            add(f'    {label:28s} {percentiles(values)}', excerpt=show)
            add(f'    {"":28s} {histogram(values, [0, 10, 20, 40, 80])}', excerpt=False)
    duties = [100 * gate_rows[g]['duty']['clean'] for g in gate_rows]
    add(f'  {"enable duty clean, % (all)":30s} {percentiles(duties)}')
    add(f'  {"":30s} {histogram(duties, [0, 1, 10, 50, 90])}')
    add('ungated clock nets (root to gates, ungated registers and SRAM clock pins):')
    add(f'  {"nets":30s} {"count":>6s} {"wire um":>9s} {"cap fF":>9s}')
    whole = [0, 0.0, 0.0]
    for kind in sorted(d['net_kinds']):
        count, wire, cap = d['net_kinds'][kind]
        whole = [whole[0] + count, whole[1] + wire, whole[2] + cap]
        add(f'  {kind:30s} {count:6d} {wire:9.0f} {cap:9.1f}')
    add(f'  {"all":30s} {whole[0]:6d} {whole[1]:9.0f} {whole[2]:9.1f}')
    add('  served sinks: each net\'s wire and capacitance shared among its loads by distance from the driver, a buffer\'s '
        'share passed on to the sinks below it by count')
    for name, (wire, cap) in sorted(d['wire_share'].items(), key=lambda item: -item[1][0]):
        add(f'  {name:42s} {wire:9.0f} um {100 * wire / whole[1]:5.1f}%  {cap:8.1f} fF')
    add()
    add('clock gates, one by one (duty = gated clock rising edges per cycle of its clock; closed = gate power with '
        'enable low; below = buffers under the gate; power of the clean run in mW)', excerpt=False)
    add(f'{"gate":44s} {"flops":>5s} {"duty%":>6s} {"dutyF%":>6s} {"drv um":>7s} {"trunk":>6s} {"regavg":>6s} '
        f'{"regmax":>6s} {"closed":>7s} {"gate":>7s} {"below":>7s}  driver', excerpt=False)
    for gate in sorted(gate_rows, key=lambda g: -gate_rows[g]['d_driver']):
        r = gate_rows[gate]
        add(f'{gate[:44]:44s} {r["flops"]:5d} {100 * r["duty"]["clean"]:6.1f} {100 * r["duty"]["full"]:6.1f} '
            f'{r["d_driver"]:7.1f} {r["d_trunk"]:6.1f} ' +
            (f'{r["reg_mean"]:6.1f} {r["reg_max"]:6.1f} ' if r['flops'] else f'{"-":>6s} {"-":>6s} ') +
            f'{mw(r["closed"]):7.4f} '
            f'{mw(r["power"]["clean"]):7.4f} {mw(r["below"]["clean"]):7.4f}  {r["driver"]}', excerpt=False)
    add(excerpt=False)

    # 3. registers
    add('3. Registers by unit and register group: flip-flops clocked per core cycle (clock-pin rising edges in the '
        'window over the core_clk cycles) and their power; clock pin = the internal power of a flip-flop clocked with '
        'still data (layout tool at TT) times its clean clocked share')
    add(f'{"unit":16s} {"flops":>6s} {"clk/cyc":>8s} {"clkF/cyc":>8s} {"share%":>6s} {"clean":>8s} {"full":>8s} {"clock pin":>9s}')
    unit_rows = d['unit_rows']
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for unit in sorted(unit_rows, key=lambda u: -unit_rows[u]['power']['clean']):
        r = unit_rows[unit]
        add(f'{unit:16s} {r["flops"]:6d} {r["clocked"]["clean"]:8.1f} {r["clocked"]["full"]:8.1f} '
            f'{100 * r["clocked"]["clean"] / r["flops"]:6.1f} {mw(r["power"]["clean"]):8.3f} {mw(r["power"]["full"]):8.3f} '
            f'{mw(r["clock_pin"]):9.3f}')
        sums = [sums[0] + r['flops'], sums[1] + r['clocked']['clean'], sums[2] + r['clocked']['full'],
                sums[3] + r['power']['clean'], sums[4] + r['power']['full'], sums[5] + r['clock_pin']]
    add(f'{"all":16s} {sums[0]:6d} {sums[1]:8.1f} {sums[2]:8.1f} {100 * sums[1] / sums[0]:6.1f} {mw(sums[3]):8.3f} '
        f'{mw(sums[4]):8.3f} {mw(sums[5]):9.3f}')
    reg_rows = d['reg_rows']
    add(f'register groups: {len(reg_rows)}; the {args.top} of most clean power here, all in the full report (by unit)')
    add(f'{"register group":40s} {"flops":>5s} {"clk/cyc":>8s} {"clkF/cyc":>8s} {"clean":>7s} {"full":>7s} {"clk pin":>7s}  clock gate')
    ranked = sorted(reg_rows, key=lambda g: -reg_rows[g]['power']['clean'])
    top = set(ranked[:args.top])
    for group in sorted(reg_rows, key=lambda g: (reg_rows[g]['unit'], -reg_rows[g]['power']['clean'])):
        r = reg_rows[group]
        gates = r['gates'].most_common()
        gate_text = gates[0][0] + (f' (+{len(gates) - 1} more)' if len(gates) > 1 else '')
        line = (f'{group[:40]:40s} {r["flops"]:5d} {r["clocked"]["clean"]:8.2f} {r["clocked"]["full"]:8.2f} '
                f'{mw(r["power"]["clean"]):7.3f} {mw(r["power"]["full"]):7.3f} {mw(r["clock_pin"]):7.3f}  {gate_text}')
        add(line, excerpt=False)
    for group in ranked[:args.top]:
        r = reg_rows[group]
        gates = r['gates'].most_common()
        gate_text = gates[0][0] + (f' (+{len(gates) - 1} more)' if len(gates) > 1 else '')
        rep.excerpt.append(f'{group[:40]:40s} {r["flops"]:5d} {r["clocked"]["clean"]:8.2f} {r["clocked"]["full"]:8.2f} '
                           f'{mw(r["power"]["clean"]):7.3f} {mw(r["power"]["full"]):7.3f} {mw(r["clock_pin"]):7.3f}  '
                           f'{gate_text}')
    add()

    # 4. SRAMs
    add('4. SRAM accesses per core cycle: rising edges of the macro clock with chip enable (ce_in) high just before '
        '(access), and with write enable (we_in) high too (write)')
    add(f'{"macro":36s} {"clk edges":>9s} {"acc/cyc":>7s} {"wr/cyc":>7s} {"clkF":>7s} {"accF/cyc":>8s} {"wrF/cyc":>7s}')
    sums = [0.0, 0.0, 0.0, 0.0]
    for macro, row in d['sram_rows'].items():
        add(f'{macro_label(macro):36s} {row["clean"][0]:9d} {row["clean"][1]:7.3f} {row["clean"][2]:7.3f} '
            f'{row["full"][0]:7d} {row["full"][1]:8.3f} {row["full"][2]:7.3f}')
        sums = [sums[0] + row['clean'][1], sums[1] + row['clean'][2], sums[2] + row['full'][1], sums[3] + row['full'][2]]
    add(f'{"all macros":36s} {"":9s} {sums[0]:7.3f} {sums[1]:7.3f} {"":7s} {sums[2]:8.3f} {sums[3]:7.3f}')
    return rep


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('power_dir', help='power folder of the routed layout, run with POWER_KEEP_VCD=1')
    parser.add_argument('flow_dir', help='flow folder of the same layout (final/TOP.odb and the stage logs)')
    parser.add_argument('-o', '--output', help='full report (default: standard output)')
    parser.add_argument('--excerpt', help='short report: the tables with their largest rows')
    parser.add_argument('--label', default='', help='names the layout in the first lines, e.g. its commit')
    parser.add_argument('--top', type=int, default=20, help='rows of the largest groups in the excerpt')
    parser.add_argument('--clean', default='clean')
    parser.add_argument('--full', default='workload')
    parser.add_argument('--design', default='tfec_slice', help='name of the top design')
    parser.add_argument('--clocks', default='core_clk,ring_clk', help='clock ports, the core clock first')
    parser.add_argument('--scope', default='tfec_power_tb/bench/dut')
    parser.add_argument('--sdc', default=os.path.join(REPO, 'constraints', 'tfec_slice.func.sdc'))
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                                                           'platforms', 'asap7'))
    parser.add_argument('--layout-tool', required=True, help='the layout tool command, as make gives it')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--work', help='folder for the layout tool\'s outputs (default: a temporary one)')
    parser.add_argument('-v', '--verbose', action='store_true')
    args = parser.parse_args()
    args.clocks = args.clocks.split(',')
    args.sdc = os.path.abspath(args.sdc)
    args.cleanup = None
    try:
        data = analyse(args)
    finally:
        if args.cleanup:
            shutil.rmtree(args.cleanup, ignore_errors=True)
    report = write_report(data, args)
    text = '\n'.join(report.lines) + '\n'
    if args.output:
        with open(args.output, 'w') as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.excerpt:
        with open(args.excerpt, 'w') as handle:
            handle.write('\n'.join(report.excerpt) + '\n')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CausesError, liberty.LibertyError, OSError, subprocess.SubprocessError) as error:
        print(f'power_causes: error: {error}', file=sys.stderr)
        sys.exit(2)
