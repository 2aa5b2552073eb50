#!/usr/bin/env python3
# ==============================================================================
# report_clock_tree.py    Clock tree report from the session tables
# ==============================================================================

import argparse
import math
import os
import statistics
import sys

CLOCKS = ("clk", "lite_clk")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SESSION_KEYS = ("mode", "corner", "database", "sdc", "parasitics", "spef")
COLUMNS = {
    "clock": ["name", "period", "port"],
    "sink": ["clock", "pin", "kind", "gate", "depth", "depth_below", "late", "early", "x", "y"],
    "gate": ["clock", "instance", "parent", "depth", "clk_late", "clk_early", "gclk_late", "gclk_early", "x", "y"],
    "path": ["check", "rank", "slack", "startpoint", "endpoint", "end_kind", "launch_clock", "capture_clock",
             "launch_pin", "capture_pin", "common_pin", "launch_delay", "capture_delay", "common_gap", "crpr"],
}
NUMBERS = {"period", "late", "early", "x", "y", "clk_late", "clk_early", "gclk_late", "gclk_early", "slack",
           "launch_delay", "capture_delay", "common_gap", "crpr"}
COUNTS = {"depth", "depth_below", "rank"}
OPTIONAL = {"gate", "depth_below", "parent", "launch_clock", "capture_clock", "launch_pin", "capture_pin",
            "common_pin", "launch_delay", "capture_delay", "common_gap"}
CHOICES = {"kind": ("register", "macro"), "check": ("setup", "hold"), "end_kind": ("register", "gate", "macro", "port")}

# Sessions whose worst paths the summary lists
SUMMARY_PATHS = (("setup", "func", "SS"), ("hold", "func", "FF"), ("hold", "shift", "FF"))


class TableError(Exception):
    pass


def convert(name, value):
    if value == "-" and name in OPTIONAL:
        return None
    if name in CHOICES and value not in CHOICES[name]:
        raise ValueError(f"{name} {value!r} is not one of {', '.join(CHOICES[name])}")
    if name in NUMBERS:
        number = float(value)
        if not math.isfinite(number):
            raise ValueError(f"{name} is not finite")
        return number
    if name in COUNTS:
        return int(value)
    return value


def read_session(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error}")

    session = {"path": path, "info": {}, "clocks": {}, "sinks": [], "gates": {}, "paths": {}, "totals": {}}
    columns = {}
    problems = []
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        record = fields[0]
        where = f"{path}:{number}"
        if ended:
            problems.append(f"{where}: line after the end record")
            continue
        try:
            if record == "session" and len(fields) == 3 and fields[1] in SESSION_KEYS:
                session["info"][fields[1]] = fields[2]
            elif record == "columns" and len(fields) >= 2 and fields[1] in COLUMNS:
                if fields[2:] != COLUMNS[fields[1]]:
                    raise ValueError(f"columns of {fields[1]} are {fields[2:]}, expected {COLUMNS[fields[1]]}")
                columns[fields[1]] = True
            elif record in COLUMNS and len(fields) == len(COLUMNS[record]) + 1:
                if record not in columns:
                    raise ValueError(f"{record} record ahead of its columns")
                row = {name: convert(name, value) for name, value in zip(COLUMNS[record], fields[1:])}
                if record == "clock":
                    session["clocks"][row["name"]] = row
                elif record == "sink":
                    session["sinks"].append(row)
                elif record == "gate":
                    if row["instance"] in session["gates"]:
                        raise ValueError(f"gate {row['instance']} listed twice")
                    session["gates"][row["instance"]] = row
                else:
                    session["paths"].setdefault(row["check"], []).append(row)
            elif record == "total" and len(fields) == 3:
                session["totals"][fields[1]] = int(fields[2])
            elif record == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError(f"cannot parse {line[:100]!r}")
        except ValueError as error:
            problems.append(f"{where}: {error}")

    if not ended:
        problems.append(f"{path}: no end record, the session did not finish")
    missing = [key for key in SESSION_KEYS if key not in session["info"]]
    if missing:
        problems.append(f"{path}: session lacks {', '.join(missing)}")
    for record in COLUMNS:
        if record not in columns:
            problems.append(f"{path}: no {record} section")
    if problems:
        raise TableError("\n".join(problems))

    info = session["info"]
    if info["mode"] not in MODES or info["corner"] not in CORNERS:
        problems.append(f"{path}: mode {info['mode']} or corner {info['corner']} not known")
    if sorted(session["clocks"]) != sorted(CLOCKS):
        problems.append(f"{path}: {len(session['clocks'])} clocks {sorted(session['clocks'])}, expected {list(CLOCKS)}")
    for clock in CLOCKS:
        if not any(sink["clock"] == clock and sink["kind"] == "register" for sink in session["sinks"]):
            problems.append(f"{path}: no register sinks found on {clock}")

    # Every register and every clock gate of the design must sit on a tree
    totals = session["totals"]
    if totals.get("registers") != len(session["sinks"]):
        problems.append(f"{path}: {len(session['sinks'])} sinks on the trees, {totals.get('registers')} register clock pins in the design")
    if totals.get("gates") != len(session["gates"]):
        problems.append(f"{path}: {len(session['gates'])} clock gates on the trees, {totals.get('gates')} in the design")

    below = {name: [] for name in session["gates"]}
    for sink in session["sinks"]:
        if (sink["gate"] is None) != (sink["depth_below"] is None):
            problems.append(f"{path}: sink {sink['pin']} has a gate or a depth below it, not both")
            continue
        if sink["gate"] is None:
            continue
        if sink["gate"] not in below:
            problems.append(f"{path}: sink {sink['pin']} names the unknown gate {sink['gate']}")
            continue
        below[sink["gate"]].append(sink)
    for name, gate in session["gates"].items():
        if gate["parent"] is not None and gate["parent"] not in session["gates"]:
            problems.append(f"{path}: gate {name} names the unknown parent {gate['parent']}")
        if not below[name]:
            problems.append(f"{path}: gate {name} has no sinks")
    session["below"] = below

    for check, rows in session["paths"].items():
        if totals.get(f"paths_{check}") != len(rows):
            problems.append(f"{path}: {len(rows)} {check} paths, the session counted {totals.get(f'paths_{check}')}")
    for key in totals:
        if key.startswith("paths_") and key[6:] not in session["paths"]:
            problems.append(f"{path}: no {key[6:]} paths listed")
    if problems:
        raise TableError("\n".join(problems))
    return session


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def insertion(sinks, view):
    earliest = min(sinks, key=lambda sink: sink[view])
    latest = max(sinks, key=lambda sink: sink[view])
    return {
        "sinks": len(sinks),
        "min": earliest[view],
        "mean": statistics.fmean(sink[view] for sink in sinks),
        "max": latest[view],
        "skew": latest[view] - earliest[view],
        "earliest": earliest["pin"],
        "latest": latest["pin"],
    }


def sink_sets(session):
    sets = []
    for clock in CLOCKS:
        sinks = [sink for sink in session["sinks"] if sink["clock"] == clock]
        sets.append((clock, sinks))
        registers = [sink for sink in sinks if sink["kind"] == "register"]
        if clock == "clk" or len(registers) != len(sinks):
            sets.append((f"{clock} registers", registers))
    return sets


def gate_figures(session):
    figures = []
    for name, gate in session["gates"].items():
        sinks = session["below"][name]
        delays = [sink["late"] - gate["gclk_late"] for sink in sinks]
        depths = [sink["depth_below"] for sink in sinks]
        xs = [sink["x"] for sink in sinks]
        ys = [sink["y"] for sink in sinks]
        figures.append({
            "name": name,
            "clock": gate["clock"],
            "parent": gate["parent"] or "-",
            "depth": gate["depth"],
            "arrival": gate["clk_late"],
            "sinks": len(sinks),
            "below_min": min(delays),
            "below_mean": statistics.fmean(delays),
            "below_max": max(delays),
            "depth_min": min(depths),
            "depth_max": max(depths),
            "width": max(xs) - min(xs),
            "height": max(ys) - min(ys),
            "distance": max(abs(sink["x"] - gate["x"]) + abs(sink["y"] - gate["y"]) for sink in sinks),
        })
    return sorted(figures, key=lambda figure: (-figure["below_max"], figure["name"]))


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

def table(headings, rows, numeric):
    """Columns aligned to their widest cell, numbers to the right."""
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max([len(heading)] + [len(row[index]) for row in cells]) for index, heading in enumerate(headings)]

    def line(row):
        parts = [cell.rjust(width) if index in numeric else cell.ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(parts).rstrip()

    return [line(headings), line(["-" * width for width in widths])] + [line(row) for row in cells]


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def session_name(session):
    return f"{session['info']['mode']} {session['info']['corner']}"


def insertion_rows(sessions, views):
    rows = []
    for session in sessions:
        for label, sinks in sink_sets(session):
            for view in views:
                figure = insertion(sinks, view)
                row = [session["info"]["mode"], session["info"]["corner"], label]
                if len(views) > 1:
                    row.append(view)
                row += [figure["sinks"], ps(figure["min"]), ps(figure["mean"]), ps(figure["max"]),
                        ps(figure["skew"]), figure["earliest"], figure["latest"]]
                rows.append(row)
    return rows


def insertion_table(sessions, views):
    headings = ["mode", "corner", "sinks of"] + (["view"] if len(views) > 1 else [])
    headings += ["count", "min", "mean", "max", "skew", "earliest sink", "latest sink"]
    first = len(headings) - 7
    return table(headings, insertion_rows(sessions, views), set(range(first, first + 5)))


def gate_table(figures):
    headings = ["clock gate", "parent", "depth", "CLK", "sinks", "below min", "mean", "max",
                "depth min", "max", "width", "height", "distance"]
    rows = [[figure["name"], figure["parent"], figure["depth"], ps(figure["arrival"]), figure["sinks"],
             ps(figure["below_min"]), ps(figure["below_mean"]), ps(figure["below_max"]),
             figure["depth_min"], figure["depth_max"], ps(figure["width"]), ps(figure["height"]),
             ps(figure["distance"])] for figure in figures]
    return table(headings, rows, set(range(2, 13)))


def path_tables(rows):
    headings = ["rank", "slack", "end", "common point", "launch", "capture", "skew", "CRPR", "endpoint"]
    numbers = []
    for row in rows:
        skew = None if row["launch_delay"] is None else row["capture_delay"] - row["launch_delay"]
        numbers.append([row["rank"], ps(row["slack"]), row["end_kind"], row["common_pin"] or "-",
                        ps(row["launch_delay"]), ps(row["capture_delay"]), ps(skew), ps(row["crpr"]), row["endpoint"]])
    names = [[row["rank"], row["startpoint"], row["launch_pin"] or "-", row["capture_pin"] or "-"] for row in rows]
    return (table(headings, numbers, {0, 1, 4, 5, 6, 7}) + [""]
            + table(["rank", "startpoint", "launch clock pin", "capture clock pin"], names, {0}))


def common_rows(sessions, shown):
    rows = []
    for check, mode, corner in SUMMARY_PATHS:
        session = next(session for session in sessions
                       if session["info"]["mode"] == mode and session["info"]["corner"] == corner)
        for row in session["paths"][check][:shown]:
            skew = None if row["launch_delay"] is None else row["capture_delay"] - row["launch_delay"]
            rows.append([check, mode, corner, row["rank"], ps(row["slack"]), row["common_pin"] or "-",
                         ps(row["launch_delay"]), ps(row["capture_delay"]), ps(skew), row["endpoint"]])
    return table(["check", "mode", "corner", "rank", "slack", "common point", "launch", "capture", "skew", "endpoint"],
                 rows, {3, 4, 6, 7, 8})


def describe(session):
    info = session["info"]
    if info["parasitics"] == "estimated":
        return "wires estimated from placement"
    return f"extraction {info['spef']}"


def summary(sessions, gates_shown, paths_shown):
    lines = [f"Clock tree summary of {sessions[0]['info']['database']}", ""]
    lines += [f"{session_name(session):9} {describe(session)}" for session in sessions]
    lines += ["", "Insertion delay (ps), late arrival at the sinks with the SDC's derates."]
    lines += insertion_table(sessions, ("late",))

    reference = next(session for session in sessions if session["info"]["mode"] == "func" and session["info"]["corner"] == "SS")
    figures = gate_figures(reference)
    shown = figures[:gates_shown]
    lines += ["", f"Clock gates at func SS by largest delay below the gate (ps, um), {len(shown)} of {len(figures)}."]
    lines += gate_table(shown)
    lines += ["", f"Common points of the {paths_shown} worst paths of each check (ps from the common point, as timed)."]
    lines += common_rows(sessions, paths_shown)
    return lines


def report(sessions):
    lines = [f"Clock tree report of {sessions[0]['info']['database']}", ""]
    lines += table(["mode", "corner", "constraints", "parasitics"],
                   [[session["info"]["mode"], session["info"]["corner"], session["info"]["sdc"], describe(session)]
                    for session in sessions], set())
    lines += ["", "1  Insertion delay", "",
              "Arrival (ps) of the rising clock edge at every register clock pin and SRAM clk pin, "
              "late and early, with the SDC's derates."]
    lines += insertion_table(sessions, ("late", "early"))

    lines += ["", "2  Clock gates", "",
              "Depth counts the cells between the clock port and the gate, and between GCLK and each sink. "
              "CLK is the late arrival at the gate, and the delays below run from GCLK to the sinks. "
              "The spread gives the bounding box of the sinks and the largest Manhattan distance from GCLK (um)."]
    for session in sessions:
        lines += ["", f"Clock gates at {session_name(session)}."]
        lines += gate_table(gate_figures(session))

    lines += ["", "3  Worst endpoints", "",
              "Launch and capture are the clock delays (ps) from the last pin shared by both clock paths, "
              "late for the launch and early for the capture in setup, the other way round in hold. "
              "Paths between clk and lite_clk share no pin, so their delays count from each clock port. "
              "Skew is capture minus launch."]
    for session in sessions:
        for check in ("setup", "hold"):
            if check in session["paths"]:
                lines += ["", f"Worst {check} endpoints at {session_name(session)}."]
                lines += path_tables(session["paths"][check])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--summary-gates", type=int, default=12)
    parser.add_argument("--summary-paths", type=int, default=10)
    args = parser.parse_args()

    for path in (args.report, args.summary):
        if os.path.exists(path):
            os.remove(path)

    sessions = []
    problems = []
    for path in args.tables:
        try:
            sessions.append(read_session(path))
        except TableError as error:
            problems += str(error).splitlines()

    if not problems:
        keys = [(session["info"]["mode"], session["info"]["corner"]) for session in sessions]
        if len(set(keys)) != len(keys):
            problems.append("a mode and corner is given twice")
        if len({session["info"]["database"] for session in sessions}) != 1:
            problems.append("the sessions read different databases")
        for check, mode, corner in SUMMARY_PATHS:
            if not any(session["info"]["mode"] == mode and session["info"]["corner"] == corner
                       and check in session["paths"] for session in sessions):
                problems.append(f"no {check} paths at {mode} {corner}")
        if ("func", "SS") not in keys:
            problems.append("no func SS session")
    if problems:
        for problem in problems[:30]:
            print(f"error: {problem}")
        if len(problems) > 30:
            print(f"error: {len(problems) - 30} more problems")
        return 1

    sessions.sort(key=lambda session: (MODES.index(session["info"]["mode"]), CORNERS.index(session["info"]["corner"])))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report(sessions)) + "\n")
    text = "\n".join(summary(sessions, args.summary_gates, args.summary_paths)) + "\n"
    with open(args.summary, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
