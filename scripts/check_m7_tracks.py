#!/usr/bin/env python3
# ==============================================================================
# check_m7_tracks.py    No block shape on the reserved M7 tracks
# ==============================================================================

import argparse
import os
import re
import sys

from check_utilization import TOKEN, kit_lefs

LAYER = 'M7'
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
RESERVED_EVERY = 3


def tech_lef():
    home = os.environ.get('FLOW_HOME')
    if not home:
        raise SystemExit('FLOW_HOME is not set, so the technology LEF cannot be found')
    return os.path.join(home, 'platforms/asap7/lef/asap7_tech_1x_201209.lef')


def number(token):
    return re.fullmatch(r'-?\d+(\.\d+)?', token) is not None


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_layer_rules(path, layer):
    """Pitch, width and the spacing table of one routing layer, in um."""
    rules = {'pitch': None, 'width': None, 'spacing': None, 'table': []}
    inside = False
    table = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ['LAYER', layer]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ['END', layer]:
            break
        if words[0] == 'PITCH':
            rules['pitch'] = float(words[1])
        elif words[0] == 'WIDTH' and len(words) == 3 and not table:
            rules['width'] = float(words[1])
        elif words[0] == 'SPACING' and len(words) >= 2 and number(words[1].rstrip(';')):
            rules['spacing'] = float(words[1].rstrip(';'))
        elif words[0] == 'SPACINGTABLE':
            table = True
        elif table and words[0] == 'WIDTH':
            values = [w for w in words[1:] if w != ';']
            rules['table'].append((float(values[0]), float(values[-1])))
            if line.rstrip().endswith(';'):
                table = False
    if rules['pitch'] is None or rules['width'] is None:
        raise SystemExit(f'{path}: no pitch or width for {layer}')
    return rules


def spacing_for(rules, width_um):
    """Spacing to a neighbour when the wider of the two is width_um wide."""
    spacing = rules['spacing'] or 0.0
    for threshold, value in rules['table']:
        if width_um >= threshold - 1e-9:
            spacing = value
    return spacing


def read_lef_geometry(paths, layer):
    """Shapes on one layer of LEF vias and macros: {name: [(x1, y1, x2, y2)]} in um."""
    vias, macros, sizes = {}, {}, {}
    for path in paths:
        kind = name = None
        current = None
        for line in open(path):
            words = line.replace(';', ' ;').split()
            if not words:
                continue
            if words[0] == 'VIA' and len(words) >= 2 and kind is None:
                kind, name = 'via', words[1]
                continue
            if words[0] == 'MACRO' and len(words) >= 2 and kind is None:
                kind, name = 'macro', words[1]
                continue
            if kind is None:
                continue
            if words[0] == 'END' and len(words) >= 2 and words[1] == name:
                kind = name = current = None
                continue
            if kind == 'macro' and words[0] == 'SIZE':
                sizes[name] = (float(words[1]), float(words[3]))
            if words[0] == 'LAYER':
                current = words[1]
            elif words[0] == 'RECT' and current == layer:
                values = [float(w) for w in words[1:] if number(w)]
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                (vias if kind == 'via' else macros).setdefault(name, []).append(box)
    return vias, macros, sizes


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def def_statements(path):
    """Yield (section, tokens) for every statement of the DEF."""
    section = None
    statement = []
    header = {'units': 1000, 'die': None}
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == 'UNITS' and len(words) >= 4:
                    header['units'] = int(float(words[3]))
                elif words[0] == 'DIEAREA':
                    values = [int(float(w)) for w in TOKEN.findall(stripped) if number(w)]
                    header['die'] = (min(values[0::2]), min(values[1::2]),
                                     max(values[0::2]), max(values[1::2]))
                    yield 'HEADER', header
                elif len(words) >= 2 and words[1].isdigit() and words[0] not in ('UNITS',):
                    section = words[0]
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            for token in TOKEN.findall(line):
                if token == ';':
                    if statement:
                        yield section, statement
                    statement = []
                else:
                    statement.append(token)


def orient_point(x, y, orientation, width=0, height=0):
    """Place a point of a master or pin by its DEF orientation."""
    if orientation in ('N', 'R0'):
        return x, y
    if orientation in ('S', 'R180'):
        return width - x, height - y
    if orientation in ('FN', 'MY'):
        return width - x, y
    if orientation in ('FS', 'MX'):
        return x, height - y
    if orientation in ('W', 'R90'):
        return height - y, x
    if orientation in ('E', 'R270'):
        return y, width - x
    if orientation in ('FW', 'MXR90'):
        return y, x
    if orientation in ('FE', 'MYR90'):
        return height - y, width - x
    raise SystemExit(f'unknown orientation {orientation}')


def orient_box(box, orientation, width=0, height=0):
    x1, y1 = orient_point(box[0], box[1], orientation, width, height)
    x2, y2 = orient_point(box[2], box[3], orientation, width, height)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def generated_via(tokens, layer):
    """Shapes on one layer of a DEF via given by a via rule."""
    values = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == '+' and index + 1 < len(tokens):
            key = tokens[index + 1]
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != '+':
                args.append(tokens[index])
                index += 1
            values.setdefault(key, []).append(args)
        else:
            index += 1
    boxes = []
    for args in values.get('RECT', []):
        if args[0] == layer:
            numbers = [int(a) for a in args[1:] if number(a)]
            boxes.append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                          max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
    if 'LAYERS' not in values:
        return boxes
    bottom, _, top = values['LAYERS'][0][:3]
    if layer not in (bottom, top):
        return boxes
    cut_x, cut_y = (int(v) for v in values['CUTSIZE'][0][:2])
    space_x, space_y = (int(v) for v in values['CUTSPACING'][0][:2])
    enclosure = [int(v) for v in values['ENCLOSURE'][0][:4]]
    rows, cols = (int(v) for v in values.get('ROWCOL', [['1', '1']])[0][:2])
    origin = [int(v) for v in values.get('ORIGIN', [['0', '0']])[0][:2]]
    offset = [int(v) for v in values.get('OFFSET', [['0', '0', '0', '0']])[0][:4]]
    half_w = (cols * cut_x + (cols - 1) * space_x) / 2
    half_h = (rows * cut_y + (rows - 1) * space_y) / 2
    if layer == bottom:
        ex, ey, ox, oy = enclosure[0], enclosure[1], offset[0], offset[1]
    else:
        ex, ey, ox, oy = enclosure[2], enclosure[3], offset[2], offset[3]
    cx, cy = origin[0] + ox, origin[1] + oy
    boxes.append((cx - half_w - ex, cy - half_h - ey, cx + half_w + ex, cy + half_h + ey))
    return boxes


ATTRIBUTES = {'USE', 'SOURCE', 'WEIGHT', 'PROPERTY', 'ORIGINAL', 'PATTERN', 'ESTCAP',
              'SHIELDNET', 'VOLTAGE', 'FIXEDBUMP', 'FREQUENCY', 'NONDEFAULTRULE',
              'SUBNET', 'XTALK', 'SPACING', 'WIDTH'}


def wiring_shapes(tokens, layer, default_width, via_shapes, special, rule_width):
    """Yield (x1, y1, x2, y2) on one layer for the routing of one net statement."""
    index = 0
    in_wiring = False
    current_layer = None
    width = default_width
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == '+':
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ''
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                in_wiring = True
                index += 2
                current_layer, width, last, index = start_path(tokens, index, special,
                                                               default_width, rule_width)
                continue
            if keyword == 'SHIELD':
                in_wiring = True
                index += 3
                current_layer, width, last, index = start_path(tokens, index, special,
                                                               default_width, rule_width)
                continue
            if keyword in ('SHAPE', 'STYLE', 'MASK'):
                index += 3
                continue
            if keyword == 'RECT' and special:
                box_layer = tokens[index + 2]
                values = [int(v) for v in tokens[index + 3:index + 11] if number(v)][:4]
                if box_layer == layer:
                    yield (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
                index += 9
                continue
            if keyword == 'POLYGON' and special:
                box_layer = tokens[index + 2]
                index += 3
                xs, ys = [], []
                while index < len(tokens) and tokens[index] == '(':
                    xs.append(int(tokens[index + 1]))
                    ys.append(int(tokens[index + 2]))
                    index += 4
                if box_layer == layer:
                    yield min(xs), min(ys), max(xs), max(ys)
                continue
            if keyword in ATTRIBUTES:
                in_wiring = False
            index += 1
            continue
        if not in_wiring:
            index += 1
            continue
        if token == 'NEW':
            index += 1
            current_layer, width, last, index = start_path(tokens, index, special,
                                                           default_width, rule_width)
            continue
        if token == '(':
            x_token, y_token = tokens[index + 1], tokens[index + 2]
            index += 3
            extension = None
            if tokens[index] != ')':
                extension = int(tokens[index])
                index += 1
            index += 1
            x = last[0] if x_token == '*' else int(x_token)
            y = last[1] if y_token == '*' else int(y_token)
            if last is not None and current_layer == layer and width:
                half = width / 2
                ext = half if extension is None else extension
                if x == last[0]:
                    yield x - half, min(y, last[1]) - ext, x + half, max(y, last[1]) + ext
                else:
                    yield min(x, last[0]) - ext, y - half, max(x, last[0]) + ext, y + half
            last = (x, y)
            continue
        if token == 'RECT' and last is not None:
            values = [int(v) for v in tokens[index + 2:index + 6]]
            if current_layer == layer:
                yield (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                       last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3]))
            index += 7
            continue
        if token in ('VIRTUAL', 'TAPER'):
            last = None if token == 'VIRTUAL' else last
            index += 1
            continue
        if token in ('TAPERRULE', 'MASK', 'STYLE'):
            index += 2
            continue
        if last is not None and not number(token) and token != '*':
            columns = rows = 1
            step_x = step_y = 0
            name = token
            index += 1
            if index < len(tokens) and tokens[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                index += 1
            if index + 6 < len(tokens) and tokens[index] == 'DO':
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for box in via_shapes.get(name, []):
                for column in range(columns):
                    for row in range(rows):
                        dx = last[0] + column * step_x
                        dy = last[1] + row * step_y
                        yield box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy
            continue
        index += 1


def start_path(tokens, index, special, default_width, rule_width):
    layer = tokens[index]
    index += 1
    width = rule_width.get(layer, default_width.get(layer))
    if special and index < len(tokens) and number(tokens[index]):
        width = int(tokens[index])
        index += 1
    return layer, width, None, index


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Reserved M7 tracks kept free')
    parser.add_argument('layout', help='DEF of the block, routed for a full check')
    parser.add_argument('--lef', action='append', default=[], help='extra LEF files')
    parser.add_argument('--limit', type=int, default=20, help='violations to print')
    args = parser.parse_args()

    rules = read_layer_rules(tech_lef(), LAYER)
    print(f'{LAYER} in the technology LEF: pitch {rules["pitch"]:g} um, '
          f'width {rules["width"]:g} um, spacing {spacing_for(rules, rules["width"]):g} um, '
          f'{spacing_for(rules, rules["width"] + 0.001):g} um beside a wider shape')
    if abs(rules['pitch'] - TRACK_PITCH_UM) > 1e-9:
        print(f'FAIL: the reserved tracks assume a {TRACK_PITCH_UM} um pitch')
        return 1

    lefs = kit_lefs() + args.lef
    lef_vias, lef_macros, sizes = read_lef_geometry(lefs, LAYER)

    header = None
    vias = {}
    rule_widths = {}
    shapes = []
    counts = {}
    routed_nets = 0
    for section, tokens in def_statements(args.layout):
        if section == 'HEADER':
            header = tokens
            units = header['units']
            to_dbu = lambda value: round(value * units)
            vias.update({name: [tuple(to_dbu(v) for v in box) for box in boxes]
                         for name, boxes in lef_vias.items()})
            default_width = {LAYER: to_dbu(rules['width'])}
            continue
        if header is None:
            continue
        if section == 'VIAS' and tokens[0] == '-':
            vias[tokens[1]] = generated_via(tokens[2:], LAYER)
        elif section == 'NONDEFAULTRULES' and tokens[0] == '-':
            widths = {}
            for index, token in enumerate(tokens):
                if token == 'LAYER' and index + 3 < len(tokens) and tokens[index + 2] == 'WIDTH':
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            rule_widths[tokens[1]] = widths
        elif section in ('NETS', 'SPECIALNETS') and tokens[0] == '-':
            special = section == 'SPECIALNETS'
            rule = {}
            if '+' in tokens and 'NONDEFAULTRULE' in tokens:
                position = tokens.index('NONDEFAULTRULE')
                rule = rule_widths.get(tokens[position + 1], {})
            if 'ROUTED' in tokens or 'FIXED' in tokens or 'COVER' in tokens:
                routed_nets += not special
            kind = 'power' if special else 'signal'
            for box in wiring_shapes(tokens, LAYER, default_width, vias, special, rule):
                shapes.append((kind, tokens[1], box))
                counts[kind] = counts.get(kind, 0) + 1
        elif section == 'PINS' and tokens[0] == '-':
            place = (0, 0, 'N')
            boxes = []
            port_layer = None
            for index, token in enumerate(tokens):
                if token == 'LAYER':
                    port_layer = tokens[index + 1]
                    values = [int(v) for v in tokens[index + 2:index + 12] if number(v)][:4]
                    if port_layer == LAYER:
                        boxes.append(tuple(values))
                elif token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            for box in boxes:
                x1, y1, x2, y2 = orient_box(box, place[2])
                shapes.append(('pin', tokens[1], (x1 + place[0], y1 + place[1],
                                                  x2 + place[0], y2 + place[1])))
                counts['pin'] = counts.get('pin', 0) + 1
        elif section == 'COMPONENTS' and tokens[0] == '-' and tokens[2] in lef_macros:
            master = tokens[2]
            for index, token in enumerate(tokens):
                if token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                    x, y, orientation = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                    width, height = sizes[master]
                    for box in lef_macros[master]:
                        placed = orient_box(box, orientation, width, height)
                        shapes.append(('macro', tokens[1], tuple(
                            to_dbu(v) + offset for v, offset in zip(placed, (x, y, x, y)))))
                        counts['macro'] = counts.get('macro', 0) + 1
        elif section == 'FILLS' and tokens[:3] == ['-', 'LAYER', LAYER]:
            values = [int(v) for v in tokens if number(v)]
            for start in range(0, len(values) - 3, 4):
                x1, y1, x2, y2 = values[start:start + 4]
                shapes.append(('fill', '', (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                counts['fill'] = counts.get('fill', 0) + 1

    if header is None or header['die'] is None:
        print('FAIL: the DEF has no DIEAREA')
        return 1

    west = header['die'][0]
    offset = round(TRACK_OFFSET_UM * units)
    step = round(TRACK_PITCH_UM * units) * RESERVED_EVERY
    reserved_half = round(rules['width'] * units) / 2
    violations = []
    for kind, name, (x1, y1, x2, y2) in shapes:
        width_um = min(x2 - x1, y2 - y1) / units
        spacing = round(spacing_for(rules, max(width_um, rules['width'])) * units)
        reach = reserved_half + spacing
        first = int((x1 - reach - west - offset) // step)
        last = int((x2 + reach - west - offset) // step) + 1
        for track in range(first, last + 1):
            centre = west + offset + track * step
            if x1 < centre + reach and x2 > centre - reach:
                violations.append((kind, name, (x1, y1, x2, y2), track * RESERVED_EVERY, spacing))
                break

    summary = ', '.join(f'{counts[k]} {k}' for k in sorted(counts)) or 'none'
    print(f'{LAYER} shapes: {summary}; {routed_nets} routed signal nets')
    if routed_nets == 0:
        print('note: the DEF has no signal routing, so only pins, power and macros were checked')
    for kind, name, box, track, spacing in violations[:args.limit]:
        x1, y1, x2, y2 = (v / units for v in box)
        print(f'  {kind:<6} {name:<30} x {x1:.3f}..{x2:.3f} y {y1:.3f}..{y2:.3f} '
              f'within {spacing / units:g} um of reserved track {track}')
    if violations:
        print(f'FAIL: {len(violations)} {LAYER} shapes on or beside a reserved track')
        return 1
    print(f'PASS: no {LAYER} shape on or beside a reserved track')
    return 0


if __name__ == '__main__':
    sys.exit(main())
