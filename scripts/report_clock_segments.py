#!/usr/bin/env python3
# ==============================================================================
# report_clock_segments.py    Clock insertion by tree segment and unit
# ==============================================================================

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_clock_tree import TableError, read_session, table  # noqa: E402

GROUPS = ["u_linebuf"] + [f"u_lanes.g_slice[{index}]" for index in range(4)] + [
    "u_lanes.u_reduce", "u_lanes.u_bcast", "u_wbank", "u_seq", "u_norm", "u_comp", "u_peak", "u_emit", "u_cfg",
    "other", "SRAM clock pins"]
PADDING = re.compile(r"^\s*(\w+)\s+\\?(lite_clk_delay\S*)\s*\(", re.MULTILINE)
INSTANCE = re.compile(r"^\s*\w+\s+\\?\S+\s*\(\s*\.", re.MULTILINE)


class SegmentError(Exception):
    pass


def group_of(sink):
    if sink["kind"] == "macro":
        return "SRAM clock pins"
    name = sink["pin"]
    for group in GROUPS[:-2]:
        if name.startswith(group + "."):
            return group
    return "other"


# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------

def segments(session):
    """Late arrival of each clk sink cut at its clock gate, with the levels of each part."""
    rows = []
    for sink in session["sinks"]:
        if sink["clock"] != "clk":
            continue
        row = {"pin": sink["pin"], "group": group_of(sink), "kind": sink["kind"], "total": sink["late"]}
        if sink["gate"] is None:
            row.update(gate=None, direct=sink["late"], direct_levels=sink["depth"])
        else:
            gate = session["gates"][sink["gate"]]
            if gate["parent"] is not None:
                raise SegmentError(f"gate {sink['gate']} hangs below gate {gate['parent']}, which the segments do not split")
            row.update(gate=sink["gate"],
                       to_gate=gate["clk_late"], to_gate_levels=gate["depth"],
                       through_gate=gate["gclk_late"] - gate["clk_late"],
                       below_gate=sink["late"] - gate["gclk_late"], below_levels=sink["depth_below"])
        rows.append(row)
    if not rows:
        raise SegmentError(f"{session['path']}: no clk sinks")
    return rows


def spread(values):
    values = list(values)
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}"]


def levels(values):
    values = list(values)
    if not values:
        return ["-", "-"]
    return [f"{statistics.fmean(values):.2f}", str(max(values))]


def grouped(rows):
    found = {group: [] for group in GROUPS}
    for row in rows:
        found[row["group"]].append(row)
    return [(group, found[group]) for group in GROUPS if found[group]] + [("all", rows)]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def gated_table(rows):
    body = []
    for group, members in grouped(rows):
        gated = [row for row in members if row["gate"] is not None]
        if not gated:
            continue
        body.append([group, len(gated)] + spread(row["to_gate"] for row in gated)
                    + spread(row["through_gate"] for row in gated) + spread(row["below_gate"] for row in gated)
                    + spread(row["total"] for row in gated))
    headings = ["unit", "registers", "to gate min", "mean", "max", "gate min", "mean", "max",
                "below min", "mean", "max", "total min", "mean", "max"]
    return table(headings, body, set(range(1, 14)))


def direct_table(rows):
    body = []
    for group, members in grouped(rows):
        direct = [row for row in members if row["gate"] is None]
        if direct:
            body.append([group, len(direct)] + spread(row["direct"] for row in direct))
    return table(["unit", "sinks", "pin to sink min", "mean", "max"], body, {1, 2, 3, 4})


def level_table(rows):
    body = []
    for group, members in grouped(rows):
        gated = [row for row in members if row["gate"] is not None]
        direct = [row for row in members if row["gate"] is None]
        body.append([group, len(gated)] + levels(row["to_gate_levels"] for row in gated)
                    + levels(row["below_levels"] for row in gated)
                    + [len(direct)] + levels(row["direct_levels"] for row in direct))
    headings = ["unit", "gated", "to gate mean", "max", "below mean", "max", "ungated", "to sink mean", "max"]
    return table(headings, body, set(range(1, 9)))


def latest_lines(rows):
    registers = [row for row in rows if row["kind"] == "register"]
    latest = max(registers, key=lambda row: row["total"])
    lines = [f"latest register   {latest['pin']}", f"unit              {latest['group']}",
             f"insertion         {latest['total']:.1f}"]
    if latest["gate"] is None:
        lines += ["clock gate        ungated", f"pin to register   {latest['direct']:.1f}  ({latest['direct_levels']} levels)"]
    else:
        lines += [f"clock gate        {latest['gate']}",
                  f"pin to gate CLK   {latest['to_gate']:.1f}  ({latest['to_gate_levels']} levels)",
                  f"gate CLK to GCLK  {latest['through_gate']:.1f}",
                  f"gate to register  {latest['below_gate']:.1f}  ({latest['below_levels']} levels)"]
    return lines


def lite_lines(session, padding):
    sinks = [sink for sink in session["sinks"] if sink["clock"] == "lite_clk"]
    if not sinks:
        raise SegmentError(f"{session['path']}: no lite_clk sinks")
    gated = [sink for sink in sinks if sink["gate"] is not None]
    if gated:
        raise SegmentError(f"{session['path']}: {len(gated)} lite_clk sinks sit below a clock gate")
    latest = max(sinks, key=lambda sink: sink["late"])
    body = [["lite_clk", len(sinks)] + spread(sink["late"] for sink in sinks) + levels(sink["depth"] for sink in sinks)]
    lines = table(["tree", "sinks", "pin to sink min", "mean", "max", "levels mean", "max"], body, set(range(1, 7)))
    return lines + ["", f"latest lite_clk sink  {latest['pin']}  {latest['late']:.1f}",
                    f"padding buffers (lite_clk_delay*) in the netlist  {padding}"]


def count_padding(path):
    try:
        with open(path, errors="replace") as stream:
            text = stream.read()
    except OSError as error:
        raise SegmentError(f"{path}: {error}")
    if "endmodule" not in text or not INSTANCE.search(text):
        raise SegmentError(f"{path}: no module with instances, the netlist is cut short or empty")
    return len(PADDING.findall(text))


def report(session, padding):
    info = session["info"]
    rows = segments(session)
    title = f"{info['mode']} {info['corner']}"
    lines = [f"Clock segments at {title}, late arrivals (ps), extraction {info['spef']}", ""]
    lines += [f"Registers below a clock gate: pin to gate CLK, through the gate (GCLK - CLK), GCLK to register."]
    lines += gated_table(rows)
    lines += ["", "Sinks without a clock gate, pin to sink."]
    lines += direct_table(rows)
    lines += ["", "Tree levels (buffers) in each segment."]
    lines += level_table(rows)
    lines += [""] + latest_lines(rows)
    lines += ["", f"lite_clk tree at {title}."]
    lines += lite_lines(session, padding)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    try:
        padding = count_padding(args.netlist)
        sessions = [read_session(path) for path in args.tables]
        for session in sessions:
            if session["info"]["mode"] != "func":
                raise SegmentError(f"{session['path']}: mode {session['info']['mode']}, expected func")
        corners = [session["info"]["corner"] for session in sessions]
        if len(set(corners)) != len(corners):
            raise SegmentError("a corner is given twice")
        if len({session["info"]["database"] for session in sessions}) != 1:
            raise SegmentError("the sessions read different databases")
        for session in sessions:
            lines += report(session, padding) + [""]
    except (TableError, SegmentError) as error:
        for problem in str(error).splitlines()[:30]:
            print(f"error: {problem}")
        return 1

    text = "\n".join(lines)
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
