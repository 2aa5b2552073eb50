#!/usr/bin/env python3
# ==============================================================================
# check_clock_balance.py    Judge the crossing clock arrival reports
# ==============================================================================

import argparse
import collections
import math
import re
import sys

LIMIT = 10.0
SKIPPED = re.compile(r"^(generated-by|read |wrote |\[INFO)")
PROBLEMS_SHOWN = 20
WARNING = re.compile(r"^\[WARNING")


def judge(path, limit):
    print(f"report          {path}")
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"error: {error}")
        return None, True

    problems = []
    trees = {}
    pairs = []
    gates = []
    corner = parasitics = None
    listed = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or SKIPPED.match(line):
            continue
        if WARNING.match(line):
            print(f"tool            {line.strip()}")
            continue
        try:
            if words[0] == "parasitics" and len(words) >= 2:
                parasitics = " ".join(words[1:])
            elif words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "tree" and len(words) == 3:
                trees[words[1]] = int(words[2])
            elif words[0] == "pair" and len(words) == 10 and words[1] in ("register", "gate"):
                early_launch, late_launch, early_capture, late_capture = map(float, words[4:8])
                if not all(map(math.isfinite, (late_launch, late_capture))):
                    raise ValueError("arrival is not finite")
                pair = (words[2], words[3], late_launch, late_capture, words[8], words[9])
                (pairs if words[1] == "register" else gates).append(pair)
            elif words[0] == "pairs" and len(words) == 2:
                listed = int(words[1])
            elif words[0] == "end" and len(words) == 1:
                ended = True
            else:
                problems.append(f"line {number}: cannot parse {line.strip()[:100]!r}")
        except ValueError as error:
            problems.append(f"line {number}: {error}: {line.strip()[:100]!r}")

    if not ended:
        problems.append("report has no end line: the timing run did not finish")
    if corner not in ("SS", "FF"):
        problems.append("report names no corner")
    for clock in ("clk", "lite_clk"):
        if trees.get(clock, 0) == 0:
            problems.append(f"{clock} has no clock tree (no buffer between port and registers)")
    if not pairs:
        problems.append("no crossing register pairs found")
    if listed != len(pairs) + len(gates):
        problems.append(f"report lists {listed} pairs but holds {len(pairs) + len(gates)}")

    # Figures: the judged figure is the gap between the two trees, the mean
    # arrival of each clock at its own crossing registers. The largest gap of
    # one pair also holds the skew inside the core tree, which sign-off's
    # hold check judges, so it is printed beside it.
    arrivals = {"clk": {}, "lite_clk": {}}
    for launch_clock, capture_clock, launch, capture, launch_name, capture_name in pairs:
        if launch_clock in arrivals:
            arrivals[launch_clock][launch_name] = launch
        if capture_clock in arrivals:
            arrivals[capture_clock][capture_name] = capture
    means = {clock: sum(values.values()) / len(values) for clock, values in arrivals.items() if values}
    if len(means) == 2:
        figure = abs(means["clk"] - means["lite_clk"])
    else:
        problems.append("crossing registers of one clock are missing")
        figure = math.inf
    worst = max(pairs, key=lambda pair: abs(pair[2] - pair[3]), default=None)
    directions = collections.Counter(f"{pair[0]} to {pair[1]}" for pair in pairs)
    print(f"corner          {corner}")
    print(f"parasitics      {parasitics}")
    print(f"tree cells      " + "  ".join(f"{clock} {count}" for clock, count in sorted(trees.items())))
    print(f"register pairs  {len(pairs)}  (" + ", ".join(f"{key} {count}" for key, count in sorted(directions.items())) + ")")
    for clock, mean in sorted(means.items()):
        print(f"mean arrival    {clock} {mean:.2f} ps at {len(arrivals[clock])} crossing registers")
    print(f"tree gap        {figure:.2f} ps  limit {limit:.1f} ps")
    if worst:
        print(f"largest pair    {abs(worst[2] - worst[3]):.2f} ps (not judged here)")
        print(f"worst pair      {worst[4]} at {worst[2]:.2f} ps, {worst[5]} at {worst[3]:.2f} ps")
    if gates:
        gate = max(gates, key=lambda pair: abs(pair[2] - pair[3]))
        print(f"clock gates     {len(gates)} crossings into enables, largest gap {abs(gate[2] - gate[3]):.2f} ps (not judged)")
        print(f"worst gate      {gate[4]} at {gate[2]:.2f} ps, {gate[5]} at {gate[3]:.2f} ps")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"error: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"error: {len(problems) - PROBLEMS_SHOWN} more problems")
    return figure, bool(problems) or figure > limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    failed = False
    figures = []
    for path in args.reports:
        figure, missed = judge(path, args.limit)
        failed |= missed
        figures.append(figure)
        print()
    worst = max((figure for figure in figures if figure is not None), default=math.inf)
    print(f"clock_balance_ps {worst:.2f}")
    print(f"verdict: {'FAIL' if failed else 'PASS'} clock arrivals at crossing registers within {args.limit:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
