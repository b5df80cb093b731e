#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# merge_gds.py
# Stream a routed DEF to GDS with the cells' layouts
# ----------------------------------------------------------------------------

"""Stream a routed DEF to GDS and fill in the cells from the kit's GDS.

The DEF is read with the platform's layer map and every LEF named, so wires,
vias, pins and labels land on the kit's layers. Each library cell is then
emptied and filled from the GDS files, and only the cells under the top are
written. A cell that stays empty stops the merge, unless its name matches
--allow-empty (the SRAM stand-ins, which have no layout).
"""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="name of the top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay empty")
    parser.add_argument("--out", required=True, help="GDS to write")
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so the
    # full list is given here instead.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"merge: no cell {arguments.top} in {arguments.def_file}", file=sys.stderr)
        return 1

    library_cells = lef_macros(arguments.lef[1:])
    for cell in layout.each_cell():
        if cell.name in library_cells:
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    errors = 0
    empty_allowed = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                empty_allowed.append(cell.name)
            else:
                print(f"merge: cell {cell.name} has no layout", file=sys.stderr)
                errors += 1
        if cell.parent_cells() == 0:
            print(f"merge: cell {cell.name} hangs under no parent", file=sys.stderr)
            errors += 1
    if errors:
        return 1

    merged.write(arguments.out)
    used = sum(1 for _ in merged.each_cell()) - 1
    print(f"merge: {arguments.out} with {used} cells, {len(empty_allowed)} left empty ({', '.join(sorted(empty_allowed))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
