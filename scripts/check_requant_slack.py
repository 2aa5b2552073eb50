#!/usr/bin/env python3
# ==============================================================================
# check_requant_slack.py    Judge the requantizer slack report
# ==============================================================================

import argparse
import math
import re
import sys

# Setup reserve of each stage at SS, in ps
LIMITS = {"rq_shifted": 100.0, "result": 250.0}

LANE = re.compile(r"g_slice\[(\d+)\]\.g_lane\[(\d+)\]")
SKIPPED = re.compile(r"^(generated-by|read |wrote |\[INFO)")
PROBLEMS_SHOWN = 20
WARNING = re.compile(r"^\[WARNING")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--shifted-limit", type=float, default=LIMITS["rq_shifted"])
    parser.add_argument("--result-limit", type=float, default=LIMITS["result"])
    args = parser.parse_args()
    limits = {"rq_shifted": args.shifted_limit, "result": args.result_limit}

    try:
        with open(args.report) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"error: {error}")
        print("verdict: FAIL (no report)")
        return 1

    # Report lines
    problems = []
    counts = {}
    worst = {kind: (math.inf, None) for kind in limits}
    endpoints = {kind: 0 for kind in limits}
    lanes = {kind: {} for kind in limits}
    short = {kind: 0 for kind in limits}
    parasitics = corner = clocks = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or SKIPPED.match(line):
            continue
        if WARNING.match(line):
            print(f"tool            {line.strip()}")
            continue
        if words[0] == "parasitics" and len(words) >= 2:
            parasitics = " ".join(words[1:])
        elif words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "clocks" and len(words) == 2:
            clocks = words[1]
        elif words[0] == "cells" and len(words) == 3 and words[1] in limits:
            counts[words[1]] = int(words[2])
        elif words[0] == "endpoint" and len(words) == 4 and words[1] in limits:
            kind, name = words[1], words[3]
            try:
                slack = float(words[2])
            except ValueError:
                problems.append(f"line {number}: slack {words[2]!r} is not a number")
                continue
            if not math.isfinite(slack):
                problems.append(f"line {number}: {name} is not timed")
                continue
            lane = LANE.search(name)
            if not lane:
                problems.append(f"line {number}: no lane in {name}")
                continue
            endpoints[kind] += 1
            short[kind] += slack < limits[kind]
            key = f"g_slice[{lane.group(1)}].g_lane[{lane.group(2)}]"
            lanes[kind][key] = min(lanes[kind].get(key, math.inf), slack)
            if slack < worst[kind][0]:
                worst[kind] = (slack, name)
        elif words[0] == "end" and len(words) == 1:
            ended = True
        elif words[0].startswith("error"):
            problems.append(f"line {number}: {line.strip()}")
        else:
            problems.append(f"line {number}: cannot parse {line.strip()[:100]!r}")

    if not ended:
        problems.append("report has no end line: the timing run did not finish")
    if corner != "SS":
        problems.append("report names no SS corner")
    for kind in limits:
        if endpoints[kind] == 0:
            problems.append(f"no {kind} endpoints")
        elif counts.get(kind) != endpoints[kind]:
            problems.append(f"{kind}: {counts.get(kind)} registers but {endpoints[kind]} timed endpoints")

    # Figures
    print(f"parasitics      {parasitics}")
    print(f"clocks          {clocks}")
    failed = bool(problems)
    for kind in limits:
        slack, name = worst[kind]
        per_lane = lanes[kind]
        worst_lane = min(per_lane, key=per_lane.get) if per_lane else None
        met = slack >= limits[kind]
        failed |= not met
        print(f"{kind:<14}  worst {slack:9.2f} ps  limit {limits[kind]:6.1f} ps  "
              f"endpoints {endpoints[kind]:5d}  short {short[kind]:5d}  lanes {len(per_lane):3d}  worst lane {worst_lane}  "
              f"{'met' if met else 'MISSED'}")
        if name:
            print(f"{'':<14}  worst endpoint {name}")
    for problem in problems[:PROBLEMS_SHOWN]:
        print(f"error: {problem}")
    if len(problems) > PROBLEMS_SHOWN:
        print(f"error: {len(problems) - PROBLEMS_SHOWN} more problems")
    print(f"verdict: {'FAIL' if failed else 'PASS'} requantizer setup reserve")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
