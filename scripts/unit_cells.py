#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py
# Cell count of each unit against the flat netlist
# ----------------------------------------------------------------------------

"""Count the standard cells of each unit in a netlist whose units were kept
apart, and compare their sum with the flat netlist of the same RTL.

Every instance of a master that the netlist does not define is a cell. The
named macros are counted apart from the standard cells. The run fails on a
statement that is neither a declaration nor an instance, on a unit that is
not a module of the netlist, on a macro count that differs between the two
netlists, and on a sum that is further from the flat count than the
tolerance.
"""

import argparse
import re
import sys

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def balanced(pins):
    depth = 0
    for character in pins:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def read_netlist(path):
    """Return {module: [master, ...]} with the masters of its instances."""
    with open(path) as handle:
        text = handle.read()

    modules = {}
    current = None
    for statement in statements(text):
        head = statement.split()[0]
        if head == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement).group(1)
            if current is not None:
                raise NetlistError(f"module {name} starts inside module {current}")
            current = name
            modules[current] = []
            continue
        if head == "endmodule":
            if current is None:
                raise NetlistError("endmodule outside a module")
            current = None
            continue
        if current is None:
            raise NetlistError(f"statement outside a module: {statement[:80]}")
        if head in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match or not balanced(match.group(3)):
            raise NetlistError(f"unread statement in {current}: {statement[:80]}")
        modules[current].append(match.group(1))
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module")
    return modules


def base_name(module):
    """Name of the RTL module behind a module variant of the netlist."""
    return re.sub(r"(\$\w*|__[0-9a-f]+)$", "", module)


def count_cells(modules, module, macros, memo):
    """Standard cells and macros of a module and everything below it."""
    if module in memo:
        return memo[module]
    cells = 0
    macro_count = 0
    for master in modules[module]:
        if master in modules:
            below = count_cells(modules, master, macros, memo)
            cells += below[0]
            macro_count += below[1]
        elif master in macros:
            macro_count += 1
        else:
            cells += 1
    memo[module] = (cells, macro_count)
    return memo[module]


def count_units(modules, top, units, macros):
    """Cells of each unit, and of the top level outside the units."""
    if top not in modules:
        raise NetlistError(f"top module {top} is not in the netlist")
    memo = {}
    by_unit = {unit: [0, 0] for unit in units}
    found = set()
    top_level = [0, 0]
    pending = [top]
    while pending:
        module = pending.pop()
        for master in modules[module]:
            if master in modules and base_name(master) in by_unit:
                cells, macro_count = count_cells(modules, master, macros, memo)
                found.add(base_name(master))
                by_unit[base_name(master)][0] += cells
                by_unit[base_name(master)][1] += macro_count
            elif master in modules:
                pending.append(master)
            elif master in macros:
                top_level[1] += 1
            else:
                top_level[0] += 1
    missing = [unit for unit in units if unit not in found]
    if missing:
        raise NetlistError(f"units with no module of their own: {', '.join(missing)}")
    return by_unit, top_level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist with the units kept apart")
    parser.add_argument("--flat", required=True, help="flat netlist of the same RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="modules kept apart")
    parser.add_argument("--macros", nargs="+", default=[], help="macro masters, counted apart")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference of the sum from the flat count, in percent")
    args = parser.parse_args()

    macros = set(args.macros)
    try:
        by_unit, top_level = count_units(read_netlist(args.netlist), args.top, args.units, macros)
        flat = read_netlist(args.flat)
        flat_cells, flat_macros = count_cells(flat, args.top, macros, {}) if args.top in flat else (0, 0)
    except (OSError, NetlistError) as error:
        print(f"unit cells: FAIL {error}")
        return 1
    if flat_cells == 0:
        print(f"unit cells: FAIL no standard cells under {args.top} in {args.flat}")
        return 1

    width = max(len(unit) for unit in args.units + ["top level"])
    for unit in args.units:
        print(f"unit cells: {unit:<{width}}  {by_unit[unit][0]:>7,}")
    print(f"unit cells: {'top level':<{width}}  {top_level[0]:>7,}")

    total = sum(cells for cells, _ in by_unit.values()) + top_level[0]
    total_macros = sum(macro_count for _, macro_count in by_unit.values()) + top_level[1]
    difference = total - flat_cells
    share = 100.0 * difference / flat_cells
    print(f"unit cells: sum {total:,} standard cells and {total_macros} macros, "
          f"flat {flat_cells:,} and {flat_macros}")

    if total_macros != flat_macros:
        print(f"unit cells: FAIL the netlists hold {total_macros} and {flat_macros} macros")
        return 1
    verdict = "PASS" if abs(share) <= args.tolerance else "FAIL"
    print(f"unit cells: {verdict} sum differs from flat by {difference:+,} cells ({share:+.2f}%), "
          f"tolerance {args.tolerance:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
