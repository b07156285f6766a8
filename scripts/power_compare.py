#!/usr/bin/env python3
"""Per-unit standard-cell power of two power folders (scripts/power_runs.sh), before and after a change.

Usage: power_compare.py BEFORE_DIR AFTER_DIR
Reads each folder's power.rpt; prints idle, clean and full totals, the ratios, and each unit's clean
and full power before and after with the change, in mW. Where both folders hold attribution.rpt
(make power-attribution), it also prints clean and full power by class, and by unit with the
top-level cells counted in the unit whose nets they serve. Exits non-zero on a missing or unreadable report.
"""
import os
import re
import sys

NUMBER = r'[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'


def read(folder):
    path = f'{folder}/power.rpt'
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'power_compare: {error}')
    units = {}
    figures = {}
    for line in text.splitlines():
        match = re.match(rf'^(u_\w+|\(top\))\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s', line)
        if match:
            units[match.group(1)] = tuple(float(match.group(i)) for i in (2, 3, 4))
        match = re.match(rf'^(power_\w+) ({NUMBER})$', line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for key in ('power_cells_idle_mw', 'power_cells_clean_mw', 'power_cells_full_mw', 'power_clean_ratio_pct',
                'power_idle_ratio_pct'):
        if key not in figures:
            sys.exit(f'power_compare: {path} has no {key}')
    if not units:
        sys.exit(f'power_compare: {path} has no unit lines')
    return units, figures


def read_attribution(folder):
    """Unit rows of the clean and full tables of attribution.rpt: {run: {unit: {class: mW}}}."""
    path = f'{folder}/attribution.rpt'
    tables = {}
    run = None
    header = None
    for line in open(path).read().splitlines():
        match = re.match(r'^(clean|full): power by unit and class', line)
        if match:
            run = match.group(1)
            tables[run] = {}
            header = None
            continue
        if run and line.startswith('unit '):
            header = re.findall(r'leak \w+|repair bufs|\w+', line.strip())[1:]
            continue
        if run and header:
            fields = line.split()
            if not fields:
                run = None
                continue
            values = fields[-len(header):]
            name = ' '.join(fields[:-len(header)])
            try:
                tables[run][name] = dict(zip(header, (float(value) for value in values)))
            except ValueError:
                sys.exit(f'power_compare: {path}: unparsed line: {line}')
    if set(tables) != {'clean', 'full'} or any('all' not in table for table in tables.values()):
        sys.exit(f'power_compare: {path} lacks the clean or full table')
    return tables


def print_attribution(before, after):
    print()
    print('by class (mW)')
    print(f'{"class":26s} {"clean before":>13s} {"clean after":>12s} {"change":>8s} '
          f'{"full before":>12s} {"full after":>11s} {"change":>8s}')
    for name in before['clean']['all']:
        b = (before['clean']['all'][name], before['full']['all'][name])
        a = (after['clean']['all'].get(name, 0.0), after['full']['all'].get(name, 0.0))
        print(f'{name:26s} {b[0]:13.3f} {a[0]:12.3f} {a[0] - b[0]:+8.3f} {b[1]:12.3f} {a[1]:11.3f} {a[1] - b[1]:+8.3f}')
    print()
    print('by unit, top-level cells in the unit they serve (mW)')
    print(f'{"unit":26s} {"clean before":>13s} {"clean after":>12s} {"change":>8s} '
          f'{"full before":>12s} {"full after":>11s} {"change":>8s}')
    units = sorted(set(before['clean']) | set(after['clean']), key=lambda unit: -before['clean'].get(unit, {}).get('total', 0.0))
    for unit in units:
        b = (before['clean'].get(unit, {}).get('total', 0.0), before['full'].get(unit, {}).get('total', 0.0))
        a = (after['clean'].get(unit, {}).get('total', 0.0), after['full'].get(unit, {}).get('total', 0.0))
        print(f'{unit:26s} {b[0]:13.3f} {a[0]:12.3f} {a[0] - b[0]:+8.3f} {b[1]:12.3f} {a[1]:11.3f} {a[1] - b[1]:+8.3f}')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = read(sys.argv[1]), read(sys.argv[2])
    print(f'{"figure":26s} {"before":>9s} {"after":>9s} {"change":>9s}')
    for key, name in (('power_cells_idle_mw', 'idle mW'), ('power_cells_clean_mw', 'clean mW'),
                      ('power_cells_full_mw', 'full mW'), ('power_idle_ratio_pct', 'idle / full %'),
                      ('power_clean_ratio_pct', 'clean / full %')):
        b, a = before[1][key], after[1][key]
        print(f'{name:26s} {b:9.3f} {a:9.3f} {a - b:+9.3f}')
    print()
    print(f'{"unit":12s} {"clean before":>13s} {"clean after":>12s} {"change":>8s} '
          f'{"full before":>12s} {"full after":>11s} {"change":>8s}')
    units = sorted(set(before[0]) | set(after[0]), key=lambda unit: -before[0].get(unit, (0, 0, 0))[1])
    for unit in units:
        b = before[0].get(unit, (0.0, 0.0, 0.0))
        a = after[0].get(unit, (0.0, 0.0, 0.0))
        print(f'{unit:12s} {b[1]:13.3f} {a[1]:12.3f} {a[1] - b[1]:+8.3f} {b[2]:12.3f} {a[2]:11.3f} {a[2] - b[2]:+8.3f}')
    if os.path.exists(f'{sys.argv[1]}/attribution.rpt') and os.path.exists(f'{sys.argv[2]}/attribution.rpt'):
        print_attribution(read_attribution(sys.argv[1]), read_attribution(sys.argv[2]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
