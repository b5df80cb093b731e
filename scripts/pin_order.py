#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py
# Pin order of a block, read from its DEF
# ----------------------------------------------------------------------------

"""Write the pins of a DEF in order round the die.

Each side is listed in turn, north west to east, east north to south, south
east to west and west south to north, so a floorplan above can abut the
block pin for pin. Each line gives the pin, its side, its place on that
side, its direction, its layer and its centre in microns. Supply pins are
straps over the die: each strap is a line of its own on the side 'area',
numbered for each pin from west to east and then from south to north.
"""

import argparse
import re
import sys

SIDES = ("north", "east", "south", "west")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as deffile:
        for number, line in enumerate(deffile, 1):
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                die = [value / units for value in numbers[:4]]
            elif text.startswith("PINS"):
                in_pins = True
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                if text.startswith("- "):
                    current = {"name": text.split()[1].replace("\\", ""), "direction": "", "use": "signal",
                               "shapes": [], "origin": None}
                    pins.append(current)
                if current is None:
                    raise ValueError(f"line {number}: pin data before the first pin")
                found = re.search(r"\+ DIRECTION (\w+)", text)
                if found:
                    current["direction"] = found.group(1).lower()
                found = re.search(r"\+ USE (\w+)", text)
                if found:
                    current["use"] = found.group(1).lower()
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    current["shapes"].append((found.group(1), [float(value) / units for value in found.groups()[1:]]))
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if found:
                    if found.group(3) != "N":
                        raise ValueError(f"line {number}: pin {current['name']} is turned ({found.group(3)})")
                    current["origin"] = (float(found.group(1)) / units, float(found.group(2)) / units)
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA before the pins")
    return die, pins


def centre(pin, shape):
    x0, y0, x1, y1 = shape
    return pin["origin"][0] + (x0 + x1) / 2, pin["origin"][1] + (y0 + y1) / 2


def side_of(cx, cy, die):
    gaps = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the block")
    parser.add_argument("out", help="text file to write")
    arguments = parser.parse_args()

    try:
        die, pins = read_pins(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1
    unplaced = [pin["name"] for pin in pins if not pin["shapes"] or pin["origin"] is None]
    if unplaced:
        print(f"pin order: {len(unplaced)} pins have no place, first {unplaced[0]}", file=sys.stderr)
        return 1
    split = [pin["name"] for pin in pins if pin["use"] not in ("power", "ground") and len(pin["shapes"]) > 1]
    if split:
        print(f"pin order: {len(split)} signal pins have more than one shape, first {split[0]}", file=sys.stderr)
        return 1

    sides = {side: [] for side in SIDES}
    straps = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            for layer, shape in pin["shapes"]:
                straps.append((pin, layer, *centre(pin, shape)))
            continue
        layer, shape = pin["shapes"][0]
        cx, cy = centre(pin, shape)
        sides[side_of(cx, cy, die)].append((pin, layer, cx, cy))
    order = {
        "north": lambda entry: entry[2],
        "east": lambda entry: -entry[3],
        "south": lambda entry: -entry[2],
        "west": lambda entry: entry[3],
    }
    rows = []
    for side in SIDES:
        for index, entry in enumerate(sorted(sides[side], key=order[side])):
            rows.append((side, index, *entry))
    places = {}
    for entry in sorted(straps, key=lambda entry: (entry[0]["name"], entry[2], entry[3])):
        index = places.setdefault(entry[0]["name"], 0)
        places[entry[0]["name"]] += 1
        rows.append(("area", index, *entry))

    with open(arguments.out, "w") as out:
        out.write(f"{'pin':<24} {'side':<6} {'place':>5}  {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        for side, index, pin, layer, cx, cy in rows:
            out.write(f"{pin['name']:<24} {side:<6} {index:>5}  {pin['direction']:<9} {layer:<5} {cx:>9.3f} {cy:>9.3f}\n")
    counts = ", ".join(f"{len(sides[side])} {side}" for side in SIDES)
    print(f"pin order: {len(pins)} pins ({counts}) and {len(straps)} supply straps in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
