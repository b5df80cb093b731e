#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py
# Static drop over VDD bump origins of one pitch
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402
import drop_estimate  # noqa: E402

RAILS = drop_estimate.RAILS
BAR_LAYER = "M8"
EPSILON = 1e-6


class OriginError(Exception):
    pass


def fail(message):
    sys.exit(f"drop-map: FAIL {message}")


def label(origin):
    return f"({origin[0]:g}, {origin[1]:g})"


# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# An x band is an interval of VDD origin x, modulo the pitch, between two
# neighbouring origins at which a strap of the rail enters or leaves the
# cover of a pad column (|x_strap - x_pad| <= pad/2 - width/2). Inside a band
# every pad column covers the same straps, and the points on a strap depend
# only on the strap and on the rows, so the sources at any y are the same
# for the whole band. At a band edge itself the strap counts on both sides,
# which makes the edge a superset of either neighbour.
#
# A strap lies under at most one pad column, because the pads are far
# narrower than the pitch, so the set of covered straps stands for the
# (pad column, strap) pairs. A band whose set contains another band's set
# has every source of that band and more. An ideal source holds its node at
# the supply, and with the loads fixed one more such node can only lower the
# drop at every node of the resistive grid, so that band reads no worse than
# the other at any y and is not solved. Of bands with equal sets only the
# first is solved.

def x_edges(rail, straps, settings):
    shift = bump_sources.rail_shift(rail, settings)
    edges = set()
    for centre, width, _, _ in straps:
        reach = settings.pad / 2.0 - width / 2.0
        for edge in (centre - shift - reach, centre - shift + reach):
            edges.add(round(edge % settings.pitch, 6) % settings.pitch)
    return sorted(edges)


def covered(rail, origin_x, straps, settings):
    shift = bump_sources.rail_shift(rail, settings)
    found = set()
    for index, strap in enumerate(straps):
        column = origin_x + shift + settings.pitch * round((strap[0] - origin_x - shift) / settings.pitch)
        if bump_sources.covers(column, strap, settings.pad):
            found.add(index)
    return frozenset(found)


def y_edges(rail, strap_set, straps, settings):
    # Row positions at which a pad overlaps a strap end by the least overlap
    shift = bump_sources.rail_shift(rail, settings)
    edges = set()
    for index in strap_set:
        _, _, low, high = straps[index]
        for row in (low + settings.least_overlap - settings.pad / 2.0,
                    high - settings.least_overlap + settings.pad / 2.0):
            edges.add(round((row - shift) % settings.pitch, 6) % settings.pitch)
    return sorted(edges)


# ----------------------------------------------------------------------------
# V8 links
# ----------------------------------------------------------------------------

# The solver meshes every M9 strap with nodes a fixed spacing apart, the
# first half a spacing above the strap's south end (0.8 um in its written
# network, nodes at 0.4 um and up on release 1.2, whose straps reach the
# south edge, and at 0.9 um and up on release 1.3, whose straps end 0.5 um
# inside the die). A V8 array joins the strap at the nodes within
# half a spacing of its M8 strap, and a source square reaches the array
# directly only while it holds one of those nodes. A square therefore gains
# or loses its array where one of its edges passes the outermost joined node,
# and the drop of a band steps there by up to 0.17 point. Those origins are
# y band edges as well.

def read_bars(path):
    # Horizontal M8 straps of each rail, in um: centre y, width, west and east ends
    pieces = {rail: [] for rail in RAILS}
    units = None
    net = None
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"inputs: {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside and words[0] == "-":
                net = words[1]
            elif inside and net in pieces and BAR_LAYER in words and "STRIPE" in words:
                found = bump_sources.PAIR.findall(line)
                if len(found) == 1 and not line.rstrip().endswith(")"):
                    continue
                width = words[words.index(BAR_LAYER) + 1]
                if len(found) != 2 or not width.isdigit() or "*" in found[0]:
                    fail(f"inputs: {path}:{number}: unparsed {BAR_LAYER} stripe")
                (x1, y1), (x2, y2) = found
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if y1 != y2:
                    fail(f"inputs: {path}:{number}: {BAR_LAYER} stripe not horizontal")
                pieces[net].append((int(y1), int(width), min(int(x1), int(x2)), max(int(x1), int(x2))))

    if units is None:
        fail(f"inputs: {path}: no UNITS")
    for rail in RAILS:
        if not pieces[rail]:
            fail(f"inputs: {path}: no {BAR_LAYER} stripes of {rail}")
    return {rail: [tuple(value / units for value in piece) for piece in sorted(set(found))]
            for rail, found in pieces.items()}


def joined_nodes(bar, south, node):
    # Lowest and highest strap node within half a spacing of the M8 strap
    centre, width, _, _ = bar
    low = centre - width / 2.0 - node / 2.0
    high = centre + width / 2.0 + node / 2.0
    first = math.floor((low - south) / node - 0.5 + EPSILON) + 1
    last = math.ceil((high - south) / node - 0.5 - EPSILON) - 1
    return south + (first + 0.5) * node, south + (last + 0.5) * node


def link_edges(band, straps, bars, die, settings, node):
    # Origin y at which a square edge passes the outermost joined node of an
    # array on a covered strap, kept where the generator puts a point there.
    rail = band["rail"]
    shift = bump_sources.rail_shift(rail, settings)
    half = settings.least_overlap / 2.0
    offsets = [-0.375 * settings.pad + step * settings.pad / 4.0 for step in range(4)]
    candidates = {}
    for index in band["straps"]:
        strap = straps[index]
        for bar in bars:
            if not bar[2] <= strap[0] <= bar[3]:
                continue
            lowest, highest = joined_nodes(bar, strap[2], node)
            for point in (highest + half, lowest - half):
                for offset in offsets:
                    y = wrap(point - offset - shift, settings.pitch)
                    candidates.setdefault(y, set()).add((strap[0], point))
    edges = []
    for y, wanted in sorted(candidates.items()):
        points = bump_sources.rail_points(band["x"] + shift, y + shift, straps, die, settings)
        if any(abs(x - strap_x) < EPSILON and abs(py - point) < 1e-4
               for x, py in points for strap_x, point in wanted):
            edges.append(y)
    return edges


def rail_bands(rail, straps, settings):
    edges = x_edges(rail, straps, settings)
    bands = []
    for index, low in enumerate(edges):
        high = edges[index + 1] if index + 1 < len(edges) else edges[0] + settings.pitch
        middle = round(((low + high) / 2.0) % settings.pitch, 4)
        bands.append({
            "rail": rail, "name": f"{rail}-{index + 1:02d}", "low": low, "high": high, "x": middle,
            "straps": covered(rail, middle, straps, settings),
        })

    # Bound
    for band in bands:
        smaller = [other for other in bands if other["straps"] < band["straps"]]
        equal = [other for other in bands if other["straps"] == band["straps"] and other is not band]
        if smaller:
            band["skip"] = f"contains {smaller[0]['name']}"
        elif equal and equal[0]["low"] < band["low"]:
            band["skip"] = f"same straps as {equal[0]['name']}"
        else:
            band["skip"] = None
            band["y_edges"] = y_edges(rail, band["straps"], straps, settings)
    return bands


def check_bands(bands, layout_path, design_y, pitch):
    # The generator must give one set of points over the whole of each band.
    for band in bands:
        width = band["high"] - band["low"]
        inside = [band["low"] + width / 4.0, band["x"], band["high"] - width / 4.0]
        sets = {tuple(drop_estimate.generator_points(layout_path, x % pitch, design_y)[band["rail"]])
                for x in inside}
        if len(sets) != 1:
            fail(f"band {band['name']} ({band['low']:g} to {band['high']:g} um) does not hold one set of "
                 "sources, so the band edges miss a change")


def wrap(value, pitch):
    return round(value % pitch, 4) % pitch


def between(low, high, edges, pitch):
    # An edge strictly between two y values, the second possibly wrapped
    for edge in edges:
        for turn in (edge, edge + pitch):
            if low + EPSILON < turn < high - EPSILON:
                return True
    return False


# ----------------------------------------------------------------------------
# Solves
# ----------------------------------------------------------------------------

def origin_folder(args, origin):
    return os.path.join(args.work, "origins", f"{origin[0]:.4f}_{origin[1]:.4f}")


def prepare_rail(context, origin, rail):
    args = context["args"]
    work = origin_folder(args, origin)
    os.makedirs(work, exist_ok=True)
    points = drop_estimate.generator_points(context["layout"], *origin)
    settings = argparse.Namespace(ir=args.ir, work=work)
    return drop_estimate.prepare(rail, settings, context["estimate"], context["cells"],
                                 context["design_points"], points)


def solve(context, origin, rail, job=None):
    # The estimate's helpers end the process on any fault. In a worker thread
    # that exit is caught here and handed back as the origin's failure, so
    # that no origin is dropped from the map without notice.
    try:
        # A map stopped part way is taken up again from the solves it left,
        # before the scripts are written anew, which clears their results.
        work = origin_folder(context["args"], origin)
        stem, volts = context["rails"][rail]
        result = os.path.join(work, f"{stem}.voltage.csv")
        log = os.path.join(work, f"{stem}.log")
        finished = os.path.isfile(result) and os.path.isfile(log) and \
            "SCRIPT FINISHED" in open(log, errors="replace").read()
        if context["args"].reuse and finished and job is None:
            job = {"volts": volts}
            context["reused"] += 1
        else:
            if job is None:
                job = prepare_rail(context, origin, rail)
            drop_estimate.run([job], work)
        drop, _, _, _ = drop_estimate.worst_drop(result, job["volts"])
    except SystemExit as error:
        raise OriginError(f"origin {label(origin)} um, {rail}: {error.code}") from None
    except Exception as error:
        raise OriginError(f"origin {label(origin)} um, {rail}: {error!r}") from None
    return 100.0 * drop / job["volts"]


def solve_all(context, tasks, prepared, results):
    # Each task is an origin and the one rail judged there.
    tasks = [task for task in dict.fromkeys(tasks) if task not in results]
    executor = concurrent.futures.ThreadPoolExecutor(max_workers=context["args"].jobs)
    futures = {executor.submit(solve, context, origin, rail, prepared.get((origin, rail))):
               (origin, rail) for origin, rail in tasks}
    try:
        for future in concurrent.futures.as_completed(futures):
            origin, rail = futures[future]
            results[(origin, rail)] = future.result()
            print(f"drop-map: {len(results)} solves, {rail} at {label(origin)} um: "
                  f"{results[(origin, rail)]:.4f}%", flush=True)
    except OriginError as error:
        print("drop-map: stopping after a failed origin, waiting for running solves", flush=True)
        executor.shutdown(wait=True, cancel_futures=True)
        fail(str(error))
    executor.shutdown(wait=True)

    missing = [task for task in tasks if task not in results]
    if missing:
        fail(f"no result for {len(missing)} solves, first {missing[0][1]} at {label(missing[0][0])} um")


# ----------------------------------------------------------------------------
# Y points of a band
# ----------------------------------------------------------------------------

def first_ys(band, args, pitch):
    # A grid point on a y band edge is left to the points either side of it.
    ys = set()
    for edge in band["y_edges"]:
        ys.update((wrap(edge - args.edge_step, pitch), wrap(edge + args.edge_step, pitch)))
    count = round(pitch / args.step)
    for row in range(count):
        y = wrap(row * args.step, pitch)
        if all(abs(y - edge) > EPSILON for edge in band["y_edges"]):
            ys.add(y)
    return ys


def pairs(ys, pitch):
    ordered = sorted(ys)
    return [(low, ordered[index + 1] if index + 1 < len(ordered) else ordered[0] + pitch)
            for index, low in enumerate(ordered)]


def refine(band, ys, drops, args, pitch):
    # Neighbours within one y band that differ by the threshold or more get
    # their midpoint. A step across a y band edge is left as it is.
    more, unresolved = set(), []
    for low, high in pairs(ys, pitch):
        if between(low, high, band["y_edges"], pitch):
            continue
        if abs(drops[wrap(low, pitch)] - drops[wrap(high, pitch)]) < args.threshold:
            continue
        if high - low <= args.least_step + EPSILON:
            unresolved.append((low, high))
            continue
        more.add(wrap((low + high) / 2.0, pitch))
    return more - set(ys), unresolved


def settle(context, bands, ys, results, rounds):
    # Refine every band until no step inside a y band is left to split.
    args = context["args"]
    pitch = context["pitch"]
    unresolved = {}
    while True:
        tasks = []
        for band in bands:
            drops = {y: results[((band["x"], y), band["rail"])] for y in ys[band["name"]]}
            more, unresolved[band["name"]] = refine(band, ys[band["name"]], drops, args, pitch)
            ys[band["name"]] |= more
            tasks += [((band["x"], y), band["rail"]) for y in sorted(more)]
        if not tasks:
            return unresolved, rounds
        rounds += 1
        print(f"drop-map: refinement round {rounds}, {len(tasks)} more solves", flush=True)
        solve_all(context, tasks, {}, results)


def edge_ys(edges, args, pitch):
    return {wrap(edge + side * args.edge_step, pitch) for edge in edges for side in (-1, 1)}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def band_text(band, pitch=50.0):
    high = band["high"] - pitch if band["high"] >= pitch else band["high"]
    return f"{band['name']} (x {band['low']:g} to {high:g} um)"


def write_csv(path, rows, design, results):
    with open(path, "w") as out:
        out.write("rail,band,x_um,y_um,drop_pct\n")
        for rail in RAILS:
            out.write(f"{rail},design,{design[0]:.4f},{design[1]:.4f},{results[(design, rail)]:.4f}\n")
        for band, x, y, drop in sorted(rows, key=lambda row: (row[0]["name"], row[2])):
            out.write(f"{band['rail']},{band['name']},{x:.4f},{y:.4f},{drop:.4f}\n")


def write_bands(path, bands, worst, linked):
    # A skipped band reads no worse than any solved band whose straps it holds.
    by_name = {band["name"]: band for band in bands}
    with open(path, "w") as out:
        out.write("rail,band,x_low_um,x_high_um,straps,status,worst_pct,bound_pct\n")
        for band in bands:
            status = band["skip"] or ("not solved" if band["name"] not in worst else
                                      "solved" if band["name"] in linked else "first pass only")
            figure = f"{worst[band['name']]:.4f}" if band["name"] in worst else ""
            held = [worst[name] for name in worst
                    if by_name[name]["rail"] == band["rail"] and by_name[name]["straps"] <= band["straps"]]
            bound = f"{min(held):.4f}" if held else ""
            out.write(f"{band['rail']},{band['name']},{band['low']:.4f},{band['high']:.4f},"
                      f"{len(band['straps'])},{status},{figure},{bound}\n")


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of a whole sign-off run")
    parser.add_argument("--work", required=True, help="folder for the map and the origins' copies")
    parser.add_argument("--macro-power", choices=("run", "limits"), default="run")
    parser.add_argument("--jobs", type=int, default=4, help="solves at once, one process each")
    parser.add_argument("--step", type=float, default=5.0, help="first y grid of each band in um")
    parser.add_argument("--edge-step", type=float, default=0.05,
                        help="distance of the points either side of a y band edge in um")
    parser.add_argument("--threshold", type=float, default=0.1,
                        help="largest step in points left between neighbouring y of one band")
    parser.add_argument("--least-step", type=float, default=0.1,
                        help="closest y points of the refinement in um")
    parser.add_argument("--bands", nargs="+", metavar="NAME",
                        help="solve only these bands (VDD-03 and so on); the others are reported unsolved")
    parser.add_argument("--list", action="store_true", help="print the bands and the first y points, solve nothing")
    parser.add_argument("--design-origin", type=float, nargs=2, default=(12.5, 6.5), metavar=("X", "Y"))
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent")
    parser.add_argument("--margin", type=float, default=0.1, help="margin below the limit in points")
    parser.add_argument("--node-pitch", type=float, default=0.8,
                        help="spacing of the solver's nodes along an M9 strap in um")
    parser.add_argument("--window", type=float, default=0.3,
                        help="bands whose first-pass worst lies this many points or less below the "
                             "map's worst are solved at their V8 link edges")
    parser.add_argument("--reuse", action="store_true",
                        help="take the results that an earlier map left in the work folder")
    args = parser.parse_args()

    if args.jobs < 1:
        fail("--jobs must be at least 1")
    if min(args.step, args.edge_step, args.least_step, args.threshold, args.node_pitch) <= 0:
        fail("--step, --edge-step, --least-step, --threshold and --node-pitch must be positive")
    if args.window < 0:
        fail("--window must not be negative")
    if not os.path.isdir(args.ir):
        fail(f"{args.ir} is not a folder")
    os.makedirs(args.work, exist_ok=True)
    outputs = {name: os.path.join(args.work, name) for name in ("map.csv", "bands.csv", "summary.txt")}
    for path in outputs.values():
        if os.path.exists(path):
            os.remove(path)

    # Shared inputs
    try:
        estimate = drop_estimate.limits_watts()
        table = os.path.join(os.path.dirname(os.path.abspath(args.ir)), "power", "instances.tsv")
        cells = {name: cell for name, cell in drop_estimate.macro_cells(table).items() if cell in estimate}
        if not cells:
            fail(f"{table}: no instance of a macro named in the limits")
        layout_path = drop_estimate.run_layout(args.ir)
        layout = drop_estimate.layout_straps(layout_path)
        settings = drop_estimate.generator_settings(layout_path)
        design_points = drop_estimate.generator_points(layout_path)
    except SystemExit as error:
        fail(f"inputs: {error.code}")
    bars = read_bars(layout_path)
    pitch = settings.pitch
    context = {
        "args": args, "cells": cells, "design_points": design_points, "layout": layout_path,
        "estimate": estimate if args.macro_power == "limits" else None, "reused": 0, "pitch": pitch,
    }

    # Bands of each rail
    bands = [band for rail in RAILS for band in rail_bands(rail, layout["straps"][rail], settings)]
    check_bands(bands, layout_path, args.design_origin[1], pitch)
    names = {band["name"] for band in bands}
    if args.bands and not set(args.bands) <= names:
        fail(f"no band {sorted(set(args.bands) - names)[0]}, the bands are {bands[0]['name']} and on")
    chosen = [band for band in bands if band["skip"] is None and (not args.bands or band["name"] in args.bands)]
    first = {band["name"]: first_ys(band, args, pitch) for band in chosen}
    links = {band["name"]: link_edges(band, layout["straps"][band["rail"]], bars[band["rail"]],
                                      layout["die"], settings, args.node_pitch) for band in chosen}
    for rail in RAILS:
        own = [band for band in bands if band["rail"] == rail]
        print(f"drop-map: {rail} {len(own)} x bands, {sum(1 for band in own if band['skip'])} skipped by the bound")
    for band in bands:
        ys = sorted(first.get(band["name"], ()))
        note = band["skip"] or (f"y band edges {', '.join(f'{edge:g}' for edge in band['y_edges'])} um, "
                                f"{len(ys)} first points, {len(links[band['name']])} V8 link edges "
                                f"({len(edge_ys(links[band['name']], args, pitch) - set(ys))} more points)"
                                if ys else "not chosen")
        print(f"drop-map: {band_text(band)}, {len(band['straps'])} straps: {note}")
    print(f"drop-map: first round {sum(len(ys) for ys in first.values())} solves and the design origin's two, "
          f"then up to {sum(len(edge_ys(links[name], args, pitch) - first[name]) for name in first)} "
          f"at the V8 link edges of the bands within {args.window:g} point of the worst")
    if args.list:
        return

    # Both scripts of the design origin are written before any solve starts,
    # so a damaged run folder is refused at once.
    design = (wrap(args.design_origin[0], pitch), wrap(args.design_origin[1], pitch))
    prepared = {}
    for rail in RAILS:
        try:
            prepared[(design, rail)] = prepare_rail(context, design, rail)
        except SystemExit as error:
            fail(f"origin {label(design)} um, {rail}: {error.code}")
    context["rails"] = {rail: (prepared[(design, rail)]["stem"], prepared[(design, rail)]["volts"])
                        for rail in RAILS}

    # First round, then refinement
    results = {}
    tasks = [(design, rail) for rail in RAILS]
    tasks += [((band["x"], y), band["rail"]) for band in chosen for y in sorted(first[band["name"]])]
    solve_all(context, tasks, prepared, results)
    ys = {name: set(values) for name, values in first.items()}
    unresolved, rounds = settle(context, chosen, ys, results, 0)

    # V8 link edges of the bands near the worst
    # A band left out can still hide a step of up to 0.17 point and some
    # 0.08 point of spread between its link edges, so the window must stay
    # above their sum.
    first_worst = {band["name"]: max(results[((band["x"], y), band["rail"])] for y in ys[band["name"]])
                   for band in chosen}
    peak = max(first_worst.values()) if first_worst else 0.0
    linked = [band for band in chosen if first_worst[band["name"]] >= peak - args.window - EPSILON]
    left_out = [band for band in chosen if band not in linked]
    for band in left_out:
        print(f"drop-map: {band_text(band)} not solved at its V8 link edges, first-pass worst "
              f"{first_worst[band['name']]:.4f}%", flush=True)
    tasks = []
    for band in linked:
        band["y_edges"] = sorted(set(band["y_edges"]) | set(links[band["name"]]))
        more = edge_ys(links[band["name"]], args, pitch) - ys[band["name"]]
        ys[band["name"]] |= more
        tasks += [((band["x"], y), band["rail"]) for y in sorted(more)]
    print(f"drop-map: V8 link edges of {len(linked)} bands within {args.window:g} point of "
          f"{peak:.4f}%, {len(tasks)} more points", flush=True)
    solve_all(context, tasks, {}, results)
    more_unresolved, rounds = settle(context, linked, ys, results, rounds)
    unresolved.update(more_unresolved)

    # Figures
    rows = [(band, band["x"], y, results[((band["x"], y), band["rail"])])
            for band in chosen for y in ys[band["name"]]]
    worst = {}
    for band, _, _, drop in rows:
        worst[band["name"]] = max(drop, worst.get(band["name"], drop))
    ranked = sorted(rows, key=lambda row: (-row[3], row[0]["name"], row[2]))
    solves = len(results) - context["reused"]

    def origin_text(row):
        band, x, y, drop = row
        return f"{band['rail']} {drop:.4f}% at ({x:g}, {y:g}) um, band {band_text(band)}"

    lines = [
        f"ir folder {args.ir}, layout {layout_path}, SRAM power "
        f"{'as run' if args.macro_power == 'run' else 'from the limits'}",
    ]
    for rail in RAILS:
        own = [band for band in bands if band["rail"] == rail]
        contain = sum(1 for band in own if band["skip"] and band["skip"].startswith("contains"))
        same = sum(1 for band in own if band["skip"] and band["skip"].startswith("same"))
        solved = [band for band in chosen if band["rail"] == rail]
        lines.append(f"{rail}: {len(own)} x bands, {contain + same} skipped by the bound "
                     f"({contain} contain another band, {same} repeat one), {len(solved)} solved")
    lines.append(f"{len(results)} results, {solves} solves and {context['reused']} taken from an earlier map, "
                 f"{rounds} refinement rounds to {args.threshold:g} point")
    lines.append(f"V8 link edges (nodes {args.node_pitch:g} um apart) solved in {len(linked)} bands within "
                 f"{args.window:g} point of the first-pass worst {peak:.4f}%"
                 + "".join(f", {band['name']} {len(links[band['name']])} edges" for band in linked))
    for band in left_out:
        lines.append(f"first pass only: {band_text(band)} worst {first_worst[band['name']]:.4f}%")
    for rail in RAILS:
        own = [row for row in ranked if row[0]["rail"] == rail]
        lines.append(f"worst {rail} origin: " + (origin_text(own[0]) if own else "none solved"))
    lines.append("three worst origins: " + "; ".join(origin_text(row) for row in ranked[:3]))
    lines.append(f"design origin {label(design)} um: VDD {results[(design, 'VDD')]:.4f}%, "
                 f"VSS {results[(design, 'VSS')]:.4f}%")

    bound = args.limit - args.margin
    above = [band for band in chosen if worst[band["name"]] > bound + 1e-9]
    lines.append(f"{len(chosen) - len(above)} of {len(chosen)} solved bands meet {args.limit:g}% with a "
                 f"{args.margin:g} point margin (worst <= {bound:g}%) at every y solved")
    for band in above:
        lines.append(f"above {bound:g}%: {band_text(band)} worst {worst[band['name']]:.4f}%")

    unsolved = [band for band in bands if band["skip"] is None and band not in chosen]
    if unsolved:
        lines.append(f"not solved: {len(unsolved)} bands, " + ", ".join(band_text(band) for band in unsolved))
    left = [(name, pair) for name, found in unresolved.items() for pair in found]
    if left:
        lines.append(f"{len(left)} steps of {args.threshold:g} point or more left between y points "
                     f"{args.least_step:g} um apart: "
                     + ", ".join(f"{name} y {low:g} to {high:g}" for name, (low, high) in left))
    else:
        lines.append("every step of the y grids left is across a y band edge or under the threshold")
    lines = [f"drop-map: {line}" for line in lines]

    write_csv(outputs["map.csv"], rows, design, results)
    write_bands(outputs["bands.csv"], bands, worst, {band["name"] for band in linked})
    with open(outputs["summary.txt"], "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"drop-map: map in {outputs['map.csv']}, bands in {outputs['bands.csv']}")


if __name__ == "__main__":
    main()
