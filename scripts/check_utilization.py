#!/usr/bin/env python3
# ==============================================================================
# check_utilization.py    Starting utilization against the floorplan target
# ==============================================================================

import argparse
import glob
import os
import re
import sys

TARGET_PCT = 62.0
TOLERANCE_PCT = 1.0

TOKEN = re.compile(r'[^\s;()]+|[();]')


def kit_lefs():
    home = os.environ.get('FLOW_HOME')
    if not home:
        raise SystemExit('FLOW_HOME is not set, so the kit LEFs cannot be found')
    files = sorted(glob.glob(os.path.join(home, 'platforms/asap7/lef/*.lef')))
    if not files:
        raise SystemExit('no LEF files under $FLOW_HOME/platforms/asap7/lef')
    return files


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef_masters(paths):
    """Return {master: {'class', 'width', 'height', 'pins'}} with sizes in um."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) > 1:
                name = words[1]
                masters[name] = {'class': '', 'width': 0.0, 'height': 0.0, 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(';').strip()
            elif words[0] == 'SIZE' and len(words) >= 4:
                masters[name]['width'] = float(words[1])
                masters[name]['height'] = float(words[3])
            elif words[0] == 'PIN' and len(words) > 1:
                pin = words[1]
                masters[name]['pins'][pin] = {'direction': '', 'use': 'SIGNAL'}
            elif words[0] == 'DIRECTION' and pin is not None:
                masters[name]['pins'][pin]['direction'] = words[1]
            elif words[0] == 'USE' and pin is not None:
                masters[name]['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    pin = None
    return masters


def is_block(master):
    return master['class'].startswith('BLOCK')


def is_physical_only(master):
    """Fill and decap cells carry no logic and are left out of every count."""
    return master['class'].startswith('CORE SPACER')


def is_tap(master):
    return master['class'].startswith('CORE WELLTAP')


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path, wanted):
    """Return the header and the statements of the wanted sections of a DEF.

    Each statement is a list of tokens, with parentheses kept as tokens.
    """
    design = {'units': 1000, 'die': None, 'rows': [], 'sections': {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == 'UNITS' and len(words) >= 4:
                    design['units'] = int(float(words[3]))
                elif words[0] == 'DIEAREA':
                    numbers = [int(float(w)) for w in TOKEN.findall(stripped)
                               if re.fullmatch(r'-?[\d.]+', w)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design['die'] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == 'ROW' and len(words) >= 13:
                    design['rows'].append({
                        'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                        'nx': int(words[7]), 'ny': int(words[9]),
                        'sx': int(words[11]), 'sy': int(words[12])})
                elif words[0] in wanted and len(words) >= 2 and words[1].isdigit():
                    section = words[0]
                    design['sections'][section] = []
                elif words[0] in ('NETS', 'SPECIALNETS', 'COMPONENTS', 'PINS',
                                  'VIAS', 'BLOCKAGES', 'SCANCHAINS', 'GROUPS',
                                  'REGIONS', 'NONDEFAULTRULES', 'FILLS',
                                  'PINPROPERTIES', 'PROPERTYDEFINITIONS'):
                    section = '#skip ' + words[0]
                continue
            if section.startswith('#skip'):
                if stripped.startswith('END ' + section.split()[1]):
                    section = None
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            for token in TOKEN.findall(line):
                if token == ';':
                    if statement:
                        design['sections'][section].append(statement)
                    statement = []
                else:
                    statement.append(token)
    for name in wanted:
        if name not in design['sections']:
            raise SystemExit(f'{path}: no {name} section')
    return design


def core_box(design, site_widths):
    """Bounding box of the rows in DEF units, taken as the core."""
    if not design['rows']:
        raise SystemExit('the DEF has no ROW statements, so the core is unknown')
    x1 = min(r['x'] for r in design['rows'])
    y1 = min(r['y'] for r in design['rows'])
    x2 = y2 = None
    for row in design['rows']:
        width, height = site_widths[row['site']]
        right = row['x'] + (row['nx'] - 1) * row['sx'] + round(width * design['units'])
        top = row['y'] + (row['ny'] - 1) * row['sy'] + round(height * design['units'])
        x2 = right if x2 is None else max(x2, right)
        y2 = top if y2 is None else max(y2, top)
    return x1, y1, x2, y2


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == 'SITE' and name is None:
                name = words[1]
            elif name and words and words[0] == 'SIZE':
                sites[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == 'END' and words[1] == name:
                name = None
    return sites


def components(design):
    """Yield (instance, master, status, x, y, orientation) from COMPONENTS."""
    for statement in design['sections']['COMPONENTS']:
        if statement[0] != '-':
            continue
        instance, master = statement[1], statement[2]
        status, x, y, orientation = 'UNPLACED', None, None, None
        for index, token in enumerate(statement):
            if token in ('PLACED', 'FIXED', 'COVER') and statement[index - 1] == '+':
                status = token
                x = int(statement[index + 2])
                y = int(statement[index + 3])
                orientation = statement[index + 5]
        yield instance, master, status, x, y, orientation


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign',
            'reg', 'supply0', 'supply1', 'tri'}


def netlist_cells(path, top=None):
    """Return [(master, instance)] of the top module of a flat netlist."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    modules = re.findall(r'\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b', text, flags=re.S)
    if not modules:
        raise SystemExit(f'{path}: no module found')
    names = [name for name, _ in modules]
    if top is None:
        instantiated = set()
        for _, body in modules:
            instantiated.update(re.findall(r'^\s*(\w+)\s', body, flags=re.M))
        roots = [name for name in names if name not in instantiated]
        if len(roots) != 1:
            raise SystemExit(f'{path}: cannot tell the top module among {roots}; give --top')
        top = roots[0]
    body = dict(modules).get(top)
    if body is None:
        raise SystemExit(f'{path}: no module {top}')
    cells = []
    for statement in body.split(';'):
        match = re.match(r'\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(',
                         statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            cells.append((match.group(1), match.group(2)))
    if not cells:
        raise SystemExit(f'{path}: the module {top} has no cell instances')
    return cells


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

def measure_def(path, masters, sites):
    design = read_def(path, {'COMPONENTS'})
    units = design['units']
    x1, y1, x2, y2 = core_box(design, sites)
    core = (x2 - x1) * (y2 - y1) / units / units
    cells = taps = macros = 0.0
    unknown = set()
    for _, master, _, _, _, _ in components(design):
        view = masters.get(master)
        if view is None:
            unknown.add(master)
            continue
        area = view['width'] * view['height']
        if is_block(view):
            macros += area
        elif is_physical_only(view):
            continue
        elif is_tap(view):
            taps += area
        else:
            cells += area
    return {'core': core, 'cells': cells, 'taps': taps, 'macros': macros,
            'unknown': unknown, 'core_box': (x1 / units, y1 / units, x2 / units, y2 / units)}


def measure_netlist(path, masters, core, top=None):
    cells = macros = 0.0
    unknown = set()
    for master, _ in netlist_cells(path, top):
        view = masters.get(master)
        if view is None:
            unknown.add(master)
            continue
        area = view['width'] * view['height']
        if is_block(view):
            macros += area
        elif not is_physical_only(view):
            cells += area
    return {'core': core, 'cells': cells, 'taps': 0.0, 'macros': macros,
            'unknown': unknown, 'core_box': None}


def main():
    parser = argparse.ArgumentParser(description='Starting utilization of the head')
    parser.add_argument('layout', help='floorplan DEF, or a synthesized netlist (.v)')
    parser.add_argument('--def', dest='floorplan',
                        help='with a netlist: DEF that gives the core and the taps')
    parser.add_argument('--core', type=float, nargs=2, metavar=('WIDTH', 'HEIGHT'),
                        help='with a netlist and no DEF: core size in um')
    parser.add_argument('--top', help='top module of the netlist')
    parser.add_argument('--lef', action='append', default=[], help='extra LEF files')
    parser.add_argument('--target', type=float, default=TARGET_PCT)
    parser.add_argument('--tolerance', type=float, default=TOLERANCE_PCT,
                        help='allowed distance from the target in percentage points')
    args = parser.parse_args()

    lefs = kit_lefs() + args.lef
    masters = read_lef_masters(lefs)
    sites = read_lef_sites(lefs)

    if args.layout.endswith('.def'):
        result = measure_def(args.layout, masters, sites)
    else:
        if args.floorplan:
            layout = measure_def(args.floorplan, masters, sites)
            core = layout['core']
            taps = layout['taps']
        elif args.core:
            core = args.core[0] * args.core[1]
            taps = None
        else:
            parser.error('a netlist needs --def or --core for the core area')
        result = measure_netlist(args.layout, masters, core, args.top)
        if taps is None:
            print('note: no DEF given, so tap cells are not counted')
        else:
            result['taps'] = taps

    if result['unknown']:
        print('FAIL: masters with no LEF view: ' + ', '.join(sorted(result['unknown'])[:10]))
        return 1
    if result['core'] <= 0:
        print('FAIL: the core area is zero')
        return 1

    used = result['cells'] + result['taps'] + result['macros']
    utilization = 100.0 * used / result['core']
    rows = [('standard cells', result['cells']), ('tap cells', result['taps']),
            ('macros', result['macros']), ('core', result['core'])]
    for label, value in rows:
        print(f'{label:<16} {value:>12,.1f} um2')
    if result['core_box']:
        box = ', '.join(f'{v:.3f}' for v in result['core_box'])
        print(f'{"core box":<16} ({box}) um')
    low = args.target - args.tolerance
    high = args.target + args.tolerance
    verdict = 'PASS' if low <= utilization <= high else 'FAIL'
    print(f'{verdict}: utilization {utilization:.2f}% against {args.target:g}% '
          f'+/- {args.tolerance:g} points')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
