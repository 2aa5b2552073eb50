#!/usr/bin/env python3
# ==============================================================================
# eco_report.py    Changes of the rounding ECO, by lane and kind
# ==============================================================================

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import Def  # noqa: E402
from report_repair_cells import cause_of  # noqa: E402

LANE_NAME = re.compile(r"u_lanes\.g_slice\\?\[(\d)\\?\]\.g_lane\\?\[(\d+)\\?\]\.")
ENDPOINTS = re.compile(r"^ECO: (placed|repaired|routed|routed, repaired)\s+new endpoints setup\s+(-?[\d.]+) "
                       r"hold\s+(-?[\d.]+),")
ECO_NAME = re.compile(r"^eco_l(\d+)_(round|guard)_")
NEW_REGISTER = re.compile(r"\.u_lane\.rq_(guard|sticky)\$")
SHIFTED = re.compile(r"\.u_lane\.rq_shifted\\?\[\d+\\?\]\$")
FILL = re.compile(r"^(FILLER|DECAP)")

CELL_KINDS = ["round logic", "guard/sticky logic", "guard/sticky register", "repair", "fill"]
NET_KINDS = ["round logic", "guard/sticky logic", "clock", "scan", "repair", "other"]


def lane_of_name(name):
    match = ECO_NAME.match(name)
    if match:
        return int(match.group(1))
    match = LANE_NAME.search(name)
    if match:
        return 16 * int(match.group(1)) + int(match.group(2))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("eco_def")
    parser.add_argument("--removed", help="cells swept by the patch, one name and master a line")
    parser.add_argument("--reports", required=True)
    args = parser.parse_args()

    start = Def(args.start_def)
    eco = Def(args.eco_def)
    os.makedirs(args.reports, exist_ok=True)

    swept = set()
    if args.removed:
        with open(args.removed) as removed:
            swept = {line.split()[0] for line in removed if line.strip()}

    # --------------------------------------------------------------------------
    # Requantizer of each lane
    # --------------------------------------------------------------------------

    points = defaultdict(list)
    for name in start.components:
        if SHIFTED.search(name):
            lane = lane_of_name(name)
            points[lane].append(start.centre(name))
    centres = {lane: (sum(x for x, _ in p) / len(p), sum(y for _, y in p) / len(p))
               for lane, p in points.items()}
    if len(centres) != 64:
        sys.exit(f"eco_report: found the requantizers of {len(centres)} lanes, not 64")

    def nearest_lane(point):
        return min(centres, key=lambda lane: math.dist(point, centres[lane]))

    # --------------------------------------------------------------------------
    # Cells
    # --------------------------------------------------------------------------

    rows = []
    for name, (master, place) in eco.components.items():
        if name in start.components:
            start_master, start_place = start.components[name]
            if start_master != master and not FILL.match(master):
                rows.append(["resized", name, f"{start_master} -> {master}", "repair", lane_of_name(name)])
            if start_place and place and start_place[1:] != place[1:]:
                rows.append(["moved", name, master, "fill" if FILL.match(master) else "repair",
                             lane_of_name(name)])
            continue
        if FILL.match(master):
            kind = "fill"
        elif ECO_NAME.match(name):
            kind = "round logic" if ECO_NAME.match(name).group(2) == "round" else "guard/sticky logic"
        elif NEW_REGISTER.search(name):
            kind = "guard/sticky register"
        else:
            kind = "repair"
        rows.append(["added", name, master, kind, lane_of_name(name)])
    for name, (master, place) in start.components.items():
        if name not in eco.components:
            if FILL.match(master):
                kind = "fill"
            elif name in swept:
                kind = "round logic"
            else:
                kind = "repair"
            rows.append(["removed", name, master, kind, lane_of_name(name)])

    for row in rows:
        change, name = row[0], row[1]
        source = start if change == "removed" else eco
        point = source.centre(name)
        if row[3] != "fill" and row[4] is None and point:
            row[4] = nearest_lane(point)
        distance = math.dist(point, centres[row[4]]) if point and row[4] is not None else None
        row.extend([point, distance])

    # --------------------------------------------------------------------------
    # Nets
    # --------------------------------------------------------------------------

    repair_cells = {row[1] for row in rows if row[0] == "added" and row[3] == "repair"}
    net_rows = []
    for name, wiring in eco.nets.items():
        if name in start.nets and start.nets[name] == wiring:
            continue
        pins = eco.connections.get(name, [])
        if name not in start.nets:
            change = "added"
        elif sorted(start.connections.get(name, [])) != sorted(pins):
            change = "rewired"
        else:
            change = "rerouted"
        cells = [cell for cell, _ in pins if cell != "PIN"]

        # A net that kept its pins was moved by the router for its
        # neighbours, and counts by what it carries.
        if eco.use.get(name) == "CLOCK":
            kind = "clock"
        elif change == "rerouted":
            kind = "scan" if any(pin == "SE" for _, pin in pins) else "other"
        elif any(ECO_NAME.match(cell) and "_round_" in cell for cell in cells) or \
                any(".u_lane.result" in cell and pin == "D" for cell, pin in pins) or \
                any(cell in swept for cell, _ in start.connections.get(name, [])):
            kind = "round logic"
        elif any(ECO_NAME.match(cell) or NEW_REGISTER.search(cell) for cell in cells):
            kind = "guard/sticky logic"
        elif any(cell in repair_cells for cell in cells):
            kind = "repair"
        elif any(pin in ("SI", "SE") for _, pin in pins) or name.startswith("scan_"):
            kind = "scan"
        else:
            kind = "other"
        lanes = Counter(lane for lane in (lane_of_name(cell) for cell in cells) if lane is not None)
        lane = lanes.most_common(1)[0][0] if lanes else None
        if lane is None:
            placed = [eco.centre(cell) for cell in cells if cell in eco.components and eco.centre(cell)]
            if placed:
                lane = nearest_lane((sum(x for x, _ in placed) / len(placed),
                                     sum(y for _, y in placed) / len(placed)))
        net_rows.append([change, name, kind, lane])
    for name in start.nets:
        if name not in eco.nets:
            net_rows.append(["removed", name, "round logic", None])

    # --------------------------------------------------------------------------
    # Tables
    # --------------------------------------------------------------------------

    with open(os.path.join(args.reports, "eco_cells.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["change", "cell", "master", "kind", "lane", "x_um", "y_um", "distance_um"])
        for change, name, master, kind, lane, point, distance in rows:
            writer.writerow([change, name, master, kind, "" if lane is None else lane,
                             f"{point[0]:.3f}" if point else "", f"{point[1]:.3f}" if point else "",
                             f"{distance:.2f}" if distance is not None else ""])
    with open(os.path.join(args.reports, "eco_nets.csv"), "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["change", "net", "kind", "lane"])
        for change, name, kind, lane in net_rows:
            writer.writerow([change, name, kind, "" if lane is None else lane])

    counts = Counter((row[0], row[3]) for row in rows)
    net_counts = Counter((row[0], row[2]) for row in net_rows)
    lines = []

    def table(header, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
        rule = " ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in body:
            lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append(rule)
        lines.append("")

    lines.append("The cells of the ECO database against the start database are counted below by kind.")
    lines.append("")
    table(["Kind", "Added", "Removed", "Resized", "Moved"],
          [[kind] + [counts[(change, kind)] for change in ("added", "removed", "resized", "moved")]
           for kind in CELL_KINDS])
    lines.append("The nets whose wiring differs are counted below by kind. A rewired net gained or lost "
                 "pins, and a rerouted one kept its pins and was moved by the router.")
    lines.append("")
    table(["Kind", "Added", "Rewired", "Rerouted", "Removed"],
          [[kind] + [net_counts[(change, kind)] for change in ("added", "rewired", "rerouted", "removed")]
           for kind in NET_KINDS])

    lines.append("The repair cells are counted below by cause, from the name that each repair step "
                 "gives its cells.")
    lines.append("")
    causes = Counter(cause_of(row[1].replace("\\", "")) for row in rows
                     if row[0] == "added" and row[3] == "repair")
    table(["Cause", "Cells"], [[cause, count] for cause, count in causes.most_common()]
          + [["all", sum(causes.values())]])

    lines.append("Each lane's added cells and their distance from the centroid of the lane's "
                 "rq_shifted registers are listed below.")
    lines.append("")
    body = []
    for lane in range(64):
        added = [row for row in rows if row[0] == "added" and row[4] == lane and row[3] != "fill"]
        distances = [row[6] for row in added if row[6] is not None]
        body.append([lane,
                     sum(1 for row in added if row[3] == "round logic"),
                     sum(1 for row in added if row[3] == "guard/sticky logic"),
                     sum(1 for row in added if row[3] == "guard/sticky register"),
                     sum(1 for row in added if row[3] == "repair"),
                     sum(1 for row in rows if row[0] == "removed" and row[4] == lane and row[3] != "fill"),
                     sum(1 for row in net_rows if row[3] == lane),
                     f"{sum(distances) / len(distances):.1f}" if distances else "",
                     f"{max(distances):.1f}" if distances else ""])
    table(["Lane", "Round", "Guard/sticky", "Registers", "Repair", "Removed", "Nets", "Mean (um)",
           "Max (um)"], body)

    # Worst slacks of the new endpoints by step, from the lines that the
    # repair and route steps print
    stages = []
    for log in ("repair.log", "route.log"):
        path = os.path.join(args.reports, log)
        if not os.path.exists(path):
            sys.exit(f"eco_report: {path} is missing")
        with open(path) as text:
            for line in text:
                match = ENDPOINTS.match(line)
                if match:
                    stages.append(list(match.groups()))
    if [stage[0] for stage in stages] != ["placed", "repaired", "routed", "routed, repaired"]:
        sys.exit(f"eco_report: the step logs give the stages {[stage[0] for stage in stages]}")
    lines.append("The worst slacks of the new endpoints, setup at SS and hold at FF, are given below by "
                 "step: on estimated wires before and after repair, then on the router's extraction "
                 "before and after its repair.")
    lines.append("")
    table(["Step", "Setup (ps)", "Hold (ps)"], stages)

    moved = [row for row in rows if row[0] in ("moved", "resized") and row[3] != "fill"]
    lines.append(f"Start cells moved or resized: {len(moved)}.")
    for change, name, master, kind, lane, point, distance in moved:
        lines.append(f"- {change} ``{name}`` ({master})")
    lines.append("")

    with open(os.path.join(args.reports, "eco_report.rst"), "w") as output:
        output.write("\n".join(lines))
    print("\n".join(lines[:40]))


if __name__ == "__main__":
    main()
