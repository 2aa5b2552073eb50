#!/usr/bin/env python3
# ==============================================================================
# pin_order.py    Pin order of the block from its DEF
# ==============================================================================

import argparse
import csv
import re
import sys

EDGES = ("south", "east", "north", "west")


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    units = die = None
    pins = []
    section = []
    in_pins = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            section.extend(words)
        else:
            raise ValueError(f"{path}: no complete PINS section")
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA ahead of PINS")

    statement = []
    for word in section:
        if word != ";":
            statement.append(word)
            continue
        if statement[:1] != ["-"]:
            raise ValueError(f"{path}: unexpected statement in PINS: {' '.join(statement[:6])}")
        pins.append(parse_pin(path, statement))
        statement = []
    if statement:
        raise ValueError(f"{path}: pin statement without ';': {' '.join(statement[:6])}")
    return units, die, pins


def parse_pin(path, statement):
    name = statement[1]
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    index = 2
    while index < len(statement):
        token = statement[index]
        if token == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif token == "USE":
            pin["use"] = statement[index + 1]
        elif token == "LAYER":
            layer = statement[index + 1]
            numbers = []
            inside = False
            for value in statement[index + 2:]:
                if value in ("(", ")"):
                    inside = value == "("
                elif inside:
                    numbers.append(int(value))
                if len(numbers) == 4 and not inside:
                    break
            if len(numbers) != 4:
                raise ValueError(f"{path}: pin {name} has a LAYER shape that is not a rectangle")
            pin["shapes"].append((layer, numbers))
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, orientation = statement[index + 2], statement[index + 3], statement[index + 5]
            pin["place"] = (int(x), int(y), orientation)
        index += 1
    if pin["place"] is None or not pin["shapes"] or pin["direction"] is None:
        raise ValueError(f"{path}: pin {name} has no placement, shape or direction")
    return pin


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def centre(pin):
    if len(pin["shapes"]) != 1:
        raise ValueError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, expected one")
    x, y, orientation = pin["place"]
    turn = ROTATIONS[orientation]
    layer, (x1, y1, x2, y2) = pin["shapes"][0]
    corners = [turn(x1, y1), turn(x2, y2)]
    centre_x = x + sum(point[0] for point in corners) / 2
    centre_y = y + sum(point[1] for point in corners) / 2
    return layer, centre_x, centre_y


# A pin centre further than this from every edge is not an edge pin
EDGE_REACH_UM = 1.0


def edge(name, die, units, x, y):
    x_min, y_min, x_max, y_max = die
    distances = {"south": y - y_min, "east": x_max - x, "north": y_max - y, "west": x - x_min}
    side = min(EDGES, key=lambda candidate: distances[candidate])
    if distances[side] > EDGE_REACH_UM * units:
        raise ValueError(f"pin {name} lies {distances[side] / units:.3f} um inside the die")
    return side


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a DEF in order along each edge.")
    parser.add_argument("def_file")
    parser.add_argument("csv_file")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Supply pins are left out. They have many shapes along the edges, and the
    # LEF abstract carries them.
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        try:
            layer, x, y = centre(pin)
            side = edge(pin["name"], die, units, x, y)
        except (KeyError, ValueError) as error:
            print(f"error: {arguments.def_file}: {error}", file=sys.stderr)
            return 1
        along = x if side in ("south", "north") else y
        rows.append((EDGES.index(side), along, pin["name"], pin["direction"].lower(), side, layer, x / units, y / units))

    if not rows:
        print(f"error: {arguments.def_file} has no signal pins", file=sys.stderr)
        return 1

    rows.sort()
    with open(arguments.csv_file, "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["edge", "index", "port", "direction", "layer", "x_um", "y_um"])
        index = {}
        for _, _, name, direction, side, layer, x, y in rows:
            index[side] = index.get(side, 0) + 1
            writer.writerow([side, index[side], name, direction, layer, f"{x:.3f}", f"{y:.3f}"])

    summary = ", ".join(f"{side} {index.get(side, 0)}" for side in EDGES)
    print(f"pins {len(rows)} ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
