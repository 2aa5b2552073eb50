#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py    Share of SLVT cells in a netlist or DEF
# ==============================================================================

import argparse
import collections
import re
import sys

from check_utilization import (components, is_block, is_physical_only, is_tap,
                               kit_lefs, netlist_cells, read_def, read_lef_masters)

LIMIT_PCT = 28.0
FLAVOUR = re.compile(r'_ASAP7_75t_(SL|R|L|SRAM)$')


def main():
    parser = argparse.ArgumentParser(description='SLVT share of the standard cells')
    parser.add_argument('layout', help='netlist (.v) or DEF')
    parser.add_argument('--top', help='top module of the netlist')
    parser.add_argument('--limit', type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    masters = read_lef_masters(kit_lefs())
    if args.layout.endswith('.def'):
        design = read_def(args.layout, {'COMPONENTS'})
        names = [master for _, master, _, _, _, _ in components(design)]
    else:
        names = [master for master, _ in netlist_cells(args.layout, args.top)]

    # Taps, fill and decap carry no logic, so they stay out of the share
    counts = collections.Counter()
    unknown = set()
    for name in names:
        view = masters.get(name)
        if view is None:
            unknown.add(name)
            continue
        if is_block(view) or is_physical_only(view) or is_tap(view):
            continue
        match = FLAVOUR.search(name)
        if match is None:
            unknown.add(name)
            continue
        counts[match.group(1)] += 1

    if unknown:
        print('FAIL: cells of no known kit flavour: ' + ', '.join(sorted(unknown)[:10]))
        return 1
    total = sum(counts.values())
    if total == 0:
        print('FAIL: no standard cells found')
        return 1

    labels = {'L': 'LVT', 'R': 'RVT', 'SL': 'SLVT', 'SRAM': 'SRAM'}
    for flavour in ('L', 'R', 'SL', 'SRAM'):
        share = 100.0 * counts[flavour] / total
        print(f'{labels[flavour]:<6} {counts[flavour]:>8,}  {share:6.2f}%')
    print(f'{"total":<6} {total:>8,}')
    share = 100.0 * counts['SL'] / total
    verdict = 'PASS' if share <= args.limit else 'FAIL'
    print(f'{verdict}: SLVT {share:.2f}% of cells, limit {args.limit:g}%')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
