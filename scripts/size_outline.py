#!/usr/bin/env python3
# ==============================================================================
# size_outline.py    Die outline from the synthesized netlist
# ==============================================================================
"""Size the kdh outline for the starting utilization.

Utilization is (standard-cell area of the scan-inserted netlist, taps
included, plus macro area) over core area. The die equals the core, is twice
as wide as high and is snapped to whole rows and sites.
"""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.62
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
TAP_AREA = 0.108 * 0.270

# Tap and endcap cells a row. The macro rows cut each row into about eight
# segments, and each segment gets two endcaps and a tap every 25 um.
TAPS_PER_ROW = 16

# Space the macro rows need: 17 macros of 16.72 um, 9 pin channels of 16 um
# and 8 gaps of 2 um along x; two 84 um rows and a 47 um macro in the band
# along y.
MIN_WIDTH = 17 * 16.72 + 9 * 16.0 + 8 * 2.0
MIN_HEIGHT = 2 * 84.0 + 46.8 + 2 * 2.0

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
MACRO_LEFS = ["fakeram_256x128.lef", "fakeram7_64x256.lef", "fakeram_256x64.lef"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path, known):
    counts = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in known:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def scan_twin(cell):
    """The scan flop that replaces a flop after the floorplan, or None."""
    match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", cell)
    if not match:
        return None
    return "SDF%sx%s_ASAP7_75t_%s" % match.groups()


def count_taps(def_path):
    taps = 0
    with open(def_path) as layout:
        for line in layout:
            if "TAPCELL_ASAP7" in line and line.lstrip().startswith("-"):
                taps += 1
    return taps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", nargs="?", help="synthesized netlist; without it the plan's cell area is used")
    parser.add_argument("--cell-area", type=float, default=12000.0,
                        help="standard-cell area in um2 when no netlist is given (default: the plan's 12,000)")
    parser.add_argument("--floorplan", help="floorplan DEF whose tap and endcap cells are counted")
    arguments = parser.parse_args()

    sizes = lef_sizes([os.path.join(PLATFORM, "lef", name) for name in CELL_LEFS + MACRO_LEFS])
    macro_names = [name[:-4] for name in MACRO_LEFS]

    cell_area = 0.0
    scan_delta = 0.0
    macro_area = 0.0
    cell_count = 0
    flop_count = 0
    if arguments.netlist:
        counts = netlist_cells(arguments.netlist, sizes)
        if not counts:
            sys.exit("size_outline: no library cells found in %s" % arguments.netlist)
        for cell, count in counts.items():
            width, height = sizes[cell]
            if cell in macro_names:
                macro_area += count * width * height
                continue
            cell_count += count
            cell_area += count * width * height
            twin = scan_twin(cell)
            if twin:
                flop_count += count
                scan_delta += count * (sizes[twin][0] - width) * height
        if macro_area == 0.0:
            sys.exit("size_outline: no macros found in %s" % arguments.netlist)
    else:
        cell_area = arguments.cell_area
        for name, count in (("fakeram_256x128", 34), ("fakeram7_64x256", 2), ("fakeram_256x64", 3)):
            macro_area += count * sizes[name][0] * sizes[name][1]

    # Taps grow with the number of rows, so the height is found by iteration.
    rows = 0
    taps = count_taps(arguments.floorplan) if arguments.floorplan else None
    for _ in range(20):
        tap_count = taps if taps is not None else TAPS_PER_ROW * rows
        area = cell_area + scan_delta + tap_count * TAP_AREA + macro_area
        height = math.sqrt(area / UTILIZATION / 2.0)
        next_rows = math.ceil(height / ROW_HEIGHT)
        if next_rows == rows:
            break
        rows = next_rows

    height = rows * ROW_HEIGHT
    width = 2.0 * height
    sites = round(width / SITE_WIDTH)
    tap_count = taps if taps is not None else TAPS_PER_ROW * rows
    total = cell_area + scan_delta + tap_count * TAP_AREA + macro_area

    print("Outline of kdh at %.0f %% starting utilization" % (100 * UTILIZATION))
    print("  %-34s %12s" % ("Source", arguments.netlist or "plan estimate"))
    if arguments.netlist:
        print("  %-34s %12d" % ("Standard cells", cell_count))
        print("  %-34s %12d" % ("Flip-flops with a scan twin", flop_count))
    print("  %-34s %12.1f" % ("Standard-cell area (um2)", cell_area))
    print("  %-34s %12.1f" % ("Scan flops, added area (um2)", scan_delta))
    print("  %-34s %12.1f" % ("Taps and endcaps (um2, %d cells)" % tap_count, tap_count * TAP_AREA))
    print("  %-34s %12.1f" % ("Macro area (um2)", macro_area))
    print("  %-34s %12.1f" % ("Core area (um2)", width * height))
    print("  %-34s %12.2f" % ("Utilization (%)", 100.0 * total / (width * height)))
    print("  %-34s %7.2f x %.2f" % ("Core and die (um)", width, height))
    print("  %-34s %5d rows, %d sites" % ("Grid", rows, sites))
    print("export DIE_AREA  = 0 0 %.2f %.2f" % (width, height))
    print("export CORE_AREA = 0 0 %.2f %.2f" % (width, height))
    if width < MIN_WIDTH or height < MIN_HEIGHT:
        print("size_outline: %.2f x %.2f um is below the %.2f x %.2f um that the macro rows need"
              % (width, height, MIN_WIDTH, MIN_HEIGHT), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
