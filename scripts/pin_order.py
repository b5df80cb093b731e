#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py
# Pin order of a block, read from its DEF
# ----------------------------------------------------------------------------

"""Write the pins of a DEF in order round the die.

Each side is listed in turn, north west to east, east north to south, south
east to west and west south to north, so a floorplan above can abut the
block pin for pin. Each line gives the side, the place on it, the pin, its
direction, its layer and its centre in microns.
"""

import argparse
import re
import sys

SIDES = ("north", "east", "south", "west")


def read_pins(path):
    units = 1000.0
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as deffile:
        for line in deffile:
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
                    current = {"name": text.split()[1].replace("\\", ""), "direction": "", "layer": "", "shape": None}
                    pins.append(current)
                found = re.search(r"\+ DIRECTION (\w+)", text)
                if found:
                    current["direction"] = found.group(1).lower()
                found = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    current["layer"] = found.group(1)
                    current["shape"] = [float(value) / units for value in found.groups()[1:]]
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if found:
                    current["origin"] = (float(found.group(1)) / units, float(found.group(2)) / units)
    return die, pins


def place(pin, die):
    """Side of the die and the pin's centre."""
    x0, y0, x1, y1 = pin["shape"]
    cx = pin["origin"][0] + (x0 + x1) / 2
    cy = pin["origin"][1] + (y0 + y1) / 2
    gaps = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(gaps, key=gaps.get), cx, cy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of the block")
    parser.add_argument("out", help="text file to write")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    unplaced = [pin["name"] for pin in pins if pin["shape"] is None or "origin" not in pin]
    if unplaced:
        print(f"pin order: {len(unplaced)} pins have no place, first {unplaced[0]}", file=sys.stderr)
        return 1

    sides = {side: [] for side in SIDES}
    for pin in pins:
        side, cx, cy = place(pin, die)
        sides[side].append((pin, cx, cy))
    order = {
        "north": lambda entry: entry[1],
        "east": lambda entry: -entry[2],
        "south": lambda entry: -entry[1],
        "west": lambda entry: entry[2],
    }
    with open(arguments.out, "w") as out:
        out.write(f"# {'side':<6} {'place':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x_um':>9} {'y_um':>9}\n")
        for side in SIDES:
            for index, (pin, cx, cy) in enumerate(sorted(sides[side], key=order[side])):
                out.write(f"  {side:<6} {index:>5}  {pin['name']:<24} {pin['direction']:<9} {pin['layer']:<5} {cx:>9.3f} {cy:>9.3f}\n")
    counts = ", ".join(f"{len(sides[side])} {side}" for side in SIDES)
    print(f"pin order: {len(pins)} pins ({counts}) in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
