#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# Cell models for each threshold and netlist coverage
# ----------------------------------------------------------------------------

"""Write the kit's cell models once for each threshold flavour, and check that
every cell a netlist instantiates has a model."""

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1"}


def kit_files(folder):
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    empty = os.path.join(folder, "empty.v")
    if not files or not os.path.isfile(empty):
        sys.exit(f"cell_models: no cell models in {folder}")
    return files + [empty]


def write_models(folder, flavours, path):
    """The primitives are defined in several kit files; each is kept once."""
    seen = set()
    parts = []

    def first_only(match):
        if match.group(1) in seen:
            return ""
        seen.add(match.group(1))
        return match.group(0)

    for flavour in flavours:
        for name in kit_files(folder):
            with open(name) as handle:
                text = handle.read()
            text = PRIMITIVE.sub(first_only, text)
            parts.append(f"// {os.path.basename(name)}, {flavour} flavour\n")
            parts.append(text.replace(KIT_SUFFIX, f"_ASAP7_75t_{flavour}"))

    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return modules_of(path)


def modules_of(path):
    with open(path) as handle:
        return set(MODULE.findall(handle.read()))


def masters_of(path):
    with open(path) as handle:
        text = handle.read()
    return {master for master, _ in INSTANCE.findall(text)} - KEYWORDS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", help="folder of the kit's cell models")
    parser.add_argument("--flavours", nargs="+", help="suffix letters, such as L SL")
    parser.add_argument("--out", help="combined model file to write")
    parser.add_argument("--netlist", help="netlist whose cells must all have a model")
    parser.add_argument("--models", nargs="*", default=[], help="model files that the netlist may use")
    args = parser.parse_args()

    if args.out:
        if not args.kit or not args.flavours:
            parser.error("--out needs --kit and --flavours")
        written = write_models(args.kit, args.flavours, args.out)
        print(f"cell_models: {len(written)} modules for {' '.join(args.flavours)} in {args.out}")
    if not args.netlist:
        return

    try:
        known = set().union(*(modules_of(path) for path in args.models))
        masters = masters_of(args.netlist)
        own = modules_of(args.netlist)
    except OSError as error:
        print(f"cells: FAIL {error}")
        sys.exit(1)
    if not masters:
        print(f"cells: FAIL no cell instances in {args.netlist}")
        sys.exit(1)
    missing = sorted(masters - known - own)
    if missing:
        print(f"cells: FAIL {len(missing)} of {len(masters)} cells of {args.netlist} have no model, "
              f"such as {' '.join(missing[:8])}")
        sys.exit(1)
    print(f"cells: PASS all {len(masters)} cells of {args.netlist} have a model")


if __name__ == "__main__":
    main()
