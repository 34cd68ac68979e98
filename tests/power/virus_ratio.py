#!/usr/bin/env python3
"""Standard-cell power of the power virus against the sustained workload."""

import argparse
import json
import sys


def report_power(path):
    """Standard-cell power in W and the power of each group in W, from a report_power JSON file."""
    with open(path) as file:
        report = json.load(file)
    groups = {name: report[name]['total'] for name in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad')}
    return report['Total']['total'] - groups['Macro'] - groups['Pad'], groups


def cell_power(stem):
    """Standard-cell power in mW of one window, from its power report and pin count."""
    cells, groups = report_power(stem + '.json')
    cells *= 1e3
    counts = {}
    with open(stem + '.pins') as file:
        for line in file:
            key, value = line.split()
            counts[key] = int(value)
    return cells, groups, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('virus', help='stem of the virus window\'s power report')
    parser.add_argument('workload', help='stem of the workload window\'s power report')
    parser.add_argument('--limit', type=float, default=1.3, help='least ratio of virus to workload power')
    args = parser.parse_args()

    failures = []
    powers = {}
    for name, stem in (('virus', args.virus), ('workload', args.workload)):
        try:
            cells, groups, counts = cell_power(stem)
        except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            print(f'virus_ratio: FAIL, the {name} report {stem} cannot be read ({error})')
            sys.exit(1)
        print(f'virus_ratio: {name}: standard cells {cells:.2f} mW (sequential {groups["Sequential"] * 1e3:.2f}, '
              f'combinational {groups["Combinational"] * 1e3:.2f}, clock {groups["Clock"] * 1e3:.2f}), '
              f'{counts.get("annotated", 0)} pins annotated, {counts.get("missing", "no count of")} without activity')
        if counts.get('annotated', 0) == 0 or counts.get('missing', 1) != 0:
            failures.append(f'{name}: every standard-cell pin needs activity from the simulation')
        if cells <= 0:
            failures.append(f'{name}: no standard-cell power')
        powers[name] = cells

    if not failures:
        ratio = powers['virus'] / powers['workload']
        print(f'virus_ratio: ratio {ratio:.3f}, limit {args.limit}')
        if ratio < args.limit:
            failures.append(f'ratio {ratio:.3f} below {args.limit}')
    for failure in failures:
        print(f'virus_ratio: {failure}')
    print('virus_ratio: ' + ('FAIL' if failures else 'PASS'))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
