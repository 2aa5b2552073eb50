#!/usr/bin/env python3
# ==============================================================================
# check_operand_latency.py    Register stages from sequencer to lane operands
# ==============================================================================

import collections
import glob
import os
import random
import re
import sys

LIMIT = 5
MAX_DEPTH = 12

LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")

MACRO_PREFIX = "fakeram"
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")
CLOCK_GATE_PREFIXES = ("ICG",)
TIE_PREFIXES = ("TIEHI", "TIELO")

# A macro's read is followed through its address pins alone
MACRO_ADDRESS = re.compile(r"addr_in\[\d+\]$")


class ParseError(Exception):
    pass


# ==============================================================================
# Cell views
# ==============================================================================

def read_pin_directions(lef_dir=LEF_DIR):
    directions = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise ParseError(f"no LEF files in {lef_dir}")
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
    return directions


def kind_of(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    if master.startswith(REGISTER_PREFIXES):
        return "register"
    if master.startswith(CLOCK_GATE_PREFIXES):
        return "clock_gate"
    if master.startswith(TIE_PREFIXES):
        return "tie"
    return "logic"


# ==============================================================================
# Netlist reader
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,|\(|\)|\.|;|=")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def expand_bits(tokens, widths, where):
    """Turn a connection expression into a list of bit nets, MSB first."""
    bits = []
    position = 0

    def constant(token):
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits.rjust(int(size), "0")
        elif base == "h":
            text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else "xxxx" for d in digits)
            text = text[-int(size):].rjust(int(size), "0")
        else:
            text = format(int(digits), "b").rjust(int(size), "0")
        return ["1'b" + bit for bit in text]

    def term(i):
        token = tokens[i]
        if "'" in token:
            return constant(token), i + 1
        if token == "{":
            inner = []
            i += 1
            while tokens[i] != "}":
                part, i = term(i)
                inner.extend(part)
                if tokens[i] == ",":
                    i += 1
            return inner, i + 1
        name = token
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            high = int(tokens[i + 1])
            if tokens[i + 2] == ":":
                low = int(tokens[i + 3])
                i += 5
                step = -1 if high >= low else 1
                return [f"{name}[{b}]" for b in range(high, low + step, step)], i
            return [f"{name}[{high}]"], i + 3
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{b}]" for b in range(high, low + step, step)], i
        return [name], i

    try:
        while position < len(tokens):
            part, position = term(position)
            bits.extend(part)
            if position < len(tokens) and tokens[position] == ",":
                raise ParseError(f"{where}: bare concatenation")
    except (IndexError, ValueError) as error:
        raise ParseError(f"{where}: cannot read connection {' '.join(tokens)!r} ({error})")
    return bits


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    if not os.path.isfile(path):
        raise ParseError(f"netlist {path} not found")
    with open(path, errors="replace") as stream:
        text = strip_comments(stream.read())
    netlist = Netlist()
    statements = text.split(";")
    modules = 0
    for number, statement in enumerate(statements):
        statement = statement.strip()
        if not statement:
            continue
        tokens = TOKEN.findall(statement)
        leftover = TOKEN.sub(" ", statement).strip()
        if leftover:
            raise ParseError(f"statement {number}: unread text {leftover[:60]!r}")
        head = tokens[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise ParseError("more than one module: the netlist must be flat")
            netlist.module = tokens[1]
            continue
        if head == "endmodule":
            rest = statement[len("endmodule"):].strip()
            if not rest:
                continue
            tokens = TOKEN.findall(rest)
            head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            index = 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            for name in tokens[index:]:
                if name == ",":
                    continue
                name = plain(name)
                if width:
                    netlist.widths[name] = width
                if head != "wire":
                    netlist.ports[name] = head
            continue
        if head == "assign":
            equal = tokens.index("=")
            left = expand_bits([plain(t) for t in tokens[1:equal]], netlist.widths, f"assign {number}")
            right = expand_bits([plain(t) for t in tokens[equal + 1:]], netlist.widths, f"assign {number}")
            if len(left) != len(right):
                raise ParseError(f"assign {number}: widths differ")
            for target, source in zip(left, right):
                netlist.instances[f"assign:{target}"] = ("assign", {"A": [source], "Y": [target]})
            continue
        if len(tokens) < 4 or tokens[2] != "(":
            raise ParseError(f"statement {number}: cannot read {statement[:80]!r}")
        master, name = head, plain(tokens[1])
        if master not in directions:
            raise ParseError(f"instance {name}: cell {master} has no LEF view")
        pins = {}
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ParseError(f"instance {name}: positional connections are not read")
            pin = tokens[index + 1]
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            inner = [plain(t) for t in tokens[index + 3:end]]
            pins[pin] = expand_bits(inner, netlist.widths, f"instance {name} pin {pin}") if inner else []
            index = end + 1
        netlist.instances[name] = (master, pins)
    if netlist.module is None:
        raise ParseError("no module found")

    # Drivers and loads by bit
    for port, direction in netlist.ports.items():
        for bit in expand_bits([port], netlist.widths, "port"):
            if direction == "input":
                netlist.driver[bit] = ("", bit)
    for name, (master, pins) in netlist.instances.items():
        view = {"A": "INPUT", "Y": "OUTPUT"} if master == "assign" else directions[master]
        for pin, nets in pins.items():
            width = len(nets)
            for offset, net in enumerate(nets):
                bit_pin = pin if width == 1 and pin in view else f"{pin}[{width - 1 - offset}]"
                direction = view.get(bit_pin) or view.get(pin)
                if direction is None:
                    raise ParseError(f"instance {name}: cell {master} has no pin {bit_pin}")
                if net.startswith("1'b"):
                    continue
                if direction == "OUTPUT":
                    if net in netlist.driver:
                        raise ParseError(f"net {net} has two drivers")
                    netlist.driver[net] = (name, bit_pin)
                elif direction == "INPUT":
                    netlist.loads[net].append((name, bit_pin))
    return netlist


def master_of(netlist, name):
    return netlist.instances[name][0]


def input_nets(netlist, name, directions, keep=None):
    master, pins = netlist.instances[name]
    view = {"A": "INPUT", "Y": "OUTPUT"} if master == "assign" else directions[master]
    found = []
    for pin, nets in pins.items():
        width = len(nets)
        for offset, net in enumerate(nets):
            bit_pin = pin if width == 1 and pin in view else f"{pin}[{width - 1 - offset}]"
            if (view.get(bit_pin) or view.get(pin)) != "INPUT":
                continue
            if keep and not keep(bit_pin):
                continue
            found.append((bit_pin, net))
    return found


# ==============================================================================
# Cones
# ==============================================================================

class Cones:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.memo = {}

    def sources(self, net):
        """Registers, macros and ports that reach a net through logic alone."""
        if net in self.memo:
            return self.memo[net]
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            if current in self.memo and current != net:
                found |= self.memo[current]
                continue
            if current.startswith("1'b"):
                continue
            if current not in self.netlist.driver:
                raise ParseError(f"net {current} has no driver")
            name, _ = self.netlist.driver[current]
            if name == "":
                found.add("port:" + current)
                continue
            kind = "assign" if name.startswith("assign:") else kind_of(master_of(self.netlist, name))
            if kind in ("register", "macro"):
                found.add(name)
            elif kind == "tie":
                continue
            elif kind == "clock_gate":
                found.add(name)
            else:
                for _, source in input_nets(self.netlist, name, self.directions):
                    if source not in seen:
                        seen.add(source)
                        stack.append(source)
        result = frozenset(found)
        self.memo[net] = result
        return result

    def data_inputs(self, name):
        """Nets that a register or macro takes as data."""
        master = master_of(self.netlist, name)
        kind = kind_of(master)
        if kind == "macro":
            return [net for pin, net in input_nets(self.netlist, name, self.directions, MACRO_ADDRESS.match)]
        if kind == "register":
            return [net for pin, net in input_nets(self.netlist, name, self.directions, lambda p: p == "D")]
        return []


# ==============================================================================
# Cell functions
# ==============================================================================

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def read_functions(lib_dir=LIB_DIR):
    import gzip
    functions = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_SS_nldm_2*.lib*")))
    if not paths:
        raise ParseError(f"no Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", words)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                    expression = expression.replace("^", " != ")
                    # The three threshold voltages share one logic view
                    base = re.sub(r"_ASAP7_75t_[RLS]+$", "", cell)
                    functions.setdefault(base, {})[pin] = compile(expression.strip(), cell, "eval")
    return functions


class Evaluator:
    """Values of a cone for given values of its source registers."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.functions = functions
        self.directions = directions

    def value(self, net, inputs, cache):
        if net in cache:
            return cache[net]
        if net.startswith("1'b"):
            return net == "1'b1"
        name, pin = self.netlist.driver[net]
        if name.startswith("assign:"):
            result = self.value(self.netlist.instances[name][1]["A"][0], inputs, cache)
        elif name == "" or name in inputs:
            source = inputs.get(name or "port:" + net)
            if source is None:
                raise KeyError(net)
            # A register drives its inverted output
            result = source if not pin.startswith("QN") else not source
        else:
            master, pins = self.netlist.instances[name]
            if master.startswith(TIE_PREFIXES):
                result = master.startswith("TIEHI")
            else:
                base = re.sub(r"_ASAP7_75t_[RLS]+$", "", master)
                function = self.functions.get(base, {}).get(pin)
                if function is None:
                    raise KeyError(master)
                view = self.directions[master]
                values = {input_pin: self.value(nets[0], inputs, cache) for input_pin, nets in pins.items()
                          if view.get(input_pin) == "INPUT" and len(nets) == 1}
                result = bool(eval(function, {}, values))
        cache[net] = result
        return result


# ==============================================================================
# Stage trace
# ==============================================================================

SEQUENCER = "u_seq."
LANE_INSIDE = ".u_lane."
OPERAND = re.compile(r"^u_lanes\.g_slice\[(\d+)\]\.g_lane\[(\d+)\]\.u_lane\.operand_([ab])\[(\d+)\]")
ARRAY_WORDS = 4
SAMPLES = 512

SOURCES = [
    ("line buffer", "a"),
    ("current-row window", "a"),
    ("broadcast file", "a"),
    ("pointwise weights", "b"),
    ("64x256 pair", "b"),
]


def group_of(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def marker_of(name, kind):
    if kind == "macro":
        if name.startswith("u_linebuf."):
            return "line buffer"
        if name.startswith("u_wbank.g_pw"):
            return "pointwise weights"
        if name.startswith("u_wbank.g_pair"):
            return "64x256 pair"
        return "macro " + name
    if name.startswith("u_lanes.u_bcast."):
        return "bcast"
    if name.startswith("u_linebuf."):
        return "linebuf"
    return None


def label_of(markers):
    macros = sorted(m for m in markers if m not in ("bcast", "linebuf") and not m.startswith("start "))
    if macros:
        return macros[0] if len(macros) == 1 else " + ".join(macros)
    if "bcast" in markers:
        return "broadcast file"
    if "linebuf" in markers:
        return "current-row window"
    return "other"


class Tracer:
    def __init__(self, netlist, directions, functions):
        self.random = random.Random(1)
        self.netlist = netlist
        self.cones = Cones(netlist, directions)
        self.evaluator = Evaluator(netlist, functions, directions)
        self.kinds = {name: ("assign" if master == "assign" else kind_of(master))
                      for name, (master, _) in netlist.instances.items()}
        self.words = collections.defaultdict(list)
        for name, kind in self.kinds.items():
            if kind == "register":
                self.words[group_of(name)].append(name)
        self.broad_memo = {}
        self.memo = {}
        self.stack = set()
        self.loops = 0
        self.write_arms = self.find_write_arms()

    # A register that takes macro outputs belongs to that memory's read path
    def marker(self, name):
        kind = self.kinds[name]
        if kind == "register":
            macros = sorted(s for s in self.cone(name) if self.kinds.get(s) == "macro")
            if macros:
                return marker_of(macros[0], "macro")
        return marker_of(name, kind)

    def cone(self, name):
        found = set()
        for net in self.cones.data_inputs(name):
            found |= self.cones.sources(net)
        return found

    # Sources that reach every bit of a word are its selects and enables
    def broad(self, name):
        word = group_of(name)
        if word not in self.broad_memo:
            members = self.words[word]
            if len(members) < 2:
                self.broad_memo[word] = frozenset()
            else:
                common = set(self.cone(members[0]))
                for member in members[1:]:
                    common &= self.cone(member)
                self.broad_memo[word] = frozenset(common)
        return self.broad_memo[word]

    # --------------------------------------------------------------------------
    # Write arms of the macro address registers
    # --------------------------------------------------------------------------

    def matters(self, target, net, sources, forced):
        free = [s for s in sources if s not in forced]
        if len(free) <= 12:
            cases = [[(index >> bit) & 1 == 1 for bit in range(len(free))] for index in range(1 << len(free))]
        else:
            cases = [[self.random.random() < 0.5 for _ in free] for _ in range(SAMPLES)]
        for case in cases:
            values = dict(zip(free, case))
            values.update({s: False for s in forced})
            first = self.evaluator.value(net, values, {})
            values[target] = not values[target]
            if self.evaluator.value(net, values, {}) != first:
                return True
        return False

    def find_write_arms(self):
        arms = collections.defaultdict(set)
        for name, kind in self.kinds.items():
            if kind != "macro":
                continue
            pins = self.netlist.instances[name][1]
            enables = set()
            for net in pins.get("we_in", []):
                for register in self.cones.sources(net):
                    if self.kinds.get(register) == "register":
                        enables |= {s for s in self.cone(register) if not s.startswith("port:")}
            address = set()
            for net in self.cones.data_inputs(name):
                address |= {s for s in self.cones.sources(net) if self.kinds.get(s) == "register"}
            for register in address:
                for net in self.cones.data_inputs(register):
                    sources = sorted(self.cones.sources(net))
                    forced = enables & set(sources)
                    if not forced:
                        continue
                    for source in sources:
                        if source in forced or source == register:
                            continue
                        try:
                            if not self.matters(source, net, sources, forced):
                                arms[register].add(source)
                        except KeyError as error:
                            raise ParseError(f"cannot evaluate the address cone of {register}: no function for {error}")
        return arms

    def enables(self, name, candidates):
        """Sources that, at one value, make a register hold its own value."""
        if name not in self.cone(name):
            return set()
        found = set()
        for net in self.cones.data_inputs(name):
            sources = sorted(self.cones.sources(net))
            for candidate in candidates & set(sources):
                free = [s for s in sources if s != candidate]
                for level in (False, True):
                    holds = True
                    for _ in range(SAMPLES):
                        values = {s: self.random.random() < 0.5 for s in free}
                        values[candidate] = level
                        if self.evaluator.value(net, values, {}) != values[name]:
                            holds = False
                            break
                    if holds:
                        found.add(candidate)
                        break
        return found

    # --------------------------------------------------------------------------
    # Data sources of one stage
    # --------------------------------------------------------------------------

    # A source that reaches every bit of the word is a select or an enable and
    # is not followed. Where one bit position gathers ARRAY_WORDS or more words,
    # the stage reads an array (the broadcast file, the window slots, the five
    # line-buffer macros of a slice); there the select is the read address and
    # is followed, less any input that holds the register. The operand register
    # picks its source with op4.a_select, which stays control. Lane internals
    # behind the operand register (own outputs, result) are not entered.
    def data_sources(self, name, start=False):
        sources = self.cone(name) - {name}
        if self.kinds[name] == "macro":
            return {s for s in sources if not s.startswith("port:")}
        sources -= self.write_arms.get(name, set())
        # A macro drives every bit of a read word, yet it is the data
        broad = {s for s in self.broad(name) & sources if self.kinds.get(s) != "macro"}
        narrow = sources - broad
        words = {s for s in narrow if self.kinds.get(s) in ("register", "macro")}
        taken = set(narrow)
        if not start and len(words) >= ARRAY_WORDS:
            taken |= broad - self.enables(name, broad)
        return {s for s in taken if not s.startswith("port:") and LANE_INSIDE not in s
                and self.kinds.get(s) in ("register", "macro")}

    def distances(self, name):
        if name.startswith(SEQUENCER):
            return {(0, frozenset({"start " + group_of(name)}))}
        if name in self.memo:
            return self.memo[name]
        if name in self.stack:
            self.loops += 1
            return set()
        self.stack.add(name)
        found = set()
        for source in self.data_sources(name):
            marker = self.marker(source)
            for distance, markers in self.distances(source):
                if distance + 1 <= MAX_DEPTH:
                    found.add((distance + 1, markers | {marker} if marker else markers))
        self.stack.discard(name)
        self.memo[name] = found
        return found


# ==============================================================================
# Check
# ==============================================================================

def main():
    try:
        return run()
    except (ParseError, OSError, KeyError, IndexError, RecursionError) as error:
        print(f"error: {type(error).__name__}: {error}")
        print("verdict: FAIL operand latency (trace did not finish)")
        return 1


def run():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cycles", type=int, default=LIMIT)
    args = parser.parse_args()

    try:
        directions = read_pin_directions()
        functions = read_functions()
        netlist = read_netlist(args.netlist, directions)
        tracer = Tracer(netlist, directions, functions)
    except (ParseError, OSError) as error:
        print(f"error: {error}")
        print("verdict: FAIL operand latency (netlist not read)")
        return 1

    operands = sorted(name for name, kind in tracer.kinds.items() if kind == "register" and OPERAND.match(name))
    lanes = {OPERAND.match(name).group(1, 2) for name in operands}
    stages = collections.defaultdict(list)
    reached = collections.defaultdict(set)
    starts = collections.defaultdict(set)
    problems = []
    for name in operands:
        for source in tracer.data_sources(name, start=True):
            marker = tracer.marker(source)
            for distance, markers in tracer.distances(source):
                label = label_of(markers | {marker} if marker else markers)
                stages[label].append(distance + 1)
                reached[label].add(name)
                starts[label] |= {m[len("start "):] for m in markers if m.startswith("start ")}

    # Report
    print(f"netlist         {args.netlist}")
    print(f"operand bits    {len(operands)} in {len(lanes)} lanes")
    print(f"write arms      {sum(len(v) for v in tracer.write_arms.values())} sources at "
          f"{len(tracer.write_arms)} macro address registers")
    print(f"loops cut       {tracer.loops}")
    print()
    print(f"{'source':<22} {'operand':>7} {'bits':>6} {'min':>4} {'max':>4}  verdict")
    failed = False
    expected_bits = {"a": sum(1 for n in operands if OPERAND.match(n).group(3) == "a"),
                     "b": sum(1 for n in operands if OPERAND.match(n).group(3) == "b")}
    labels = [label for label, _ in SOURCES] + sorted(set(stages) - {label for label, _ in SOURCES})
    for label in labels:
        operand = dict(SOURCES).get(label, "-")
        counts = stages.get(label, [])
        bits = len(reached.get(label, ()))
        low = min(counts) if counts else None
        high = max(counts) if counts else None
        good = bool(counts) and low == high == args.cycles
        if operand in expected_bits and bits != expected_bits[operand]:
            good = False
            problems.append(f"{label}: {bits} of {expected_bits[operand]} operand_{operand} bits reach the sequencer")
        failed |= not good
        print(f"{label:<22} {operand:>7} {bits:>6} {str(low):>4} {str(high):>4}  {'ok' if good else 'MISSED'}")
    if not operands:
        problems.append("no lane operand registers found")
    print()
    for label in labels:
        print(f"{label:<22} starts at {' '.join(sorted(starts.get(label, ()))) or 'nothing'}")
    for problem in problems:
        print(f"error: {problem}")
        failed = True
    every = [value for values in stages.values() for value in values]
    figure = f"{min(every)}" if every and min(every) == max(every) else (f"{min(every)}..{max(every)}" if every else "none")
    print()
    print(f"operand_latency_cycles {figure}")
    print(f"verdict: {'FAIL' if failed else 'PASS'} operand latency of {args.cycles} cycles for every source")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
