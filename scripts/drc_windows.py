#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py
# DRC windows drawn by sign-off runs, and their markers
# ----------------------------------------------------------------------------

# Sign-off's drc check runs the deck on a fifth of the die's windows, each
# cut from the GDS into a file of its own. The report names neither the seed's
# windows nor their places, so each window file is placed on the die's grid
# by the shapes that it holds: the grid cell that most of its shapes touch.

import argparse
import collections
import json
import multiprocessing
import pathlib
import re
import sys

import klayout.db as db
import numpy


def fail(message):
    sys.exit("drc_windows: " + message)


# A pool worker that calls sys.exit never returns its task and the pool waits
# for it forever, so placement raises this instead.
class Unplaced(Exception):
    pass


# The cut keeps shapes that reach up to a micron past the window.
HALO   = 1.2
STRAYS = 100


def window_place(path, columns, rows, width, height):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Unplaced(f"{path} cannot be read: {error}") from None
    top = layout.top_cell()
    if top is None:
        raise Unplaced(f"{path} has no top cell")
    boxes = [instance.dbbox() for instance in top.each_inst()]
    for layer in layout.layer_indexes():
        boxes += [shape.dbbox() for shape in top.shapes(layer).each()]

    # The die boundary touches every window, so it is left out.
    boxes = [box for box in boxes if box.width() < 0.9 * columns * width or box.height() < 0.9 * rows * height]
    if not boxes:
        raise Unplaced(f"{path} holds no shapes")
    edges = numpy.array([(box.left, box.bottom, box.right, box.top) for box in boxes])

    counts = numpy.zeros((columns, rows), dtype=int)
    for column in range(columns):
        inside_x = (edges[:, 0] <= (column + 1) * width + HALO) & (edges[:, 2] >= column * width - HALO)
        for row in range(rows):
            inside_y = (edges[:, 1] <= (row + 1) * height + HALO) & (edges[:, 3] >= row * height - HALO)
            counts[column, row] = numpy.count_nonzero(inside_x & inside_y)
    # Every shape of the file but a few cut cells lies within a halo of its
    # window (32 reach further in the files seen), and no other window is
    # near so many.
    order = numpy.argsort(counts, axis=None)[::-1]
    first, second = (tuple(int(axis) for axis in numpy.unravel_index(index, counts.shape)) for index in order[:2])
    if counts[first] < len(edges) - STRAYS or counts[second] > 0.9 * len(edges):
        raise Unplaced(f"{path}: no clear window among {len(edges)} shapes "
             f"({counts[first]} near {first}, {counts[second]} near {second})")
    return first


def die_grid(die, window):
    columns = -int(-die[0] // window)
    rows = -int(-die[1] // window)
    return columns, rows, die[0] / columns, die[1] / rows


def window_files(folder):
    return sorted(folder.glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.name)[0]))


def place_files(files, grid, jobs):
    with multiprocessing.Pool(jobs) as pool:
        return pool.starmap(window_place, [(path, *grid) for path in files])


# Rules of the die-edge straps (M8, M9) and their vias (V8, V9). V7.M8.AUX.2
# names M8 but is a V7 rule, so it is counted with the stock rules alone.
STRAP_RULE = re.compile(r"(M8|M9|V8|V9)\.")


def rule_markers(run):
    path = run / "drc" / "violations.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    counts = collections.Counter()
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number}: expected a rule and four coordinates, read {line!r}")
        counts[fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="folders of sign-off runs with a drc check")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    grid = die_grid(args.die, args.window)
    columns, rows = grid[:2]

    # Draws
    drawn = collections.Counter()
    markers_by_rule = []
    judged_rules = set()
    print(f"{'#':>3} {'run':40} {'status':6} {'windows':>7} {'markers':>7} {'stock':>6} {'straps':>6} {'new':>4} {'covered':>7}")
    for index, run in enumerate(args.runs, 1):
        report = run / "report.json"
        if not report.is_file():
            fail(f"{report} is missing")
        check = json.loads(report.read_text())["checks"].get("drc")
        if not check or check["status"] in ("not run", "error"):
            fail(f"{run}: the drc check did not run")
        figures = check.get("figures", {})
        markers = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if markers is None or stock is None:
            fail(f"{run}: no drc_violations or drc_stock_markers figure")
        files = window_files(run / "drc")
        if not files:
            fail(f"{run}/drc holds no window files")

        try:
            places = set(place_files(files, grid, args.jobs))
        except Unplaced as error:
            fail(str(error))
        if len(places) != len(files):
            fail(f"{run}: {len(files)} window files on {len(places)} places")

        # Every marker of violations.txt is either judged or stock.
        counts = rule_markers(run)
        judged = {item["name"].split("/", 1)[1] for item in check.get("items", []) if item["name"].startswith("rule/")}
        judged_rules |= judged
        if sum(counts.values()) != markers + stock:
            fail(f"{run}: violations.txt holds {sum(counts.values())} markers, the report {markers} judged and {stock} stock")
        straps = sum(count for rule, count in counts.items() if STRAP_RULE.match(rule))
        markers_by_rule.append(counts)

        new = len(places - set(drawn))
        drawn.update(places)
        print(f"{index:3d} {str(run):40} {check['status']:6} {len(places):7d} {markers:7d} {stock:6d} {straps:6d} "
              f"{new:4d} {len(drawn):7d}")

    # Markers by rule
    rules = sorted(set().union(*markers_by_rule))
    print()
    print(f"{'rule':20} {'kind':6} " + " ".join(f"{index:>7d}" for index in range(1, len(args.runs) + 1)))
    for rule in rules:
        kind = "judged" if rule in judged_rules else "stock"
        print(f"{rule:20} {kind:6} " + " ".join(f"{counts[rule]:7d}" for counts in markers_by_rule))

    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in drawn]
    print()
    print(f"windows: {len(drawn)} of {columns * rows} drawn at least once, {len(missing)} never")
    if missing:
        print("never drawn (column, row): " + " ".join(f"({column},{row})" for column, row in missing))


if __name__ == "__main__":
    main()
