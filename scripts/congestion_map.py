#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py
# Picture of global-route congestion over the macros
# ----------------------------------------------------------------------------

"""Draw the gcells of a congestion report as a PNG.

Each marked gcell is coloured by how many tracks it lacks, over the outline
of the die and its macros, which are read from a DEF of the same layout.
"""

import argparse
import re
import struct
import sys
import zlib

import numpy


def read_markers(path):
    markers = []
    shortage = 0
    with open(path) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                shortage = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                markers.append((shortage, *map(float, found.groups())))
    return markers


def read_outline(path, macro_pattern):
    """Die box and macro boxes, in microns."""
    units = 1000.0
    die = None
    macros = []
    sizes = {}
    in_components = False
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = list(map(float, re.findall(r"-?\d+", line)))
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and re.match(macro_pattern, line.split()[2] if len(line.split()) > 2 else ""):
                found = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    macros.append((line.split()[2], float(found.group(1)) / units, float(found.group(2)) / units))
    return die, macros, sizes


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as leffile:
            for line in leffile:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF of the same layout")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the macros")
    parser.add_argument("--macros", default="fake", help="start of the macro cell names")
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    markers = read_markers(arguments.report)
    die, macros, _ = read_outline(arguments.def_file, arguments.macros)
    sizes = read_macro_sizes(arguments.lef)
    scale = arguments.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = numpy.full((height, arguments.width, 3), 24, dtype=numpy.uint8)

    def box(x0, y0, x1, y1):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(arguments.width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, height - int((y1 - die[1]) * scale))
        bottom = min(height, max(top + 1, height - int((y0 - die[1]) * scale)))
        return slice(top, bottom), slice(left, right)

    for name, x, y in macros:
        width, tall = sizes.get(name, (0.0, 0.0))
        rows, columns = box(x, y, x + width, y + tall)
        pixels[rows, columns] = (70, 90, 120)

    worst = max([marker[0] for marker in markers] or [1])
    for shortage, x0, y0, x1, y1 in sorted(markers):
        level = shortage / worst
        rows, columns = box(x0, y0, x1, y1)
        pixels[rows, columns] = (255, int(220 * (1 - level)), 0)

    write_png(arguments.png, pixels)
    print(f"congestion: {len(markers)} gcells marked, worst {worst} tracks short, picture {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
