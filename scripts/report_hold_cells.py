#!/usr/bin/env python3
# ==============================================================================
# report_hold_cells.py    Hold buffers by clock gate pair and unit
# ==============================================================================

import argparse
import collections
import math
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_clock_segments import GROUPS  # noqa: E402
from report_clock_tree import table  # noqa: E402

SESSION_KEYS = ("mode", "corner", "database", "sdc", "spef")
COLUMNS = {
    "unreached": ["buffer"],
    "path": ["buffer", "master", "endpoint", "end_kind", "startpoint", "start_kind", "launch_clock", "capture_clock",
             "launch_gate", "capture_gate", "slack", "launch_early", "capture_late", "common_pin", "crpr",
             "chain_cells", "chain_delay", "nominal_slack", "nominal_launch", "nominal_capture", "nominal_crpr",
             "nominal_chain"],
}
NUMBERS = {"slack", "launch_early", "capture_late", "crpr", "chain_delay", "nominal_slack", "nominal_launch",
           "nominal_capture", "nominal_crpr", "nominal_chain"}
OPTIONAL = {"launch_early", "capture_late", "nominal_launch", "nominal_capture"}
KINDS = {"end_kind": ("register", "macro", "port", "gate"), "start_kind": ("register", "macro", "port")}
TOTALS = ("buffers", "unreached", "paths", "untimed")


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Session table
# ------------------------------------------------------------------------------

def convert(name, value):
    if value == "-" and (name in OPTIONAL or name == "common_pin"):
        return None
    if name in KINDS and value not in KINDS[name]:
        raise ValueError(f"{name} {value!r} is not one of {', '.join(KINDS[name])}")
    if name in NUMBERS:
        number = float(value)
        if not math.isfinite(number):
            raise ValueError(f"{name} is not finite")
        return number
    if name == "chain_cells":
        count = int(value)
        if count < 1:
            raise ValueError("a chain without hold cells")
        return count
    return value


def read_session(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error}")

    session = {"path": path, "info": {}, "paths": [], "untimed": [], "unreached": [], "totals": {}}
    columns = set()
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
                columns.add(fields[1])
            elif record == "unreached" and len(fields) == 2 and record in columns:
                session["unreached"].append(fields[1])
            elif record == "path" and len(fields) == len(COLUMNS["path"]) + 1 and record in columns:
                if fields[5:] == ["-"] * (len(fields) - 5):
                    session["untimed"].append((fields[1], fields[3]))
                    continue
                session["paths"].append({name: convert(name, value) for name, value in zip(COLUMNS["path"], fields[1:])})
            elif record == "total" and len(fields) == 3 and fields[1] in TOTALS:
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
    missing = [key for key in TOTALS if key not in session["totals"]]
    if missing:
        problems.append(f"{path}: totals lack {', '.join(missing)}")
    if problems:
        raise TableError("\n".join(problems))

    totals = session["totals"]
    buffers = {row["buffer"] for row in session["paths"]} | {name for name, _ in session["untimed"]} | set(session["unreached"])
    if not session["paths"]:
        problems.append(f"{path}: no buffer paths")
    if len(session["paths"]) + len(session["untimed"]) != totals["paths"]:
        problems.append(f"{path}: {len(session['paths']) + len(session['untimed'])} paths, the session counted {totals['paths']}")
    if len(session["untimed"]) != totals["untimed"]:
        problems.append(f"{path}: {len(session['untimed'])} untimed paths, the session counted {totals['untimed']}")
    if len(buffers) != totals["buffers"]:
        problems.append(f"{path}: {len(buffers)} buffers listed, the session counted {totals['buffers']}")
    if len(session["unreached"]) != totals["unreached"]:
        problems.append(f"{path}: {len(session['unreached'])} buffers without endpoints, the session counted {totals['unreached']}")
    if session["info"].get("corner") not in ("SS", "FF") or session["info"].get("mode") not in ("func", "shift"):
        problems.append(f"{path}: mode {session['info'].get('mode')} or corner {session['info'].get('corner')} not known")
    if problems:
        raise TableError("\n".join(problems))
    return session


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def unit_of(name, kind):
    if kind == "port":
        return "port"
    for group in GROUPS[:-2]:
        if name.startswith(group + "."):
            return group
    return "other"


def pin_class(row):
    if row["end_kind"] == "port":
        return "output port"
    if row["end_kind"] == "macro":
        return "SRAM input"
    if row["end_kind"] == "gate":
        return "clock gate enable"
    pin = row["endpoint"].rsplit("/", 1)[-1]
    return "scan input (SI)" if pin == "SI" else f"register {pin.split('[')[0]}"


def derive(row):
    """Skews of one buffer path: derated, nominal and what a match would recover."""
    clocked = row["launch_early"] is not None and row["capture_late"] is not None
    if clocked:
        row["skew"] = row["capture_late"] - row["launch_early"]
        row["nominal_skew"] = row["nominal_capture"] - row["nominal_launch"]
        row["derate_part"] = row["skew"] - row["nominal_skew"]
    else:
        row["skew"] = row["nominal_skew"] = row["derate_part"] = None
    # Ports keep their budget, so no match of clock branches helps them
    recovered = row["nominal_skew"] if clocked and row["launch_clock"] == row["capture_clock"] else 0.0
    row["without_chain"] = row["slack"] - row["chain_delay"]
    row["matched"] = row["without_chain"] + recovered
    row["matched_net"] = row["without_chain"] + (recovered - row["nominal_crpr"] if recovered else 0.0)
    row["launch_unit"] = unit_of(row["startpoint"], row["start_kind"])
    row["capture_unit"] = unit_of(row["endpoint"], row["end_kind"])
    row["class"] = pin_class(row)
    return row


def buffers_of(session):
    """Each buffer with its paths and the one that needs it most."""
    found = collections.defaultdict(list)
    for row in session["paths"]:
        found[row["buffer"]].append(derive(row))
    buffers = {}
    for name, rows in found.items():
        binding = min(rows, key=lambda row: (row["without_chain"], row["endpoint"]))
        buffers[name] = {
            "name": name,
            "rows": rows,
            "binding": binding,
            "needed": any(row["without_chain"] < 0 for row in rows),
            "removable": all(row["matched"] >= 0 for row in rows),
            "removable_net": all(row["matched_net"] >= 0 for row in rows),
        }
    return buffers


def mean(values):
    values = [value for value in values if value is not None]
    return f"{statistics.fmean(values):.1f}" if values else "-"


def peak(values):
    values = [value for value in values if value is not None]
    return f"{max(values):.1f}" if values else "-"


def pair_rows(buffers, key, shown):
    groups = collections.defaultdict(list)
    for buffer in buffers.values():
        groups[key(buffer["binding"])].append(buffer)
    ranked = sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = []
    for (launch, capture), members in ranked[:shown]:
        paths = {(buffer["binding"]["startpoint"], buffer["binding"]["endpoint"]): buffer["binding"] for buffer in members}
        rows.append([launch, capture, len(members), len({end for _, end in paths}),
                     mean(row["skew"] for row in paths.values()), peak(row["skew"] for row in paths.values()),
                     mean(row["nominal_skew"] for row in paths.values()),
                     mean(row["derate_part"] for row in paths.values()),
                     mean(row["crpr"] for row in paths.values()),
                     sum(buffer["removable"] for buffer in members)])
    rest = ranked[shown:]
    if rest:
        count = sum(len(members) for _, members in rest)
        removable = sum(buffer["removable"] for _, members in rest for buffer in members)
        rows.append([f"{len(rest)} other pairs", "", count, "", "", "", "", "", "", removable])
    return rows


def pair_table(buffers, key, shown, labels):
    headings = labels + ["buffers", "endpoints", "skew mean", "max", "nominal", "derates", "CRPR", "removable"]
    return table(headings, pair_rows(buffers, key, shown), set(range(2, 10)))


def share(count, total):
    return f"{count} of {total} ({100.0 * count / total:.1f}%)"


def corner_lines(session, shown):
    corner = f"{session['info']['mode']} {session['info']['corner']}"
    buffers = session["buffers"]
    total = session["totals"]["buffers"]
    rows = session["paths"]
    lines = [f"Hold buffers at {corner}, extraction {session['info']['spef']}", ""]
    lines += [f"hold buffers                         {total}",
              f"buffers with no data endpoint        {len(session['unreached'])}",
              f"buffer to endpoint paths             {len(rows)}",
              f"buffer to endpoint pairs untimed     {len(session['untimed'])}",
              f"distinct endpoints                   {len({row['endpoint'] for row in rows})}",
              ""]

    lines += ["Buffers by the endpoint that needs them most (least slack without the chain)."]
    classes = collections.Counter(buffer["binding"]["class"] for buffer in buffers.values())
    starts = collections.Counter(buffer["binding"]["start_kind"] for buffer in buffers.values())
    lines += table(["endpoint pin", "buffers"], sorted(classes.items(), key=lambda item: -item[1]), {1})
    lines += [""] + table(["start point", "buffers"], sorted(starts.items(), key=lambda item: -item[1]), {1})

    lines += ["", f"Buffers by launch and capture clock gate, {shown} largest pairs (ps). Skew is capture late minus "
              "launch early as timed, nominal is the same with every derate at 1.0, derates is their difference, "
              "and CRPR is the pessimism that the timer takes back at the common pin."]
    lines += pair_table(buffers, lambda row: (row["launch_gate"], row["capture_gate"]), shown,
                        ["launch gate", "capture gate"])
    lines += ["", "Buffers by launch and capture unit."]
    lines += pair_table(buffers, lambda row: (row["launch_unit"], row["capture_unit"]), 40,
                        ["launch unit", "capture unit"])

    needed = sum(buffer["needed"] for buffer in buffers.values())
    removable = sum(buffer["removable"] for buffer in buffers.values())
    removable_net = sum(buffer["removable_net"] for buffer in buffers.values())
    chains = [buffer["binding"]["chain_delay"] for buffer in buffers.values()]
    lines += ["", "Removal estimate. A buffer counts as removable when, on every path through it, the hold slack "
              "less the delay of its run of hold cells plus the nominal skew is at least 0. Paths from or to "
              "ports, and between clk and lite_clk, get no skew back.",
              f"{'chain delay on the binding path':37}mean {mean(chains)}, max {peak(chains)} ps",
              f"{'needed without any match':37}{share(needed, total)}",
              f"{'removable by matched branches':37}{share(removable, total)}",
              f"{'same, with the nominal CRPR taken':37}{share(removable_net, total)}",
              ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--report", required=True)
    parser.add_argument("--pairs", type=int, default=15)
    args = parser.parse_args()

    if os.path.exists(args.report):
        os.remove(args.report)
    try:
        sessions = [read_session(path) for path in args.tables]
        keys = [(session["info"]["mode"], session["info"]["corner"]) for session in sessions]
        if len(set(keys)) != len(keys):
            raise TableError("a mode and corner is given twice")
        if ("func", "FF") not in keys:
            raise TableError("no func FF session")
        if len({session["info"]["database"] for session in sessions}) != 1:
            raise TableError("the sessions read different databases")
        if len({session["totals"]["buffers"] for session in sessions}) != 1:
            raise TableError("the sessions count different numbers of hold buffers")
    except TableError as error:
        for problem in str(error).splitlines()[:30]:
            print(f"error: {problem}")
        return 1

    sessions.sort(key=lambda session: (session["info"]["mode"], session["info"]["corner"]))
    lines = [f"Hold buffer report of {sessions[0]['info']['database']}", ""]
    for session in sessions:
        session["buffers"] = buffers_of(session)
        lines += corner_lines(session, args.pairs)

    if len(sessions) > 1:
        total = sessions[0]["totals"]["buffers"]
        names = set.intersection(*[set(session["buffers"]) for session in sessions])
        both = {name for name in names if all(session["buffers"][name]["removable"] for session in sessions)}
        spare = {name for name in names if not any(session["buffers"][name]["needed"] for session in sessions)}
        read = ", ".join(f"{session['info']['mode']} {session['info']['corner']}" for session in sessions)
        lines += [f"Over all sessions read ({read}).",
                  f"{'needed in none without any match':37}{share(len(spare), total)}",
                  f"{'removable in every one':37}{share(len(both), total)}",
                  f"{'of which only through the match':37}{share(len(both - spare), total)}", ""]

    text = "\n".join(lines)
    with open(args.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
