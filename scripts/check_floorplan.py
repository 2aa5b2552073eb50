#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py    Placed design and flow settings against the plan
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys

from check_utilization import (TARGET_PCT, TOLERANCE_PCT, components, core_box, is_block,
                               kit_lefs, measure_def, read_def, read_lef_masters,
                               read_lef_sites)

ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
BACK_GAP_UM = 2.0
KEEPOUT_SIDE_UM = 1.0
KEEPOUT_END_UM = 2.0
CHANNEL_UM = 16.0
CHANNEL_TOLERANCE_UM = 0.5
FLUSH_TOLERANCE_UM = 0.3
EDGE_TOLERANCE_UM = 0.5
CHAINS = 16
ROUTING_LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']

# Pin plan: (port pattern, edge, allowed layers), first match wins
PIN_PLAN = [
    ('feat_*', 'west', {'M4', 'M6'}),
    ('kp_*', 'east', {'M4', 'M6'}),
    ('cfg_*', 'south', {'M5'}),
    ('clk', 'south', {'M5'}),
    ('lite_clk', 'south', {'M5'}),
    ('rst_n', 'south', {'M5'}),
    ('lite_rst_n', 'south', {'M5'}),
    ('scan_*', 'north', {'M5'}),
]

FACING = {('FN', 'N'), ('MY', 'R0')}
ORIENTATIONS = {'N', 'FN', 'R0', 'MY'}
PASS_THROUGH = re.compile(r'^(BUF|INV|HB\d|CKINV|CKBUF|DLL|DHL)')

failures = []


def report(item, ok, text):
    print(f'{"PASS" if ok else "FAIL"}  {item:<16} {text}')
    if not ok:
        failures.append(item)


# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

def read_make_variables(paths):
    """Plain assignments of make files, later files and plain '=' winning over '?='."""
    values = {}
    for path in paths:
        text = open(path).read().replace('\\\n', ' ')
        for line in text.split('\n'):
            match = re.match(r'\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*([?:+]?=)\s*(.*?)\s*(#.*)?$', line)
            if not match:
                continue
            name, operator, value = match.group(1), match.group(2), match.group(3)
            if operator == '?=' and name in values:
                continue
            if operator == '+=':
                values[name] = (values.get(name, '') + ' ' + value).strip()
            else:
                values[name] = value
    return values


def check_settings(config):
    if not os.path.exists(config):
        report('settings', False, f'{config} does not exist')
        return
    platform = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms/asap7/config.mk')
    own = read_make_variables([config])
    values = read_make_variables([platform, config]) if os.path.exists(platform) else own
    low = values.get('MIN_ROUTING_LAYER', '')
    high = values.get('MAX_ROUTING_LAYER', '')
    ok = low in ROUTING_LAYERS and high == ROUTING_LAYERS[-1]
    report('routing_layers', ok, f'signals on {low or "?"} to {high or "?"}, plan M1 to M7')
    if 'CORE_UTILIZATION' in own:
        value = own['CORE_UTILIZATION']
        ok = re.fullmatch(r'[\d.]+', value) is not None and abs(float(value) - TARGET_PCT) < 1e-6
        report('core_setting', ok, f'CORE_UTILIZATION = {value}, plan {TARGET_PCT:g}')


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

def check_outline(design):
    x1, y1, x2, y2 = design['die']
    width, height = (x2 - x1) / design['units'], (y2 - y1) / design['units']
    ratio = width / height
    ok = abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE
    report('outline', ok, f'die {width:.3f} x {height:.3f} um, width {ratio:.3f} times the height')


def check_utilization(path, masters, sites):
    if not os.path.exists(path):
        report('utilization', False, f'{path} does not exist')
        return
    result = measure_def(path, masters, sites)
    if result['unknown']:
        report('utilization', False, 'no LEF view for ' + ', '.join(sorted(result['unknown'])[:5]))
        return
    used = result['cells'] + result['taps'] + result['macros']
    share = 100.0 * used / result['core']
    ok = abs(share - TARGET_PCT) <= TOLERANCE_PCT
    report('utilization', ok, f'{share:.2f}% at the floorplan, plan {TARGET_PCT:g}% '
           f'+/- {TOLERANCE_PCT:g}')


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def check_macros(design, masters, sites):
    units = design['units']
    core = [v / units for v in core_box(design, sites)]
    macros, cells = [], []
    for instance, master, status, x, y, orientation in components(design):
        view = masters.get(master)
        if view is None:
            continue
        if x is None:
            if is_block(view):
                report('macro_placed', False, f'{instance} is not placed')
            continue
        width, height = view['width'], view['height']
        if orientation in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = (x / units, y / units, x / units + width, y / units + height)
        if is_block(view):
            macros.append((instance, master, status, orientation, box))
        else:
            cells.append((instance, box))
    report('macro_count', bool(macros), f'{len(macros)} macros placed')
    if not macros:
        return

    wrong = [f'{m[0]} {m[3]}' for m in macros if m[3] not in ORIENTATIONS]
    report('orientation', not wrong, 'every macro R0 or MY' if not wrong
           else f'{len(wrong)} not R0 or MY: ' + ', '.join(wrong[:5]))

    loose = [m[0] for m in macros if m[2] != 'FIXED']
    report('macro_fixed', not loose, 'every macro FIXED' if not loose
           else f'{len(loose)} not FIXED: ' + ', '.join(loose[:5]))

    edges = []
    for instance, master, _, _, box in macros:
        if master == 'fakeram_256x128':
            if abs(box[1] - core[1]) > FLUSH_TOLERANCE_UM and abs(box[3] - core[3]) > FLUSH_TOLERANCE_UM:
                edges.append(instance)
    report('macro_rows', not edges, '256x128 macros flush with the north or south core edge'
           if not edges else f'{len(edges)} off both edges: ' + ', '.join(edges[:5]))

    # Neighbours in a row: facing pairs share a channel, the rest keep two halos
    close, channels = [], []
    ordered = sorted(macros, key=lambda m: m[4][0])
    for index, (name, _, _, orientation, box) in enumerate(ordered):
        for other_name, _, _, other_orientation, other in ordered[index + 1:]:
            if other[0] - box[2] > CHANNEL_UM * 4:
                break
            overlap_y = min(box[3], other[3]) - max(box[1], other[1])
            gap_x = other[0] - box[2]
            gap_y = max(other[1] - box[3], box[1] - other[3])
            gap = gap_x if overlap_y > 0 else max(gap_x, gap_y)
            if (orientation, other_orientation) in FACING and overlap_y > 0:
                channels.append(gap)
                if gap < CHANNEL_UM - CHANNEL_TOLERANCE_UM:
                    close.append(f'{name}|{other_name} channel {gap:.2f}')
            elif gap < BACK_GAP_UM - 1e-6:
                close.append(f'{name}|{other_name} {gap:.2f}')
    text = (f'{len(channels)} pin channels of {min(channels):.2f} to {max(channels):.2f} um'
            if channels else 'no facing pairs')
    report('macro_spacing', not close, text if not close
           else f'{len(close)} too close: ' + ', '.join(close[:5]))

    # Rows stop 1 um from a macro side, so a 16 um channel keeps 14 um rows
    # that still get taps, and 2 um from its top and bottom
    intruders = []
    halos = sorted((b[0] - KEEPOUT_SIDE_UM, b[1] - KEEPOUT_END_UM,
                    b[2] + KEEPOUT_SIDE_UM, b[3] + KEEPOUT_END_UM, n)
                   for n, _, _, _, b in macros)
    for instance, box in cells:
        for x1, y1, x2, y2, name in halos:
            if x1 > box[2]:
                break
            if box[0] < x2 - 1e-6 and box[2] > x1 + 1e-6 and box[1] < y2 - 1e-6 and box[3] > y1 + 1e-6:
                intruders.append(f'{instance} by {name}')
                break
    report('keepout', not intruders, f'no cell within {KEEPOUT_SIDE_UM:g} um of a macro side '
           f'or {KEEPOUT_END_UM:g} um of its top or bottom'
           if not intruders else f'{len(intruders)} cells in a halo: ' + ', '.join(intruders[:5]))


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def check_pins(design):
    units = design['units']
    x1, y1, x2, y2 = (v / units for v in design['die'])
    wrong = []
    seen = 0
    for tokens in design['sections']['PINS']:
        if tokens[0] != '-':
            continue
        name = tokens[1]
        if 'USE' in tokens and tokens[tokens.index('USE') + 1] in ('POWER', 'GROUND'):
            continue
        layers = {tokens[i + 1] for i, t in enumerate(tokens) if t == 'LAYER'}
        place = None
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                place = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
        seen += 1
        if place is None:
            wrong.append(f'{name} unplaced')
            continue
        distances = {'west': place[0] - x1, 'east': x2 - place[0],
                     'south': place[1] - y1, 'north': y2 - place[1]}
        edge = min(distances, key=distances.get)
        if distances[edge] > EDGE_TOLERANCE_UM:
            edge = 'inside'
        plan = next((p for p in PIN_PLAN if fnmatch.fnmatchcase(name, p[0])), None)
        if plan is None:
            wrong.append(f'{name} not in the pin plan')
        elif edge != plan[1] or not layers or not layers <= plan[2]:
            wrong.append(f'{name} {edge} {"/".join(sorted(layers))}')
    report('pins', seen > 0 and not wrong, f'{seen} signal pins on their planned edges and layers'
           if not wrong else f'{len(wrong)} misplaced: ' + ', '.join(wrong[:8]))


# ------------------------------------------------------------------------------
# Nets: routing layers and scan chains
# ------------------------------------------------------------------------------

def read_nets(design):
    """Net connections and the layers each net is routed on."""
    pins_of = {}
    net_of = {}
    ports = {}
    layers = {}
    for tokens in design['sections']['NETS']:
        if tokens[0] != '-':
            continue
        net = tokens[1]
        members = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == '(':
            owner, pin = tokens[index + 1], tokens[index + 2]
            if owner == 'PIN':
                ports[pin] = net
            else:
                members.append((owner, pin))
                net_of[(owner, pin)] = net
            index += 4
        pins_of[net] = members
        used = set()
        for position, token in enumerate(tokens[index:], start=index):
            if token in ('ROUTED', 'FIXED', 'COVER', 'NEW') and position + 1 < len(tokens):
                used.add(tokens[position + 1])
        layers[net] = used
    return pins_of, net_of, ports, layers


def check_routing(layers):
    high = sorted({layer for used in layers.values() for layer in used} - set(ROUTING_LAYERS))
    routed = sum(1 for used in layers.values() if used)
    report('signal_layers', not high, f'{routed} routed nets, none above M7' if not high
           else 'signal wiring on ' + ', '.join(high))


def check_chains(design, masters, pins_of, net_of, ports):
    master_of = {instance: master for instance, master, _, _, _, _ in components(design)}
    outputs = {}
    for instance, master in master_of.items():
        view = masters.get(master, {'pins': {}})
        outputs[instance] = [p for p, info in view['pins'].items()
                             if info['direction'] == 'OUTPUT' and info['use'] == 'SIGNAL']
    port_of_net = {}
    for port, net in ports.items():
        port_of_net.setdefault(net, []).append(port)

    lengths = []
    problems = []
    for chain in range(CHAINS):
        start = ports.get(f'scan_in[{chain}]')
        target = f'scan_out[{chain}]'
        flops = 0
        reached = set()
        frontier = [start] if start else []
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in port_of_net.get(net, []):
                if port.startswith('scan_out['):
                    reached.add(port)
            for instance, pin in pins_of.get(net, []):
                master = master_of.get(instance, '')
                if pin == 'SI':
                    flops += 1
                elif not (PASS_THROUGH.match(master) and pin in ('A', 'D')):
                    continue
                for output in outputs.get(instance, []):
                    following = net_of.get((instance, output))
                    if following:
                        frontier.append(following)
        lengths.append(flops)
        if reached != {target} or flops == 0:
            found = ', '.join(sorted(reached)) or 'no scan output'
            problems.append(f'chain {chain}: {flops} flops to {found}')
    core = lengths[:CHAINS - 1]
    text = (f'{CHAINS} chains, {sum(lengths)} scan flops, core chains {min(core)} to '
            f'{max(core)}, chain {CHAINS - 1} {lengths[-1]}')
    report('scan_chains', not problems, text if not problems
           else f'{len(problems)} of {CHAINS} chains not stitched: ' + '; '.join(problems[:4]))


def main():
    parser = argparse.ArgumentParser(description='Floorplan and scan targets of the head')
    parser.add_argument('--placed', default='build/kdh/placed.def')
    parser.add_argument('--floorplan', default='build/kdh/floorplan.def')
    parser.add_argument('--config', default='flow/config.mk')
    parser.add_argument('--lef', action='append', default=[], help='extra LEF files')
    args = parser.parse_args()

    lefs = kit_lefs() + args.lef
    masters = read_lef_masters(lefs)
    sites = read_lef_sites(lefs)

    check_settings(args.config)
    check_utilization(args.floorplan, masters, sites)
    if not os.path.exists(args.placed):
        report('placed', False, f'{args.placed} does not exist')
    else:
        design = read_def(args.placed, {'COMPONENTS', 'PINS', 'NETS'})
        check_outline(design)
        check_macros(design, masters, sites)
        check_pins(design)
        pins_of, net_of, ports, layers = read_nets(design)
        check_routing(layers)
        check_chains(design, masters, pins_of, net_of, ports)

    if failures:
        print(f'FAIL: {len(failures)} items missed: ' + ', '.join(failures))
        return 1
    print('PASS: the placed design keeps to the floorplan and scan plan')
    return 0


if __name__ == '__main__':
    sys.exit(main())
