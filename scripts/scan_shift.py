#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py    Scan chains traced and shifted in a netlist
# ==============================================================================

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
TOP = 'kdh'
BENCH = 'kdh_scan_tb'

BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINVDC)')
THRESHOLDS = ('_L', '_SL')


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\];,.:{}=\#])
  | (?P<bad>.)
''', re.VERBOSE | re.DOTALL)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == 'bad':
            raise NetlistError(f'{path}:{line}: cannot parse {value!r}')
        if kind in ('space', 'comment'):
            line += value.count('\n')
            continue
        yield kind, value, line


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.DOTALL)
        for match in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.DOTALL):
            name, body = match.groups()
            order = re.match(r'\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;', body, re.DOTALL)
            ports = {}
            direction = None
            for token in re.findall(r'\[[^\]]*\]|\w+|[;,()]', body):
                if token in ('input', 'output', 'inout'):
                    direction = token
                elif token in (';', ')'):
                    direction = None
                elif direction and re.fullmatch(r'[A-Za-z_]\w*', token) and \
                        token not in ('logic', 'wire', 'reg', 'signed', 'var'):
                    ports[token] = direction
            names = []
            if order:
                names = [port for port in re.findall(r'[A-Za-z_]\w*', order.group(1))
                         if port in ports]
            models[name] = (names, ports)
    return models


# The kit has Verilog models for its RVT cells alone. An LVT or SLVT cell
# works as its RVT twin does, so each one used is a wrapper around that twin.
def model_of(cell, models):
    if cell in models:
        return cell
    for suffix in THRESHOLDS:
        if cell.endswith('_ASAP7_75t' + suffix):
            twin = cell[:-len(suffix)] + '_R'
            if twin in models:
                return twin
    return None


def threshold_wrappers(cells, models, path):
    lines = ['// Vt flavors of the kit cells, mapped to the RVT models', '']
    for cell in sorted(cells):
        base = model_of(cell, models)
        if base is None or base == cell:
            continue
        names, ports = models[base]
        lines.append(f'module {cell} ({", ".join(names)});')
        for port in names:
            lines.append(f'  {ports[port]} {port};')
        links = ', '.join(f'.{port}({port})' for port in names)
        lines.append(f'  {base} rvt ({links});')
        lines.append('endmodule')
        lines.append('')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = list(tokens(text, path))
    netlist = Netlist()
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f'{path}: ends inside a statement')
        kind, value, line = stream[position]
        if expected is not None and value != expected:
            raise NetlistError(f'{path}:{line}: expected {expected!r}, found {value!r}')
        position += 1
        return kind, value, line

    def peek():
        return stream[position][1] if position < len(stream) else None

    def identifier():
        kind, value, line = take()
        if kind not in ('name', 'escaped'):
            raise NetlistError(f'{path}:{line}: expected a name, found {value!r}')
        return value

    def net_reference():
        kind, value, line = take()
        if kind == 'number':
            return value
        if kind not in ('name', 'escaped'):
            raise NetlistError(f'{path}:{line}: cannot parse net {value!r}')
        if peek() == '[':
            take('[')
            bit_kind, bit, bit_line = take()
            if bit_kind != 'number' or peek() != ']':
                raise NetlistError(f'{path}:{bit_line}: cannot parse the select of {value}')
            take(']')
            value = f'{value}[{bit}]'
        return value

    def bus_range():
        if peek() != '[':
            return None
        take('[')
        high = int(take()[1])
        take(':')
        low = int(take()[1])
        take(']')
        return high, low

    while position < len(stream):
        kind, word, line = take()
        if word == 'module':
            modules += 1
            name = identifier()
            if name != TOP or modules > 1:
                raise NetlistError(f'{path}:{line}: module {name} is not the one flat {TOP}')
            take('(')
            while peek() != ')':
                identifier()
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
        elif word in ('input', 'output', 'inout'):
            span = bus_range()
            while True:
                name = identifier()
                if span:
                    high, low = span
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f'{name}[{bit}]'] = word
                else:
                    netlist.ports[name] = word
                if peek() != ',':
                    break
                take(',')
            take(';')
        elif word == 'wire':
            bus_range()
            identifier()
            while peek() == ',':
                take(',')
                identifier()
            take(';')
        elif word == 'assign':
            left = net_reference()
            take('=')
            right = net_reference()
            take(';')
            netlist.alias[left] = right
        elif word == 'endmodule':
            pass
        elif kind in ('name', 'escaped'):
            cell = word
            name = identifier()
            take('(')
            pins = {}
            while peek() == '.':
                take('.')
                pin = identifier()
                take('(')
                if peek() == '{':
                    take('{')
                    bits = [net_reference()]
                    while peek() == ',':
                        take(',')
                        bits.append(net_reference())
                    take('}')
                    pins[pin] = bits
                elif peek() != ')':
                    pins[pin] = net_reference()
                take(')')
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
            netlist.instances[name] = (cell, pins)
        else:
            raise NetlistError(f'{path}:{line}: cannot parse {word!r}')
    if modules != 1:
        raise NetlistError(f'{path}: holds no module {TOP}')
    return netlist


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def trace_chains(netlist, models):
    drivers = {}
    scan_flops = set()
    for name, (cell, pins) in netlist.instances.items():
        base = model_of(cell, models)
        if base is None:
            raise NetlistError(f'no model for cell {cell} of {name}')
        directions = models[base][1]
        for pin, net in pins.items():
            if pin not in directions:
                raise NetlistError(f'cell {cell} of {name} has no pin {pin}')
            if directions[pin] != 'output':
                continue
            bits = net if isinstance(net, list) else [net]
            for bit in bits:
                bit = netlist.net(bit)
                if bit in drivers:
                    raise NetlistError(f'net {bit} has two drivers')
                drivers[bit] = (name, pin)
        if 'SI' in directions:
            scan_flops.add(name)

    chains = []
    problems = []
    on_chain = set()
    for chain in range(CHAINS):
        net = netlist.net(f'scan_out[{chain}]')
        length = 0
        inverters = 0
        seen = set()
        while True:
            if net in netlist.ports and netlist.ports[net] == 'input':
                if net != f'scan_in[{chain}]':
                    problems.append(f'chain {chain} starts at {net}')
                break
            if net not in drivers:
                problems.append(f'chain {chain}: net {net} has no driver')
                break
            name, pin = drivers[net]
            cell, pins = netlist.instances[name]
            if name in seen:
                problems.append(f'chain {chain} loops at {name}')
                break
            seen.add(name)
            if name in scan_flops and pin == 'QN':
                length += 1
                on_chain.add(name)
                if 'SI' not in pins:
                    problems.append(f'chain {chain}: SI of {name} is open')
                    break
                net = netlist.net(pins['SI'])
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inverters += 1 if INVERTER.match(cell) else 0
                net = netlist.net(pins['A'])
            else:
                problems.append(f'chain {chain}: {net} is driven by {cell} {name}/{pin}')
                break
        # Every QN stage inverts, and so does every inverter that repair put
        # into a scan path.
        chains.append((length, inverters))

    missing = len(scan_flops - on_chain)
    if missing:
        problems.append(f'{missing} of {len(scan_flops)} scan flops are on no chain')
    return chains, len(scan_flops), problems


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def write_bench_inputs(folder, chains, extra, seed, files):
    lengths = [length for length, _ in chains]
    inverts = [(length + inverters) % 2 for length, inverters in chains]
    with open(os.path.join(folder, 'kdh_scan_chains.svh'), 'w') as handle:
        handle.write(f'localparam int SCAN_CHAINS = {CHAINS};\n')
        handle.write(f"localparam int SCAN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit SCAN_INVERT [{CHAINS}] = '{{{', '.join(map(str, inverts))}}};\n")
        handle.write(f'localparam int SCAN_CYCLES = {max(lengths) + extra};\n')
        handle.write(f'localparam int SCAN_SEED = {seed};\n')
    file_list = os.path.join(folder, 'scan.f')
    with open(file_list, 'w') as handle:
        handle.write(f'+incdir+{folder}\n')
        handle.write('\n'.join(files) + '\n')
    return file_list, inverts


RESULT = re.compile(r'SCAN_RESULT chain=(\d+) length=(\d+) checked=(\d+) '
                    r'mismatches=(\d+) unknown=(\d+) first_bad=(-?\d+)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--build', required=True, help='folder for the bench inputs and log')
    parser.add_argument('--simulator', default=os.environ.get('SCAN_SIMULATOR', ''),
                        help='command that takes -f FILES and runs the bench')
    parser.add_argument('--bench', default=os.path.join(os.path.dirname(__file__), '..',
                                                        'tb', 'scan', 'kdh_scan_tb.sv'))
    parser.add_argument('--macros', default=os.path.join(os.path.dirname(__file__), '..',
                                                         'rtl', 'macros'))
    parser.add_argument('--extra', type=int, default=64, help='bits shifted beyond each chain')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3600, help='seconds')
    args = parser.parse_args()

    home = os.environ.get('FLOW_HOME')
    if not home:
        sys.exit('scan_shift: FLOW_HOME is not set')
    if not args.simulator:
        sys.exit('scan_shift: no simulator command (SCAN_SIMULATOR or --simulator)')

    # dff.v repeats the DFFHQN models of the kit for another simulator, and
    # both cannot be read at once.
    cell_dir = os.path.join(home, 'platforms/asap7/verilog/stdcell')
    cell_models = sorted(path for path in glob.glob(os.path.join(cell_dir, '*.v'))
                         if os.path.basename(path) != 'dff.v')
    macro_models = sorted(glob.glob(os.path.join(args.macros, '*.sv')))
    bench = os.path.abspath(args.bench)
    for path in [args.netlist, bench] + cell_models:
        if not os.path.isfile(path):
            sys.exit(f'scan_shift: {path} is missing')
    if not cell_models or not macro_models:
        sys.exit('scan_shift: no cell or macro models found')

    try:
        models = read_models(cell_models + macro_models)
        netlist = read_netlist(args.netlist)
        build = os.path.abspath(args.build)
        os.makedirs(build, exist_ok=True)
        cells = {cell for cell, _ in netlist.instances.values()}
        wrappers = os.path.join(build, 'kdh_scan_cells.v')
        threshold_wrappers(cells, models, wrappers)
        chains, flops, problems = trace_chains(netlist, models)
    except (NetlistError, OSError, ValueError) as error:
        print(f'scan_shift: {error}')
        print('SCAN FAIL')
        return 1

    print(f'scan_shift: {args.netlist}: {len(netlist.instances)} cells, {flops} scan flops, '
          f'{sum(length for length, _ in chains)} on chains')
    if problems:
        for problem in problems:
            print(f'scan_shift: {problem}')
        print('SCAN FAIL')
        return 1

    files = cell_models + [wrappers] + macro_models + [os.path.abspath(args.netlist), bench]
    file_list, inverts = write_bench_inputs(build, chains, args.extra, args.seed, files)

    # Run
    command = shlex.split(args.simulator) + ['-f', file_list]
    log_path = os.path.join(build, 'scan_shift.log')
    try:
        with open(log_path, 'w') as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout, cwd=build)
        status = run.returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError as error:
        print(f'scan_shift: {command[0]}: {error}')
        print('SCAN FAIL')
        return 1
    with open(log_path) as log:
        output = log.read()

    # Results
    results = {int(match.group(1)): [int(value) for value in match.groups()[1:]]
               for match in RESULT.finditer(output)}
    passed = status == 0
    for chain in range(CHAINS):
        length, inverters = chains[chain]
        if chain not in results:
            print(f'chain {chain:2d}  length {length:5d}  no result')
            passed = False
            continue
        simulated, checked, mismatches, unknown, first_bad = results[chain]
        good = (simulated == length and checked >= args.extra + 1 and
                mismatches == 0 and unknown == 0)
        passed = passed and good
        print(f'chain {chain:2d}  length {length:5d}  inverts {inverts[chain]}  '
              f'checked {checked:5d}  mismatches {mismatches:5d}  unknown {unknown:5d}  '
              f'{"ok" if good else f"FAIL from cycle {first_bad}"}')
    if status is None:
        print(f'scan_shift: the simulator ran past {args.timeout} s')
    elif status != 0:
        print(f'scan_shift: the simulator exited with {status}, see {log_path}')
    print('SCAN PASS' if passed else 'SCAN FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
