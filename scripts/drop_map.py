#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_map.py
# Static drop over VDD bump origins of one pitch
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drop_estimate  # noqa: E402

# Bump pitch as bump_sources.py takes it by default, so an origin and the
# same origin moved by a whole pitch give the same bumps.
PITCH = 50.0
RAILS = drop_estimate.RAILS


class OriginError(Exception):
    pass


def fail(message):
    sys.exit(f"drop-map: FAIL {message}")


# ----------------------------------------------------------------------------
# Origins
# ----------------------------------------------------------------------------

def wrap(value):
    return round(value % PITCH, 3)


def key(x, y):
    return (wrap(x), wrap(y))


def grid(step):
    count = round(PITCH / step)
    if abs(count * step - PITCH) > 1e-6:
        fail(f"a step of {step:g} um does not divide the {PITCH:g} um pitch")
    return [key(column * step, row * step) for column in range(count) for row in range(count)]


def neighbours(origin, step, radius):
    # Points of the fine grid round the origin, wrapped into one pitch
    x, y = origin
    low = [int((value - radius) // step) - 1 for value in origin]
    high = [int((value + radius) // step) + 1 for value in origin]
    points = []
    for column in range(low[0], high[0] + 1):
        for row in range(low[1], high[1] + 1):
            px, py = column * step, row * step
            if abs(px - x) <= radius + 1e-6 and abs(py - y) <= radius + 1e-6:
                points.append(key(px, py))
    return points


def label(origin):
    return f"({origin[0]:g}, {origin[1]:g})"


# ----------------------------------------------------------------------------
# Solves
# ----------------------------------------------------------------------------

def origin_folder(args, origin):
    return os.path.join(args.work, "origins", f"{origin[0]:g}_{origin[1]:g}")


def prepare_rail(context, origin, rail):
    args = context["args"]
    work = origin_folder(args, origin)
    os.makedirs(work, exist_ok=True)
    points = drop_estimate.generator_points(*origin)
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


def solve_all(context, origins, prepared, results):
    tasks = [(origin, rail) for origin in origins for rail in RAILS]
    done = {origin: {} for origin in origins}
    executor = concurrent.futures.ThreadPoolExecutor(max_workers=context["args"].jobs)
    futures = {executor.submit(solve, context, origin, rail, prepared.get((origin, rail))):
               (origin, rail) for origin, rail in tasks}
    try:
        for future in concurrent.futures.as_completed(futures):
            origin, rail = futures[future]
            done[origin][rail] = future.result()
            if len(done[origin]) == len(RAILS):
                results[origin] = done[origin]
                figures = ", ".join(f"{name} {done[origin][name]:.4f}%" for name in RAILS)
                print(f"drop-map: {len(results)} origin {label(origin)} um: {figures}", flush=True)
    except OriginError as error:
        print("drop-map: stopping after a failed origin, waiting for running solves", flush=True)
        executor.shutdown(wait=True, cancel_futures=True)
        fail(str(error))
    executor.shutdown(wait=True)

    missing = [origin for origin in origins if set(results.get(origin, {})) != set(RAILS)]
    if missing:
        fail(f"no result for {len(missing)} origins, first {label(missing[0])} um")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def worse(results, origin):
    return max(results[origin].values())


def write_csv(path, results):
    with open(path, "w") as out:
        out.write("origin_x_um,origin_y_um,vdd_pct,vss_pct,worse_pct\n")
        for origin in sorted(results):
            out.write(f"{origin[0]:g},{origin[1]:g},{results[origin]['VDD']:.4f},"
                      f"{results[origin]['VSS']:.4f},{worse(results, origin):.4f}\n")


def figures(results, origin):
    return (f"VDD {results[origin]['VDD']:.4f}%, VSS {results[origin]['VSS']:.4f}%, "
            f"worse {worse(results, origin):.4f}%")


def summary(args, results, counts, design):
    ranked = sorted(results, key=lambda origin: (-worse(results, origin), origin))
    lines = [
        f"ir folder {args.ir}, SRAM power {'as run' if args.macro_power == 'run' else 'from the limits'}",
        f"{counts['grid']} origins at {args.step:g} um, {counts['fine']} more at {args.fine_step:g} um "
        f"in {counts['rounds']} rounds, until the {counts['near']} origins within {args.window:g} point "
        f"of the worst had every neighbour solved, "
        f"{len(results)} origins in all",
        f"worst origin {label(ranked[0])} um: {figures(results, ranked[0])}",
        "three worst origins: " + ", ".join(f"{label(origin)} um {worse(results, origin):.4f}%"
                                            for origin in ranked[:3]),
        f"design origin {label(design)} um: {figures(results, design)}",
    ]

    bound = args.limit - args.margin
    meeting = [origin for origin in results if worse(results, origin) <= bound + 1e-9]
    text = f"{len(meeting)} of {len(results)} origins meet {args.limit:g}% with a {args.margin:g} point margin"
    if meeting:
        xs = [origin[0] for origin in meeting]
        ys = [origin[1] for origin in meeting]
        text += f" (worse <= {bound:g}%), x {min(xs):g} to {max(xs):g} um, y {min(ys):g} to {max(ys):g} um"
    lines.append(text)
    return [f"drop-map: {line}" for line in lines]


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="ir folder of a whole sign-off run")
    parser.add_argument("--work", required=True, help="folder for the map and the origins' copies")
    parser.add_argument("--macro-power", choices=("run", "limits"), default="run")
    parser.add_argument("--jobs", type=int, default=4, help="solves at once, one process each")
    parser.add_argument("--step", type=float, default=5.0, help="grid of the first map in um")
    parser.add_argument("--fine-step", type=float, default=1.0, help="grid of the refinement in um")
    parser.add_argument("--radius", type=float, default=2.0,
                        help="reach of the refinement in um; every point of a 1 um grid lies within 2 um of the 5 um grid")
    parser.add_argument("--window", type=float, default=0.3,
                        help="origins refined, in percentage points below the worst")
    parser.add_argument("--design-origin", type=float, nargs=2, default=(12.5, 6.5), metavar=("X", "Y"))
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit in percent")
    parser.add_argument("--margin", type=float, default=0.1, help="margin below the limit in points")
    parser.add_argument("--reuse", action="store_true",
                        help="take the results that an earlier map left in the work folder")
    args = parser.parse_args()

    if args.jobs < 1:
        fail("--jobs must be at least 1")
    if not os.path.isdir(args.ir):
        fail(f"{args.ir} is not a folder")
    os.makedirs(args.work, exist_ok=True)
    csv_path = os.path.join(args.work, "map.csv")
    summary_path = os.path.join(args.work, "summary.txt")
    for path in (csv_path, summary_path):
        if os.path.exists(path):
            os.remove(path)

    # Shared inputs
    estimate = drop_estimate.limits_watts()
    table = os.path.join(os.path.dirname(os.path.abspath(args.ir)), "power", "instances.tsv")
    cells = {name: cell for name, cell in drop_estimate.macro_cells(table).items() if cell in estimate}
    if not cells:
        fail(f"{table}: no instance of a macro named in the limits")
    design_points = drop_estimate.generator_points(None, None)
    context = {
        "args": args, "cells": cells, "design_points": design_points,
        "estimate": estimate if args.macro_power == "limits" else None,
    }

    design = key(*args.design_origin)
    if drop_estimate.generator_points(*design) != design_points:
        fail(f"the design origin {label(design)} um does not give the run's generator points")

    # Both scripts of the design origin are written before any solve starts,
    # so a damaged run folder is refused at once.
    prepared = {}
    for rail in RAILS:
        try:
            prepared[(design, rail)] = prepare_rail(context, design, rail)
        except SystemExit as error:
            fail(f"origin {label(design)} um, {rail}: {error.code}")

    context["rails"] = {rail: (prepared[(design, rail)]["stem"], prepared[(design, rail)]["volts"])
                        for rail in RAILS}

    # First map
    results = {}
    first = grid(args.step)
    counts = {"grid": len(first)}
    solve_all(context, sorted(set(first) | {design}), prepared, results)

    # Refinement round the origins near the worst
    if args.fine_step <= 0 or args.radius < 0:
        fail("the refinement needs a positive step and a radius of zero or more")
    # The drop moves in steps as a pad gains or loses a strap, so a finer
    # point can be worse than every first one. Rounds go on until no origin
    # near the worst has an unsolved neighbour.
    near = set()
    counts.update(fine=0, rounds=0)
    while True:
        worst = max(worse(results, origin) for origin in results)
        near = {origin for origin in results if worse(results, origin) >= worst - args.window - 1e-9}
        fine = sorted({point for origin in near for point in neighbours(origin, args.fine_step, args.radius)}
                      - set(results))
        if not fine:
            break
        counts["fine"] += len(fine)
        counts["rounds"] += 1
        print(f"drop-map: worst {worst:.4f}%, refining round {len(near)} origins, {len(fine)} more origins",
              flush=True)
        solve_all(context, fine, {}, results)
    counts["near"] = len(near)

    write_csv(csv_path, results)
    lines = summary(args, results, counts, design)
    with open(summary_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"drop-map: map in {csv_path}")


if __name__ == "__main__":
    main()
