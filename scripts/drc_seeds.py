#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_seeds.py
# DRC windows of each seed, and seeds covering the die edges
# ----------------------------------------------------------------------------

# A seed's windows are read from a short start of sign-off's drc check: the
# check cuts every window into a file of its own before the deck runs, so the
# start is stopped once the deck's first command file appears, and the files
# are placed on the grid by drc_windows.py. A stopped start checks nothing.

import argparse
import multiprocessing
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

import klayout.db as db
import psutil

import drc_windows


def fail(message):
    sys.exit("drc_seeds: " + message)


def window_name(place):
    return f"({place[0]},{place[1]})"


def read_places(text):
    return [tuple(int(number) for number in pair.split(",")) for pair in text.split()]


# ----------------------------------------------------------------------------
# Short starts
# ----------------------------------------------------------------------------

class Start:
    def __init__(self, seed, args):
        self.seed = seed
        self.folder = args.out / "runs" / f"seed{seed}"
        self.log = args.out / "logs" / f"seed{seed}.log"
        self.began = time.monotonic()
        command = ["signoff", "run", str(args.config), "--only", "drc", "--seed", str(seed), "-j", "1",
                   "--out", str(self.folder)]
        with open(self.log, "w") as log:
            self.process = subprocess.Popen(command, cwd=args.root, stdout=log, stderr=subprocess.STDOUT,
                                            start_new_session=True)

    def cut(self):
        return any((self.folder / "drc").glob("window*.log.cmd"))

    # Sign-off stops its own jobs on SIGTERM. Whatever is left after a minute
    # is killed by process id, since the deck's jobs run in sessions of their
    # own and a group kill of this start would miss them.
    def stop(self):
        try:
            family = psutil.Process(self.process.pid).children(recursive=True)
        except psutil.NoSuchProcess:
            family = []
        if self.process.poll() is None:
            self.process.send_signal(signal.SIGTERM)
            try:
                self.process.wait(60)
            except subprocess.TimeoutExpired:
                self.process.kill()
                self.process.wait()
        for child in family:
            try:
                child.kill()
            except psutil.NoSuchProcess:
                pass

    def tail(self):
        lines = self.log.read_text(errors="replace").splitlines()
        return "\n".join("    " + line for line in lines[-8:])


def place_start(folder, grid, windows):
    files = drc_windows.window_files(folder / "drc")
    numbers = sorted(int(re.findall(r"\d+", path.name)[0]) for path in files)
    if numbers != list(range(windows)):
        raise drc_windows.Unplaced(f"{folder}/drc holds {len(files)} window files, expected window0 to window{windows - 1}")
    places = [drc_windows.window_place(path, *grid) for path in files]
    if len(set(places)) != len(places):
        raise drc_windows.Unplaced(f"{folder}: {len(places)} window files on {len(set(places))} places")
    return places


def read_table(path):
    table = {}
    if path.is_file():
        for line in path.read_text().splitlines()[1:]:
            seed, _count, places = line.split("\t")
            table[int(seed)] = read_places(places)
    return table


def write_table(path, table):
    lines = ["seed\twindows\tplaces"]
    for seed in sorted(table):
        places = " ".join(f"{column},{row}" for column, row in table[seed])
        lines.append(f"{seed}\t{len(table[seed])}\t{places}")
    path.write_text("\n".join(lines) + "\n")


def search(args):
    grid = drc_windows.die_grid(args.die, args.window)
    edges = edge_windows(*grid[:2])
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "runs").mkdir(exist_ok=True)
    (args.out / "logs").mkdir(exist_ok=True)
    table_path = args.out / "seeds.tsv"
    table = read_table(table_path)
    reached = set().union(*(set(places) for places in table.values())) & edges if table else set()
    pending = [seed for seed in range(args.seeds[0], args.seeds[1] + 1) if seed not in table]
    print(f"seeds {args.seeds[0]} to {args.seeds[1]}: {len(table)} in {table_path}, {len(pending)} to start", flush=True)

    # Starts are placed in the background, so that the next ones begin at once.
    running = []
    placing = []
    pool = multiprocessing.Pool(args.place_jobs)

    # A stop signal must reach the finally clause, which stops the starts. The
    # pool is made first, since its workers would take the handler too.
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"drc_seeds: stopped by signal {number}"))
    try:
        while pending or running or placing:
            if args.stop_at_edges and reached == edges:
                print(f"every one of the {len(edges)} edge windows reached, search stopped", flush=True)
                break
            while pending and len(running) < args.jobs:
                running.append(Start(pending.pop(0), args))
            time.sleep(args.poll)

            for start in list(running):
                if start.cut():
                    start.stop()
                    running.remove(start)
                    placing.append((start, pool.apply_async(place_start, (start.folder, grid, args.windows))))
                elif start.process.poll() is not None:
                    running.remove(start)
                    fail(f"the start of seed {start.seed} ended (status {start.process.returncode}) before its "
                         f"windows were cut; {start.log}:\n{start.tail()}")
                elif time.monotonic() - start.began > args.timeout:
                    fail(f"the start of seed {start.seed} cut no windows in {args.timeout} s; {start.log}")

            for start, result in list(placing):
                if not result.ready():
                    continue
                placing.remove((start, result))
                places = result.get()
                table[start.seed] = places
                write_table(table_path, table)
                shutil.rmtree(start.folder)
                new = (set(places) & edges) - reached
                reached |= new
                print(f"seed {start.seed:4d}: {len(places)} windows, {len(set(places) & edges):2d} on the edges, "
                      f"{len(new):2d} new, {len(reached)} of {len(edges)} reached", flush=True)
    except drc_windows.Unplaced as error:
        fail(str(error))
    finally:
        for start in running:
            start.stop()
        pool.terminate()

    choose(table, grid, args.out, args.gds, args.layers)


# ----------------------------------------------------------------------------
# Choice of seeds
# ----------------------------------------------------------------------------

def edge_windows(columns, rows):
    return {(column, row) for column in range(columns) for row in range(rows)
            if column in (0, columns - 1) or row in (0, rows - 1)}


def layer_names(path):
    if not path:
        return {}
    text = path.read_text()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        fields = name.split()
        key = source.split("@")[0]
        if len(fields) >= 5:
            names[key] = f"{fields[3]} {fields[4]}"
    return names


# Shapes of the die GDS that touch each window, by layer, with the die
# boundary left out.
def window_contents(gds, windows, grid, names):
    _columns, _rows, width, height = grid
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    contents = {}
    for column, row in windows:
        box = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
        counts = {}
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = f"{info.layer}/{info.datatype}"
            iterator = db.RecursiveShapeIterator(layout, top, layer, box.to_itype(layout.dbu), True)
            count = 0
            while not iterator.at_end():
                count += 1
                iterator.next()
            if count and info.layer != 235:
                counts[names.get(key, key)] = count
        contents[(column, row)] = counts
    return contents


def choose(table, grid, out, gds=None, layers=None):
    columns, rows = grid[:2]
    edges = edge_windows(columns, rows)
    reached = set().union(*(set(places) for places in table.values())) & edges if table else set()

    # Greedy cover of the edge windows reached; ties go to the seed with more
    # windows new to the chosen draws, then to the lower seed.
    chosen = []
    covered_edges = set()
    covered = set()
    while covered_edges != reached:
        def gain(seed):
            places = set(table[seed])
            return len((places & edges) - covered_edges), len(places - covered), -seed
        seed = max((seed for seed in table if seed not in dict(chosen)), key=gain)
        places = set(table[seed])
        new_edges = sorted((places & edges) - covered_edges)
        new = len(places - covered)
        covered_edges |= places & edges
        covered |= places
        chosen.append((seed, (new_edges, new, len(covered_edges), len(covered))))

    lines = ["order\tseed\tnew_edge\tedge_covered\tnew\tcovered\tnew_edge_windows"]
    for order, (seed, (new_edges, new, edge_count, count)) in enumerate(chosen, 1):
        lines.append(f"{order}\t{seed}\t{len(new_edges)}\t{edge_count}\t{new}\t{count}\t"
                     + " ".join(window_name(place) for place in new_edges))
    (out / "chosen.tsv").write_text("\n".join(lines) + "\n")

    everything = {(column, row) for column in range(columns) for row in range(rows)}
    unreached = sorted(edges - reached)
    uncovered = sorted(everything - covered)
    seeds = sorted(table)
    summary = [
        f"seeds searched: {len(seeds)} ({seeds[0]} to {seeds[-1]})" if seeds else "seeds searched: none",
        f"edge windows reached: {len(reached)} of {len(edges)}",
        f"chosen seeds, in order: {' '.join(str(seed) for seed, _ in chosen)}",
        f"windows covered by the chosen seeds: {len(covered)} of {len(everything)}",
        f"windows not covered by the chosen seeds: {' '.join(window_name(place) for place in uncovered)}",
        f"edge windows not reached: {' '.join(window_name(place) for place in unreached) or 'none'}",
    ]
    if gds and unreached:
        contents = window_contents(gds, unreached, grid, layer_names(layers))
        for place in unreached:
            shapes = ", ".join(f"{layer} {count}" for layer, count in contents[place].items()) or "no shapes"
            summary.append(f"  {window_name(place)}: {shapes}")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(lines))
    print("\n".join(summary))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the table, logs and short starts")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--windows", type=int, default=62, help="window files that each start must cut")
    parser.add_argument("--gds", type=pathlib.Path, help="die GDS, for the content of the edge windows not reached")
    parser.add_argument("--layers", type=pathlib.Path, help="KLayout layer properties, for layer names")
    parser.add_argument("--place-jobs", type=int, default=4)
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("search", help="short-start a range of seeds and choose among them")
    start.add_argument("--config", type=pathlib.Path, required=True)
    start.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."), help="folder that signoff runs from")
    start.add_argument("--seeds", nargs=2, type=int, required=True, metavar=("FIRST", "LAST"))
    start.add_argument("--jobs", type=int, default=4, help="short starts at a time")
    start.add_argument("--timeout", type=int, default=1800, help="seconds that a start may take to cut its windows")
    start.add_argument("--poll", type=float, default=2.0)
    start.add_argument("--stop-at-edges", action="store_true", help="stop once every edge window is reached")

    commands.add_parser("choose", help="choose seeds from the table alone")

    place = commands.add_parser("place", help="place the window files of stopped starts")
    place.add_argument("folders", nargs="+", type=pathlib.Path)

    args = parser.parse_args()
    args.out = args.out.absolute()
    grid = drc_windows.die_grid(args.die, args.window)

    if args.command == "search":
        if not (args.root / args.config).is_file():
            fail(f"{args.root / args.config} is missing")
        search(args)
    elif args.command == "choose":
        table = read_table(args.out / "seeds.tsv")
        if not table:
            fail(f"{args.out}/seeds.tsv holds no seeds")
        choose(table, grid, args.out, args.gds, args.layers)
    else:
        for folder in args.folders:
            try:
                places = place_start(folder, grid, args.windows)
            except drc_windows.Unplaced as error:
                fail(str(error))
            print(f"{folder}: " + " ".join(window_name(place) for place in places))


if __name__ == "__main__":
    main()
