#!/usr/bin/env python3
"""Clock network power at TT of one layout, from its clock survey and the clock gates' duties of a
routed power folder, so that a clock tree can be judged at the clock-tree stage without a power run.

Usage: clock_power.py REF_DIR REF_SURVEY SURVEY...

REF_DIR is a folder of scripts/power_runs.sh run with POWER_KEEP_VCD=1; REF_SURVEY is the survey
(flow/clock_survey.tcl) of its layout. For each run (clean, full) the script takes each clock gate's
duty, its GCLK's rising edges per clock cycle inside the run's power window, and from REF_DIR's cells
report each clock buffer cell's internal power at one edge a cycle (its mean over the nets whose gate
passes at least 0.5% of the cycles) and a clock gate's internal power as a share of its clock pin's and
its output's duty. Each survey then counts, per net, the pin and
wire capacitance times V^2 f times the duty of the gate above it, plus the internal power of its
driver and of every clock gate; an SRAM clock pin counts 25 fF (the fakeram Liberty's 0.025 pF). On
the routed layout of acae0d6 the estimate gives 1.350 mW clean and 1.903 mW full against the power
runs' 1.359 and 1.912 mW of clock class.
"""
import collections
import os
import re
import sys

VOLTS = 0.7
PERIOD_PS = 930
SCOPE = ['tfec_power_tb', 'bench', 'dut']
SRAM_PIN_FF = 25.0
RUNS = {'clean': 'clean', 'full': 'workload'}
MW_PER_FF = VOLTS * VOLTS / (PERIOD_PS * 1e-12) * 1e-15 * 1e3


def fail(message):
    sys.exit(f'clock_power: {message}')


def read_survey(path):
    nets, gates, cells = {}, {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    for line in lines:
        fields = line.split('\t')
        if fields[0] == 'NET':
            nets[fields[1]] = {'driver': fields[2].replace('\\', ''), 'macros': int(fields[7]),
                               'cap': float(fields[8]) + float(fields[9]), 'above': gate_list(fields[11])}
        elif fields[0] == 'GATE':
            gates[fields[1].replace('\\', '')] = {'cell': fields[2], 'above': gate_list(fields[6])}
        elif fields[0] == 'CELL':
            cells[fields[1].replace('\\', '')] = fields[2]
    if not nets or not gates:
        fail(f'{path}: no clock net or clock gate')
    return nets, gates, cells


def gate_list(field):
    return [name.replace('\\', '') for name in field.split(',')] if field else []


def window_ps(log):
    figures = {}
    for line in open(log):
        match = re.match(r'FIGURE (power_from_ns|power_to_ns) (\S+)', line)
        if match:
            figures[match.group(1)] = float(match.group(2)) * 1000
    if len(figures) != 2:
        fail(f'{log}: no power window')
    return figures['power_from_ns'], figures['power_to_ns']


def duties(vcd, start_ps, end_ps):
    """GCLK rising edges per clock cycle of every clock gate in the window."""
    path, ids = [], {}
    rises = collections.Counter()
    with open(vcd, 'rb') as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == b'$scope':
                path.append(words[2].decode())
            elif words[0] == b'$upscope':
                path.pop()
            elif words[0] == b'$var' and words[4] == b'GCLK' and path[:3] == SCOPE and len(path) == 4:
                ids.setdefault(words[3], []).append(path[3].replace('\\', ''))
            elif words[0] == b'$enddefinitions':
                break
        value = {code: b'x' for code in ids}
        time = 0
        for line in dump:
            if line[:1] == b'#':
                time = int(line[1:])
                if time > end_ps:
                    break
            elif line[:1] in (b'0', b'1'):
                code = line[1:].rstrip()
                if code in value:
                    if line[:1] == b'1' and value[code] != b'1' and time >= start_ps:
                        rises[code] += 1
                    value[code] = line[:1]
    if not ids:
        fail(f'{vcd}: no clock gate under {"/".join(SCOPE)}')
    cycles = (end_ps - start_ps) / PERIOD_PS
    return {gate: rises[code] / cycles for code, names in ids.items() for gate in names}


def cell_power(report):
    power = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 5 and re.match(r'[0-9.]+e', fields[3]):
            power[fields[4].replace('\\', '')] = [float(value) * 1e3 for value in fields[:4]]
    return power


def net_duty(net, duty):
    return duty.get(net['above'][-1], 1.0) if net['above'] else 1.0


def calibrate(survey, power, duty):
    """Internal power of each buffer cell at one edge a cycle (over the nets whose gate passes at least
    0.5% of the cycles), and of a clock gate as a share of its clock pin's and its output's duty (least
    squares)."""
    nets, gates, cells = survey
    samples = collections.defaultdict(list)
    for net in nets.values():
        share = net_duty(net, duty)
        if share >= 0.005 and net['driver'] in cells and net['driver'] in power:
            samples[cells[net['driver']]].append(power[net['driver']][0] / share)
    buffers = {cell: sum(values) / len(values) for cell, values in samples.items()}
    sums = [[0.0, 0.0], [0.0, 0.0]]
    rhs = [0.0, 0.0]
    for name, gate in gates.items():
        if name not in power:
            continue
        row = (duty.get(gate['above'][-1], 1.0) if gate['above'] else 1.0, duty.get(name, 1.0))
        for i in range(2):
            rhs[i] += row[i] * power[name][0]
            for j in range(2):
                sums[i][j] += row[i] * row[j]
    det = sums[0][0] * sums[1][1] - sums[0][1] * sums[1][0]
    if not buffers or abs(det) < 1e-12:
        fail('no clock cell to calibrate from')
    clock_pin = (rhs[0] * sums[1][1] - rhs[1] * sums[0][1]) / det
    output = (sums[0][0] * rhs[1] - sums[1][0] * rhs[0]) / det
    return buffers, clock_pin, output


def estimate(survey, duty, buffers, clock_pin, output):
    nets, gates, cells = survey
    parts = collections.Counter()
    for net in nets.values():
        share = net_duty(net, duty)
        side = 'gated' if net['above'] else 'ungated'
        parts[f'{side} nets'] += (net['cap'] + SRAM_PIN_FF * net['macros']) * MW_PER_FF * share
        cell = cells.get(net['driver'])
        if cell:
            if cell not in buffers:
                fail(f'no internal power of {cell} in the reference')
            parts[f'{side} cells'] += buffers[cell] * share
            parts[f'{side} cell count'] += 1
    for name, gate in gates.items():
        parent = duty.get(gate['above'][-1], 1.0) if gate['above'] else 1.0
        parts['gates'] += clock_pin * parent + output * duty.get(name, 1.0)
    return parts


def main():
    if len(sys.argv) < 4:
        fail(__doc__.split('\n\n')[1])
    ref, ref_survey_path, surveys = sys.argv[1], sys.argv[2], sys.argv[3:]
    ref_survey = read_survey(ref_survey_path)
    for label, run in RUNS.items():
        vcd = os.path.join(ref, f'{run}.vcd')
        if not os.path.exists(vcd):
            fail(f'{vcd} missing: run make power with POWER_KEEP_VCD=1')
        duty = duties(vcd, *window_ps(os.path.join(ref, f'{run}.sim.log')))
        calibration = calibrate(ref_survey, cell_power(os.path.join(ref, f'{run}.cells.rpt')), duty)
        for path in [ref_survey_path] + surveys:
            parts = estimate(read_survey(path), duty, *calibration)
            total = sum(value for key, value in parts.items() if not key.endswith('count'))
            print(f'{label:5s} {total:6.3f} mW  ungated nets {parts["ungated nets"]:.3f}, cells {parts["ungated cells"]:.3f} '
                  f'({int(parts["ungated cell count"])}); gated nets {parts["gated nets"]:.3f}, cells '
                  f'{parts["gated cells"]:.3f} ({int(parts["gated cell count"])}); gates {parts["gates"]:.3f}  {path}')


if __name__ == '__main__':
    main()
