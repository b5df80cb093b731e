#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_estimate.py
# Drop estimate from a run's generated drop scripts
# ----------------------------------------------------------------------------

import argparse
import csv
import functools
import math
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONFIG = os.path.join(ROOT, "signoff", "monetite_sch.toml")
RAILS = ("VDD", "VSS")
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')


def fail(message):
    sys.exit(f"drop-estimate: FAIL {message}")


def tcl_unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


# ----------------------------------------------------------------------------
# Generated script
# ----------------------------------------------------------------------------

def setting_line(lines, name, path):
    found = [index for index, line in enumerate(lines) if line.startswith(f"set ::so::{name} ")]
    if len(found) != 1:
        fail(f"{path}: expected one line that sets ::so::{name}, found {len(found)}")
    return found[0]


def plain_setting(lines, name, path):
    line = lines[setting_line(lines, name, path)]
    match = re.fullmatch(rf'set ::so::{name} "((?:[^"\\]|\\.)*)"', line)
    if not match:
        fail(f"{path}: unparsed ::so::{name} line")
    return tcl_unquote(match.group(1))


def read_watts(lines, path):
    # An entry left alone is written back with its own text.
    index = setting_line(lines, "watts", path)
    match = re.fullmatch(r"set ::so::watts \[list (.*)\]", lines[index])
    if not match:
        fail(f"{path}: unparsed ::so::watts line")
    tokens = QUOTED.findall(match.group(1))
    if not tokens or len(tokens) % 2:
        fail(f"{path}: the ::so::watts list has no name and value pairs")
    watts = {}
    for name, value in zip(tokens[0::2], tokens[1::2]):
        try:
            float(value)
        except ValueError:
            fail(f"{path}: power {value!r} of {name} is not a number")
        watts[tcl_unquote(name)] = (name, value)
    return index, watts


def total(watts, names=None):
    return sum(float(watts[name][1]) for name in (watts if names is None else names))


def read_sources(lines, path):
    index = setting_line(lines, "sources", path)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       lines[index])
    if not boxes or len(re.findall(r'\[list "\w+" \[list ', lines[index])) != len(boxes):
        fail(f"{path}: unparsed ::so::sources line")
    return index, [(layer, *map(int, corners)) for layer, *corners in boxes]


def watts_line(watts):
    pairs = " ".join(f'"{quoted}" "{value}"' for quoted, value in watts.values())
    return f"set ::so::watts [list {pairs}]"


def sources_line(boxes):
    items = " ".join(f'[list "{layer}" [list "{x1}" "{y1}" "{x2}" "{y2}"]]'
                     for layer, x1, y1, x2, y2 in boxes)
    return f"set ::so::sources [list {items}]"


# ----------------------------------------------------------------------------
# SRAM power
# ----------------------------------------------------------------------------

def macro_cells(power_table):
    if not os.path.isfile(power_table):
        fail(f"{power_table} is missing, so the SRAM instances are unknown")
    cells = {}
    with open(power_table) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row.get("instance") is None or row.get("cell") is None:
                fail(f"{power_table}: unparsed row {row}")
            cells[row["instance"]] = row["cell"]
    return cells


# The configuration includes the limits and the settings of every layout.
def included_files():
    config = tomllib.load(open(CONFIG, "rb"))
    include = config.get("include")
    if isinstance(include, str):
        include = [include]
    if not include:
        fail(f"{CONFIG}: no include list")
    return [os.path.join(ROOT, path) for path in include]


def limits_watts():
    tables = [(path, tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw"))
              for path in included_files()]
    tables = [(path, table) for path, table in tables if table]
    if len(tables) != 1:
        fail(f"{CONFIG}: {len(tables)} included files hold a [power] macro_mw table")
    return {name: milliwatts / 1000.0 for name, milliwatts in tables[0][1].items()}


def set_macro_power(watts, cells, estimate):
    for name, cell in cells.items():
        watts[name] = (watts[name][0], repr(estimate[cell]))


# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------

def generator_figures():
    # Figures from the comment above [power], the design origin first
    pattern = re.compile(r"\(--offset-x ([\d.]+) --offset-y ([\d.]+)(.*?)\)\.", re.S)
    matches = [match for match in (pattern.search(open(path).read()) for path in included_files()) if match]
    if len(matches) != 1:
        fail(f"{CONFIG}: {len(matches)} included files give the generator figures above [power]")
    match = matches[0]
    return float(match.group(1)), float(match.group(2)), match.group(3).replace("#", " ").split()


def generator_settings(layout_path, origin_x=None, origin_y=None):
    design_x, design_y, figures = generator_figures()
    if origin_x is None:
        origin_x, origin_y = design_x, design_y
    options = ["--def", layout_path, "--offset-x", repr(origin_x), "--offset-y", repr(origin_y),
               "--format", "tcl"] + figures
    try:
        return bump_sources.parser().parse_args(options)
    except SystemExit:
        fail(f"the generator figures above [power] do not parse: {' '.join(figures)}")


@functools.lru_cache(maxsize=4)
def layout_straps(layout_path):
    try:
        return bump_sources.read_layout(layout_path)
    except bump_sources.LayoutError as error:
        fail(str(error))


def generator_points(layout_path, origin_x=None, origin_y=None):
    # Rounded as the generator prints them
    settings = generator_settings(layout_path, origin_x, origin_y)
    points = bump_sources.all_points(settings.offset_x, settings.offset_y, layout_straps(layout_path), settings)
    return {net: [(round(x, 3), round(y, 3)) for x, y in rail] for net, rail in points.items()}


def run_layout(ir):
    # The DEF lies next to the database that both rail scripts read.
    layouts = set()
    for rail in RAILS:
        path = os.path.join(ir, f"{rail}.tcl")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        lines = open(path).read().split("\n")
        layouts.add(os.path.splitext(run_database(ir, lines, path))[0] + ".def")
    if len(layouts) != 1:
        fail(f"{ir}: the rail scripts read different layouts")
    return layouts.pop()


def run_database(ir, lines, path):
    # The database keeps its place in the run folder, next to the ir folder.
    here = plain_setting(lines, "here", path)
    return os.path.join(os.path.dirname(os.path.abspath(ir)),
                        os.path.relpath(plain_setting(lines, "odb", path), os.path.dirname(here)))


def source_box(x, y, scale, size, layer, pieces):
    # A square of the strap's width round the point, moved along the strap
    # so that it ends with the drawn piece that holds the point, as the run's
    # own boxes are. A strap carried to the die edge is drawn in three
    # pieces. A point on the joint of two pieces takes the one that holds
    # its whole square, else the lower. A piece shorter than the strap's
    # width (the 1.651 um end over the core margin) shrinks the square to
    # its length, as the run does.
    centre_x, centre_y = round(x * scale), round(y * scale)
    spans = [(round(low * scale), round(high * scale)) for centre, _, low, high in pieces
             if round(centre * scale) == centre_x and round(low * scale) <= centre_y <= round(high * scale)]
    if not spans:
        fail(f"no {layer} strap under the point ({x}, {y}) um")
    half = size // 2
    whole = [span for span in spans if span[0] <= centre_y - half and centre_y + half <= span[1]]
    low, high = sorted(whole or spans)[0]
    size = min(size, high - low)
    half = size // 2
    bottom = min(max(centre_y - half, low), high - size)
    return (layer, centre_x - half, bottom, centre_x - half + size, bottom + size)


def box_rule(boxes, points, layout, net, path):
    # Size from the run's own boxes. A box given twice is one source, so the
    # boxes are compared as sets with those that follow from the points.
    layer = boxes[0][0]
    size = max(box[3] - box[1] for box in boxes)
    scale = layout["units"]
    straps = layout["pieces"][net]
    expected = {source_box(x, y, scale, size, layer, straps) for x, y in points}
    if set(boxes) != expected:
        extra = sorted(set(boxes) - expected)
        missing = sorted(expected - set(boxes))
        fail(f"{path}: the run's {len(set(boxes))} source boxes are not the {len(expected)} that follow "
             f"from the generator's points ({len(extra)} not expected, first {extra[:1]}; "
             f"{len(missing)} missing, first {missing[:1]})")
    return scale, size, layer, straps


# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

def worst_drop(path, volts):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    points = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path}: unparsed header")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}:{reader.line_num}: unparsed row")
            if not math.isfinite(voltage):
                fail(f"{path}:{reader.line_num}: voltage {voltage}")
            points.append((voltage, tcl_unquote(row["Instance"]), x, y))
    if not points:
        fail(f"{path}: no voltages")

    # Supply or ground rail
    mean = sum(point[0] for point in points) / len(points)
    if mean > volts / 2.0:
        voltage, instance, x, y = min(points)
        drop = volts - voltage
    else:
        voltage, instance, x, y = max(points)
        drop = voltage
    return drop, instance, x, y


# ----------------------------------------------------------------------------
# Copies and runs
# ----------------------------------------------------------------------------

def prepare(rail, args, estimate, cells, design_points, origin_points):
    path = os.path.join(args.ir, f"{rail}.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    lines = open(path).read().split("\n")
    net = plain_setting(lines, "net", path)
    stem = plain_setting(lines, "stem", path)
    try:
        volts = float(plain_setting(lines, "volts", path))
    except ValueError:
        fail(f"{path}: the supply voltage is not a number")

    odb = run_database(args.ir, lines, path)
    if not os.path.isfile(odb):
        fail(f"{odb} is missing")

    watts_index, watts = read_watts(lines, path)
    for name, cell in cells.items():
        if name not in watts:
            fail(f"{path}: SRAM {name} ({cell}) has no entry in the ::so::watts list")
    run_macro = total(watts, cells)
    run_total = total(watts)
    if estimate:
        set_macro_power(watts, cells, estimate)
        lines[watts_index] = watts_line(watts)

    sources_index, boxes = read_sources(lines, path)
    if net not in design_points:
        fail(f"{path}: the generator gives no points for {net}")
    layout = layout_straps(os.path.splitext(odb)[0] + ".def")
    scale, size, layer, straps = box_rule(boxes, design_points[net], layout, net, path)
    if origin_points:
        boxes = [source_box(x, y, scale, size, layer, straps) for x, y in origin_points[net]]
        lines[sources_index] = sources_line(boxes)

    work = os.path.abspath(args.work)
    lines[setting_line(lines, "here", path)] = f'set ::so::here "{work}"'
    lines[setting_line(lines, "odb", path)] = f'set ::so::odb "{odb}"'
    script = os.path.join(work, f"{rail}.tcl")
    with open(script, "w") as out:
        out.write("\n".join(lines))
    for suffix in ("voltage.csv", "current.csv", "log"):
        if os.path.exists(os.path.join(work, f"{stem}.{suffix}")):
            os.remove(os.path.join(work, f"{stem}.{suffix}"))

    return {
        "rail": rail, "script": script, "stem": stem, "volts": volts, "scale": scale,
        "points": len(boxes), "run_macro": run_macro, "run_total": run_total,
        "macro": total(watts, cells),
        "total": total(watts),
    }


def run(jobs, work):
    # Sign-off's command line, both rails at once
    running = []
    for job in jobs:
        log = open(os.path.join(work, f"{job['stem']}.log"), "w")
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", job["script"]]
        running.append((job, subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)))
    for job, process in running:
        status = process.wait()
        log = os.path.join(work, f"{job['stem']}.log")
        if status != 0 or "SCRIPT FINISHED" not in open(log, errors="replace").read():
            fail(f"the {job['rail']} script ended with status {status}, see {log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="ir folder of a whole sign-off run")
    parser.add_argument("--work", required=True, help="folder for the copies and their results")
    parser.add_argument("--macro-power", choices=("run", "limits"), default="run",
                        help="SRAM power as the run gave it, or the limits' estimate per macro")
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="VDD bump origin in um; the sources of the run when not given")
    args = parser.parse_args()

    if not os.path.isdir(args.ir):
        fail(f"{args.ir} is not a folder")
    os.makedirs(args.work, exist_ok=True)

    estimate = limits_watts()
    table = os.path.join(os.path.dirname(os.path.abspath(args.ir)), "power", "instances.tsv")
    cells = {name: cell for name, cell in macro_cells(table).items() if cell in estimate}
    if not cells:
        fail(f"{table}: no instance of a macro named in the limits")
    layout = run_layout(args.ir)
    design_points = generator_points(layout)
    origin_points = generator_points(layout, *args.origin) if args.origin else None

    jobs = [prepare(rail, args, estimate if args.macro_power == "limits" else None,
                    cells, design_points, origin_points) for rail in RAILS]

    first = jobs[0]
    count = len(cells)
    print(f"drop-estimate: SRAM power {'as run' if args.macro_power == 'run' else 'from the limits'}, "
          f"{count} SRAMs {first['macro'] * 1e3:.2f} mW of {first['total'] * 1e3:.2f} mW "
          f"(as run {first['run_macro'] * 1e3:.2f} mW of {first['run_total'] * 1e3:.2f} mW)")
    if args.origin:
        where = f"VDD bump origin ({args.origin[0]:g}, {args.origin[1]:g}) um"
    else:
        where = "the run's own points"
    print(f"drop-estimate: sources at {where}, "
          + ", ".join(f"{job['rail']} {job['points']} points" for job in jobs)
          + f", {first['scale']} database units per um")

    run(jobs, args.work)

    summary = [("rail", "drop_pct", "drop_mv", "instance", "x_um", "y_um")]
    for job in jobs:
        drop, instance, x, y = worst_drop(os.path.join(args.work, f"{job['stem']}.voltage.csv"), job["volts"])
        percent = 100.0 * drop / job["volts"]
        print(f"drop-estimate: {job['rail']} {percent:.4f}% ({drop * 1e3:.2f} mV) at {instance} ({x:.3f}, {y:.3f}) um")
        summary.append((job["rail"], f"{percent:.4f}", f"{drop * 1e3:.3f}", instance, f"{x:.3f}", f"{y:.3f}"))
    with open(os.path.join(args.work, "summary.tsv"), "w") as out:
        out.write("".join("\t".join(row) + "\n" for row in summary))


if __name__ == "__main__":
    main()
