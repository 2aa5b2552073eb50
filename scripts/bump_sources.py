#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py    IR-drop feed points from the assumed bump array
# ==============================================================================

import argparse
import math
import re
import sys

from check_m7_tracks import def_statements, wiring_shapes

LAYER = 'M9'
PITCH_UM = 50.0
PAD_UM = 16.0
NETS = ('VDD', 'VSS')


def strap_boxes(path, nets):
    """Die box and the M9 shapes of each supply net, in um."""
    die = None
    units = 1000
    vias = {}
    boxes = {net: [] for net in nets}
    for section, tokens in def_statements(path):
        if section == 'HEADER':
            units = tokens['units']
            die = tuple(v / units for v in tokens['die'])
        elif section == 'SPECIALNETS' and tokens[0] == '-' and tokens[1] in nets:
            for box in wiring_shapes(tokens, LAYER, {}, vias, True, {}):
                boxes[tokens[1]].append(tuple(v / units for v in box))
    if die is None:
        raise SystemExit(f'{path}: no DIEAREA')
    return die, boxes


def bump_sites(die, pitch, phase):
    """Centres of one rail's bumps, phase 0 for VDD and 1 for VSS.

    The two arrays are offset by half a pitch in x and y about the die centre.
    """
    x1, y1, x2, y2 = die
    centre_x = (x1 + x2) / 2
    centre_y = (y1 + y2) / 2
    shift = pitch / 4 if phase else -pitch / 4
    sites = []
    first_i = math.ceil((x1 - centre_x - shift) / pitch)
    last_i = math.floor((x2 - centre_x - shift) / pitch)
    first_j = math.ceil((y1 - centre_y - shift) / pitch)
    last_j = math.floor((y2 - centre_y - shift) / pitch)
    for j in range(first_j, last_j + 1):
        for i in range(first_i, last_i + 1):
            sites.append((centre_x + shift + i * pitch, centre_y + shift + j * pitch))
    return sites


def feed_points(sites, straps, pad):
    """Points on the straps that lie under each bump pad."""
    points = []
    missed = 0
    for bump_x, bump_y in sites:
        found = False
        for x1, y1, x2, y2 in straps:
            vertical = (y2 - y1) >= (x2 - x1)
            if vertical and x1 < bump_x + pad / 2 and x2 > bump_x - pad / 2 and y1 <= bump_y <= y2:
                points.append((round((x1 + x2) / 2, 3), round(bump_y, 3)))
                found = True
            elif not vertical and y1 < bump_y + pad / 2 and y2 > bump_y - pad / 2 and x1 <= bump_x <= x2:
                points.append((round(bump_x, 3), round((y1 + y2) / 2, 3)))
                found = True
        missed += not found
    return sorted(set(points)), missed


def toml_block(net, points):
    lines = [f'sources.{net} = [']
    lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
    lines.append(']')
    return lines


def update(path, blocks):
    """Replace the sources of the [power] table in a configuration file."""
    lines = open(path).read().split('\n')
    kept = []
    skipping = False
    for line in lines:
        if re.match(r'\s*sources\.\w+\s*=\s*\[', line):
            skipping = not line.rstrip().endswith(']')
            continue
        if skipping:
            skipping = line.strip() != ']'
            continue
        kept.append(line)
    start = next((i for i, line in enumerate(kept) if line.strip() == '[power]'), None)
    if start is None:
        raise SystemExit(f'{path}: no [power] table')
    end = start + 1
    while end < len(kept) and not kept[end].startswith('['):
        end += 1
    while end > start + 1 and not kept[end - 1].strip():
        end -= 1
    insert = []
    for block in blocks:
        insert += [''] + block
    kept[end:end] = insert
    open(path, 'w').write('\n'.join(kept).rstrip('\n') + '\n')


def main():
    parser = argparse.ArgumentParser(description='Bump feed points for static IR drop')
    parser.add_argument('layout', help='DEF with the power grid')
    parser.add_argument('--pitch', type=float, default=PITCH_UM, help='bump pitch of one rail, um')
    parser.add_argument('--pad', type=float, default=PAD_UM, help='bump pad width, um')
    parser.add_argument('--update', metavar='TOML', help='rewrite the sources in this file')
    args = parser.parse_args()

    die, straps = strap_boxes(args.layout, NETS)
    blocks = []
    failed = False
    for phase, net in enumerate(NETS):
        if not straps[net]:
            print(f'FAIL: {net} has no {LAYER} straps in {args.layout}', file=sys.stderr)
            failed = True
            continue
        sites = bump_sites(die, args.pitch, phase)
        points, missed = feed_points(sites, straps[net], args.pad)
        print(f'{net}: {len(sites)} bumps, {len(points)} feed points, '
              f'{missed} bumps over no {net} strap', file=sys.stderr)
        if not points:
            failed = True
        blocks.append(toml_block(net, points))
    if failed:
        return 1

    if args.update:
        update(args.update, blocks)
    else:
        for block in blocks:
            print('\n'.join(block))
    return 0


if __name__ == '__main__':
    sys.exit(main())
