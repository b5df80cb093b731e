#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py
# Supply source points of the bump array for sign-off
# ----------------------------------------------------------------------------

import argparse
import re
import sys

RAILS = ("VDD", "VSS")
LAYER = "M9"
EPSILON = 1e-6
PAIR = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def stripe_piece(line, words, path, number):
    # Width and end points of one routed stripe, in database units
    index = words.index(LAYER)
    try:
        width = int(words[index + 1])
    except (IndexError, ValueError):
        raise LayoutError(f"{path}:{number}: unparsed {LAYER} stripe") from None
    pairs = PAIR.findall(line)
    if len(pairs) != 2:
        raise LayoutError(f"{path}:{number}: unparsed {LAYER} stripe")
    (x1, y1), (x2, y2) = pairs
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    if "*" in (x1, y1):
        raise LayoutError(f"{path}:{number}: unparsed {LAYER} stripe")
    x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
    if x1 != x2:
        raise LayoutError(f"{path}:{number}: {LAYER} stripe not vertical")
    return x1, width, min(y1, y2), max(y1, y2)


def merge(pieces):
    # Pieces on one centre line that meet or overlap make one strap.
    straps = []
    for centre, width, low, high in sorted(pieces):
        if straps and straps[-1][:2] == [centre, width] and low <= straps[-1][3]:
            straps[-1][3] = max(high, straps[-1][3])
        else:
            straps.append([centre, width, low, high])
    return straps


def read_layout(path):
    # Die box and vertical M9 straps of each rail, in um
    units = None
    die = None
    pieces = {rail: [] for rail in RAILS}
    net = None
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise LayoutError(f"{path}: {error.strerror}") from None
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in PAIR.findall(line)]
                if len(corners) < 2:
                    raise LayoutError(f"{path}:{number}: unparsed DIEAREA")
                die = (min(x for x, _ in corners), min(y for _, y in corners),
                       max(x for x, _ in corners), max(y for _, y in corners))
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net in pieces and LAYER in words and "STRIPE" in words:
                pieces[net].append(stripe_piece(line, words, path, number))

    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    for rail in RAILS:
        if not pieces[rail]:
            raise LayoutError(f"{path}: no {LAYER} stripes of {rail}")
    scale = float(units)
    straps = {rail: [(centre / scale, width / scale, low / scale, high / scale)
                     for centre, width, low, high in merge(pieces[rail])]
              for rail in RAILS}
    # The pieces as drawn, for a source square, which sign-off keeps within
    # the piece that holds its point
    drawn = {rail: sorted((centre / scale, width / scale, low / scale, high / scale)
                          for centre, width, low, high in pieces[rail])
             for rail in RAILS}
    return {"units": units, "die": tuple(value / scale for value in die), "straps": straps,
            "pieces": drawn}


# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------

def covers(bump_x, strap, pad):
    centre, width, _, _ = strap
    return abs(centre - bump_x) <= pad / 2.0 - width / 2.0 + EPSILON


def overlap(bump_y, strap, pad):
    _, _, low, high = strap
    return max(bump_y - pad / 2.0, low), min(bump_y + pad / 2.0, high)


def rail_points(origin_x, origin_y, straps, die, args):
    # A pad feeds an M9 strap of its net where it covers the strap's whole
    # width over the least overlap or more of its length. Up to four points
    # go along the pad, each kept far enough inside the overlap that the
    # source square round it stays there, and points that meet are taken
    # once.
    half = args.pad / 2.0
    margin = args.least_overlap / 2.0
    west, south, east, north = die
    points = []
    bump_y = south + (origin_y - south) % args.pitch - args.pitch
    while bump_y - half < north:
        bump_x = west + (origin_x - west) % args.pitch - args.pitch
        while bump_x - half < east:
            for strap in straps:
                low, high = overlap(bump_y, strap, args.pad)
                if not covers(bump_x, strap, args.pad) or high - low < args.least_overlap - EPSILON:
                    continue
                taken = []
                for step in range(4):
                    y = bump_y - 0.375 * args.pad + step * args.pad / 4.0
                    y = min(max(y, low + margin), high - margin)
                    if all(abs(y - other) > EPSILON for other in taken):
                        taken.append(y)
                points.extend((strap[0], y) for y in taken)
            bump_x += args.pitch
        bump_y += args.pitch
    return points


def rail_shift(rail, args):
    # VSS bumps sit half a pitch from the VDD bumps in both directions.
    return args.pitch / 2.0 if rail == "VSS" else 0.0


def all_points(origin_x, origin_y, layout, args):
    return {rail: rail_points(origin_x + rail_shift(rail, args), origin_y + rail_shift(rail, args),
                              layout["straps"][rail], layout["die"], args)
            for rail in RAILS}


def write(points, style):
    lines = []
    for net, rail in points.items():
        if style == "tcl":
            lines.append(net + " " + " ".join(f"{x:.3f} {y:.3f}" for x, y in rail))
            continue
        lines.append(f"sources.{net} = [")
        for index in range(0, len(rail), 4):
            row = ", ".join(f'["M9", {x:8.3f}, {y:7.2f}]' for x, y in rail[index:index + 4])
            lines.append(f"    {row},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def parser():
    options = argparse.ArgumentParser()
    options.add_argument("--def", dest="layout", required=True, help="layout whose M9 straps the pads feed")
    options.add_argument("--offset-x", type=float, required=True, help="VDD bump origin in um")
    options.add_argument("--offset-y", type=float, required=True)
    options.add_argument("--pitch", type=float, default=50.0)
    options.add_argument("--pad", type=float, default=16.0)
    options.add_argument("--least-overlap", type=float, default=1.776,
                         help="least length of strap under a pad, also the side of the source square")
    options.add_argument("--format", choices=("toml", "tcl"), default="toml")
    return options


def main():
    args = parser().parse_args()
    try:
        layout = read_layout(args.layout)
    except LayoutError as error:
        sys.exit(f"bump_sources: {error}")
    sys.stdout.write(write(all_points(args.offset_x, args.offset_y, layout, args), args.format))


if __name__ == "__main__":
    main()
