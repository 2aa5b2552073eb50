#!/usr/bin/env python3
# ==============================================================================
# eco_plan.py    Plan of the rounding ECO for every lane
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

LANE_PATTERN = re.compile(r"^u_lanes\.g_slice\[(\d)\]\.g_lane\[(\d+)\]\.u_lane\.(rq_guard|rq_sticky|result\[\d\])\$")
POINTWISE_PATTERN = re.compile(r"^u_lanes\.g_slice\[(\d)\]\.rq4\[\d\]\$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+|[\w.$\[\]]+)\s*\($")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^(\w+)(?:\[(\d+)\])?$")


# ------------------------------------------------------------------------------
# Library pins and netlists
# ------------------------------------------------------------------------------

def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    instances = {}
    with open(path) as netlist:
        current = None
        for line in netlist:
            if line.lstrip().startswith("assign "):
                sys.exit(f"eco_plan: {path} joins nets with assign, which the plan cannot carry")
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    name = match.group(2).lstrip("\\").strip()
                    current = (name, match.group(1), {})
                continue
            for pin, net in PIN.findall(line):
                current[2][pin] = net.strip()
            if line.strip().endswith(");"):
                instances[current[0]] = (current[1], current[2])
                current = None
    return instances


def read_ports(path):
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            words = line.replace(";", " ").replace(",", " ").split()
            if words and words[0] in ("input", "output"):
                ports.update(word for word in words[1:] if not word.startswith("["))
    return ports


def drivers_of(instances, directions):
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            if SEQUENTIAL.match(master):
                continue
            sys.exit(f"eco_plan: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                driver[net] = (name, pin)
    return driver


def cone_registers(instances, directions, driver, net):
    """Registers whose outputs reach net through combinational cells."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        cell, _ = driver[net]
        master = instances[cell][0]
        if SEQUENTIAL.match(master):
            found.add(cell)
            continue
        for pin, input_net in instances[cell][1].items():
            if directions[master].get(pin) == "INPUT":
                stack.append(input_net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delta", help="the rounding logic of one lane, synthesized on its own")
    parser.add_argument("netlist", help="the ECO's synthesized netlist of the whole block")
    parser.add_argument("plan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--summary")
    args = parser.parse_args()

    lef_files = args.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
    directions = read_pin_directions(lef_files)

    # --------------------------------------------------------------------------
    # Registers of the block netlist
    # --------------------------------------------------------------------------

    block = read_netlist(args.netlist)
    block_driver = drivers_of(block, directions)
    registers = defaultdict(dict)
    for name, (master, pins) in block.items():
        match = LANE_PATTERN.match(name)
        if match:
            lane = 16 * int(match.group(1)) + int(match.group(2))
            registers[lane][match.group(3)] = (name, master)
    if len(registers) != 64 or any(len(found) != 10 for found in registers.values()):
        sys.exit("eco_plan: expected 64 lanes of 8 result, 1 guard and 1 sticky register")

    # Each slice's pass-type flag, found as the one slice register that the
    # guard bits of its lanes read
    pointwise = {}
    for lane, found in registers.items():
        name, _ = found["rq_guard"]
        flags = [cell for cell in cone_registers(block, directions, block_driver, block[name][1]["D"])
                 if POINTWISE_PATTERN.match(cell)]
        if len(flags) != 1:
            sys.exit(f"eco_plan: the guard bit of lane {lane} reads {len(flags)} slice flags")
        if pointwise.setdefault(lane // 16, flags[0]) != flags[0]:
            sys.exit(f"eco_plan: the lanes of slice {lane // 16} read different flags")

    # --------------------------------------------------------------------------
    # Cells of the lane logic
    # --------------------------------------------------------------------------

    delta = read_netlist(args.delta)
    delta_ports = read_ports(args.delta)

    def port_of(net):
        match = PORT.match(net)
        return match.groups() if match and match.group(1) in delta_ports else (None, None)

    delta_driver = drivers_of(delta, directions)
    kinds = {}
    for name, (master, pins) in delta.items():
        if SEQUENTIAL.match(master):
            sys.exit(f"eco_plan: the lane logic holds a register, {name}")
    round_cone = set()
    stack = [net for net in delta_driver if port_of(net)[0] == "rounded"]
    while stack:
        net = stack.pop()
        if net not in delta_driver:
            continue
        cell, _ = delta_driver[net]
        if cell in round_cone:
            continue
        round_cone.add(cell)
        master = delta[cell][0]
        stack += [input_net for pin, input_net in delta[cell][1].items()
                  if directions[master].get(pin) == "INPUT"]
    counts = Counter()
    for name in sorted(delta):
        kind = "round" if name in round_cone else "guard"
        counts[kind] += 1
        kinds[name] = (kind, counts[kind])

    # --------------------------------------------------------------------------
    # Plan records, one a line
    # --------------------------------------------------------------------------

    # lane: lane, slice and index; register: a new register and its
    # synthesized master; cut: a net that a start register drives; kept: the
    # net on the data input of a start register; cell and connect: a new
    # cell and its pins; data: the net that a register's data input takes.
    lines = []
    for lane in sorted(registers):
        slice_index, index = lane // 16, lane % 16
        prefix = f"u_lanes.g_slice[{slice_index}].g_lane[{index}].u_lane."
        found = registers[lane]
        local = {}

        def local_net(net):
            if net not in local:
                local[net] = f"eco_l{lane}_net_{len(local)}"
            return local[net]

        lines.append(f"lane {lane} {slice_index} {index}")
        for group in ("rq_guard", "rq_sticky"):
            name, master = found[group]
            lines.append(f"register {lane} {name} {master}")

        ports = sorted({net for _, pins in delta.values() for net in pins.values() if port_of(net)[0]})
        for net in ports:
            port, bit = port_of(net)
            if port == "product_n":
                lines.append(f"cut {local_net(net)} {prefix}rq_product[{bit}]$_DFF_P_ QN")
            elif port == "shift_n":
                lines.append(f"cut {local_net(net)} {prefix}shift_ring[0][{bit}]$_DFF_P_ QN")
            elif port == "shifted_n":
                lines.append(f"cut {local_net(net)} {prefix}rq_shifted[{bit}]$_DFF_P_ QN")
            elif port == "pointwise_n":
                lines.append(f"cut {local_net(net)} {pointwise[slice_index]} QN")
            elif port == "shifted_guard_n":
                lines.append(f"connect {found['rq_guard'][0]} QN {local_net(net)}")
            elif port == "shifted_sticky_n":
                lines.append(f"connect {found['rq_sticky'][0]} QN {local_net(net)}")
            elif port == "saturated":
                lines.append(f"kept {local_net(net)} {found[f'result[{bit}]'][0]}")
            elif port == "guard":
                lines.append(f"data {found['rq_guard'][0]} {local_net(net)}")
            elif port == "sticky":
                lines.append(f"data {found['rq_sticky'][0]} {local_net(net)}")
            elif port == "rounded":
                lines.append(f"data {found[f'result[{bit}]'][0]} {local_net(net)}")
            else:
                sys.exit(f"eco_plan: the lane logic has a port {net} that the plan does not know")

        for name in sorted(delta, key=lambda cell: kinds[cell]):
            master, pins = delta[name]
            kind, number = kinds[name]
            cell = f"eco_l{lane}_{kind}_{number}"
            lines.append(f"cell {lane} {cell} {master} {kind}")
            for pin, net in sorted(pins.items()):
                lines.append(f"connect {cell} {pin} {local_net(net)}")

    with open(args.plan, "w") as plan:
        plan.write("\n".join(lines) + "\n")

    masters = Counter(master for master, _ in delta.values())
    text = [f"lane logic: {counts['round']} round and {counts['guard']} guard/sticky cells a lane, "
            f"{64 * len(delta)} in 64 lanes"]
    text += [f"slice {slice_index} flag: {flag}" for slice_index, flag in sorted(pointwise.items())]
    text += [f"{count:5d} {master}" for master, count in masters.most_common()]
    if args.summary:
        with open(args.summary, "w") as output:
            output.write("\n".join(text) + "\n")
    print(f"eco_plan: 64 lanes of {len(delta)} cells ({counts['round']} round, {counts['guard']} guard/sticky)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
