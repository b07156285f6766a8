#!/usr/bin/env python3
"""Per-unit standard-cell power of two power folders (scripts/power_runs.sh), before and after a change.

Usage: power_compare.py BEFORE_DIR AFTER_DIR
Reads each folder's power.rpt; prints idle, clean and full totals, the ratios, and each unit's clean
and full power before and after with the change, in mW. Exits 2 on a missing or unreadable report.
"""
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
    return 0


if __name__ == '__main__':
    sys.exit(main())
