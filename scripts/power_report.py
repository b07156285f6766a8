#!/usr/bin/env python3
import argparse
import os
import re
import sys

# limits of the requirements, in percent
IDLE_MAX = 15.0
CLEAN_MAX = 45.0
ANNOTATED_MIN = 95.0

# origins of a pin's activity that come from the dump itself
DUMP_ORIGINS = {'vcd', 'saif'}

NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'


class ReportError(Exception):
    pass


def read(path):
    if not os.path.exists(path):
        raise ReportError(f'missing {path}')
    with open(path) as handle:
        return handle.read()


def power_groups(path):
    """Total power in watts of each group of report_power."""
    groups = {}
    for line in read(path).splitlines():
        match = re.match(rf'^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+({NUMBER})\s+({NUMBER})\s+'
                         rf'({NUMBER})\s+({NUMBER})\s', line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        if group not in groups:
            raise ReportError(f'{path}: no {group} line')
    parts = sum(groups[group] for group in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad'))
    if abs(parts - groups['Total']) > 1e-3 * max(groups['Total'], 1e-12):
        raise ReportError(f'{path}: groups do not add up to the total')
    return groups


def annotation(path):
    counts = {}
    for line in read(path).splitlines():
        if not line.strip():
            continue
        match = re.match(r'^(\S+)\s+(\d+)$', line.strip())
        if not match:
            raise ReportError(f'{path}: unread line "{line.strip()}"')
        counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if total == 0:
        raise ReportError(f'{path}: no pins counted')
    annotated = sum(count for origin, count in counts.items() if origin in DUMP_ORIGINS)
    return annotated, total, counts


def unit_power(path):
    """Standard-cell power in watts by unit, from the per-instance report."""
    units = {}
    rows = 0
    for line in read(path).splitlines():
        match = re.match(rf'^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$', line)
        if not match:
            continue
        name = match.group(5).lstrip('\\')
        unit = name.split('.')[0] if '.' in name else '(top)'
        units[unit] = units.get(unit, 0.0) + float(match.group(4))
        rows += 1
    if rows == 0:
        raise ReportError(f'{path}: no instance lines')
    return units


def window(path):
    figures = {}
    for line in read(path).splitlines():
        match = re.match(rf'^FIGURE (power_from_ns|power_to_ns) ({NUMBER})$', line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise ReportError(f'{path}: no power window')
    if figures['power_to_ns'] <= figures['power_from_ns']:
        raise ReportError(f'{path}: empty power window')
    return figures['power_from_ns'], figures['power_to_ns']


def main():
    parser = argparse.ArgumentParser(description='standard-cell power of the power runs, their ratios and annotated pins')
    parser.add_argument('--dir', required=True)
    parser.add_argument('--full', default='workload')
    parser.add_argument('--idle', default='idle')
    parser.add_argument('--clean', default='clean')
    args = parser.parse_args()

    runs = {}
    for role, run in (('idle', args.idle), ('clean', args.clean), ('full', args.full)):
        base = os.path.join(args.dir, run)
        groups = power_groups(base + '.power.rpt')
        annotated, pins, counts = annotation(base + '.annotation.rpt')
        start, end = window(base + '.sim.log')
        units = unit_power(base + '.cells.rpt')
        cells = groups['Total'] - groups['Macro']
        if abs(sum(units.values()) - cells) > 0.01 * cells:
            raise ReportError(f'{base}.cells.rpt: the cells add up to {sum(units.values()) * 1e3:.3f} mW, '
                              f'the groups to {cells * 1e3:.3f} mW')
        runs[role] = {
            'name': run,
            'total_mw': groups['Total'] * 1e3,
            'macro_mw': groups['Macro'] * 1e3,
            'cells_mw': (groups['Total'] - groups['Macro']) * 1e3,
            'annotated': annotated,
            'pins': pins,
            'window': (start, end),
            'units': units,
        }
    if runs['full']['cells_mw'] <= 0.0:
        raise ReportError('full-load standard-cell power is not positive')

    lines = []
    source = read(os.path.join(args.dir, 'inputs.txt')).split()
    lines.append(f'layout {source[1]}')
    lines.append('parasitics ' + (source[3] if len(source) > 3 else 'estimated from placement'))
    lines.append('')
    lines.append(f'{"run":10s} {"window ns":>20s} {"total mW":>10s} {"macro mW":>10s} {"cells mW":>10s} '
                 f'{"annotated pins":>22s}')
    for role in ('idle', 'clean', 'full'):
        run = runs[role]
        share = 100.0 * run['annotated'] / run['pins']
        lines.append(f'{run["name"]:10s} {run["window"][0]:9.1f} - {run["window"][1]:8.1f} '
                     f'{run["total_mw"]:10.3f} {run["macro_mw"]:10.3f} {run["cells_mw"]:10.3f} '
                     f'{run["annotated"]:8d} of {run["pins"]:6d} {share:5.1f} %')
    lines.append('')
    lines.append(f'{"unit":12s} {"idle mW":>9s} {"clean mW":>9s} {"full mW":>9s} {"clean/full":>11s}')
    names = sorted(runs['full']['units'], key=lambda unit: -runs['full']['units'][unit])
    for unit in names:
        values = [runs[role]['units'].get(unit, 0.0) * 1e3 for role in ('idle', 'clean', 'full')]
        ratio = f'{100.0 * values[1] / values[2]:10.1f}%' if values[2] > 0 else f'{"-":>11s}'
        lines.append(f'{unit:12s} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} {ratio}')
    lines.append('')

    failed = []
    figures = []
    for role, limit in (('idle', IDLE_MAX), ('clean', CLEAN_MAX)):
        ratio = 100.0 * runs[role]['cells_mw'] / runs['full']['cells_mw']
        verdict = 'pass' if ratio <= limit else 'FAIL'
        if verdict == 'FAIL':
            failed.append(f'{role} ratio')
        lines.append(f'{role} / full standard-cell power {ratio:5.1f} % (at most {limit:.0f} %): {verdict}')
        figures.append(f'power_{role}_ratio_pct {ratio:.2f}')
    least = min(100.0 * run['annotated'] / run['pins'] for run in runs.values())
    verdict = 'pass' if least >= ANNOTATED_MIN else 'FAIL'
    if verdict == 'FAIL':
        failed.append('annotated pins')
    lines.append(f'annotated pins, least of the runs {least:5.1f} % (at least {ANNOTATED_MIN:.0f} %): {verdict}')
    lines.append('')
    for role in ('idle', 'clean', 'full'):
        figures.append(f'power_cells_{role}_mw {runs[role]["cells_mw"]:.4f}')
    figures.append(f'power_annotated_pct {least:.2f}')
    lines.extend(figures)

    text = '\n'.join(lines) + '\n'
    with open(os.path.join(args.dir, 'power.rpt'), 'w') as handle:
        handle.write(text)
    sys.stdout.write(text)
    if failed:
        print(f'power_report: FAIL ({", ".join(failed)})')
        return 1
    print('power_report: pass')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except ReportError as error:
        print(f'power_report: error: {error}', file=sys.stderr)
        sys.exit(2)
