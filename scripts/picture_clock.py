#!/usr/bin/env python3
# ==============================================================================
# picture_clock.py    Clock tree picture: trunk, roots, gates, branches
# ==============================================================================

import argparse
import collections
import sys

import klayout.db as db

from picture_layout import Picture, component_box, read_def, read_lef, read_netlist

# Kinds of clock cell and how they are drawn: line width in um and colour
STYLES = {
    "trunk": (1.6, 0xd62728),
    "root": (1.2, 0xff7f0e),
    "branch": (0.5, 0x1f77b4),
    "tree": (0.15, 0x9ecae1),
}
MARKERS = {
    "root": (7.0, 0xff7f0e),
    "trunk": (4.0, 0xd62728),
    "gate": (2.4, 0x2ca02c),
}


def kind_of(name, master, level):
    if name.startswith("clock_trunk"):
        return "trunk"
    if name.startswith("clock_root"):
        return "root"
    if name.startswith("clock_pad") or master.startswith("ICG") or name.startswith(("clock_free", "clock_sram",
                                                                                        "clock_port")):
        return "branch"
    return "tree" if level > 3 else "trunk"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout_def")
    parser.add_argument("netlist")
    parser.add_argument("picture")
    arguments = parser.parse_args()

    sizes, directions = read_lef()
    die, units, components = read_def(arguments.layout_def)
    if die is None or not components:
        sys.exit("error: %s holds no die or no placed components" % arguments.layout_def)
    instances = read_netlist(arguments.netlist, directions)
    if not instances:
        sys.exit("error: %s holds no instances" % arguments.netlist)
    placed = {component[0]: component for component in components}

    # Loads of each net, and the clock cells reached from the clk port
    loads = collections.defaultdict(list)
    for name, (inputs, outputs) in instances.items():
        for net in inputs:
            loads[net].append(name)
    masters = {name: component[1] for name, component in placed.items()}
    drivers = {}
    levels = {}
    frontier = [("clk", None, 0)]
    while frontier:
        net, driver, level = frontier.pop()
        for load in loads.get(net, []):
            master = masters.get(load, "")
            if not master.startswith(("BUF", "INV", "ICG")) or load in drivers:
                continue
            drivers[load] = driver
            levels[load] = level + 1
            for output in instances[load][1]:
                frontier.append((output, load, level + 1))
    if not drivers:
        sys.exit("error: no clock cell is reached from the clk port")

    def centre(name):
        box = component_box(placed[name], sizes, units)
        return box.center()

    picture = Picture(units)
    die_box = db.Box(*die)
    picture.layer(0x000000).insert(db.Region(die_box) - db.Region(die_box.enlarged(-units // 2, -units // 2)))
    macros = picture.layer(0xe8e8e8, 0xb0b0b0)
    for component in components:
        if component[1].startswith("fakeram"):
            macros.insert(component_box(component, sizes, units))

    layers = {kind: picture.layer(colour) for kind, (_, colour) in STYLES.items()}
    counts = collections.Counter()
    for order in ("tree", "branch", "root", "trunk"):
        width, _ = STYLES[order]
        for name, driver in drivers.items():
            kind = kind_of(name, masters[name], levels[name])
            if kind != order:
                continue
            counts[kind] += 1
            start = centre(driver) if driver else db.Point(centre(name).x, die[1])
            end = centre(name)
            corner = db.Point(start.x, end.y)
            layers[kind].insert(db.Path([start, corner, end], round(width * units)))

    for kind, (size, colour) in MARKERS.items():
        shapes = picture.layer(colour, 0x000000)
        half = round(size * units / 2)
        for name in drivers:
            is_gate = masters[name].startswith("ICG")
            if (kind == "gate") != is_gate or (kind != "gate" and kind_of(name, masters[name], levels[name]) != kind):
                continue
            point = centre(name)
            shapes.insert(db.Box(point.x - half, point.y - half, point.x + half, point.y + half))

    width_px, height_px = picture.save(arguments.picture, db.Box(*die), 1200)
    print("clock picture: %d x %d px, %s" % (width_px, height_px,
          ", ".join("%d %s cells" % (counts[kind], kind) for kind in STYLES)))


if __name__ == "__main__":
    main()
