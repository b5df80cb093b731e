#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a netlist
# ----------------------------------------------------------------------------

"""Count the standard cells of a flat netlist by threshold flavour and fail
when the SLVT share is over the limit."""

import argparse
import re
import sys

# Tap, filler and decap cells carry no logic and are not counted.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "endmodule"}


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    """Return cells by flavour and the number of macros; exit on text that
    is neither a declaration nor an instance."""
    with open(path) as handle:
        text = handle.read()

    flavours = {"R": 0, "L": 0, "SL": 0}
    macros = 0
    modules = 0
    unread = []
    for statement in statements(text):
        words = statement.split()
        head = words[0]
        if head == "module":
            modules += 1
            if modules > 1:
                unread.append("a second module (the netlist must be flat)")
            continue
        if head in DECLARATIONS:
            continue
        # An instance: master, name, then the pin list in parentheses.
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            unread.append(" ".join(statement.split())[:80])
            continue
        master = match.group(1)
        cell = CELL.match(master)
        if not cell:
            macros += 1
        elif not PHYSICAL_ONLY.match(cell.group(1)):
            flavours[cell.group(2)] += 1
    if modules == 0:
        unread.append("no module")
    if unread:
        print(f"slvt: FAIL {path} has {len(unread)} unreadable statements, such as: {unread[0]}")
        sys.exit(1)
    return flavours, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        flavours, macros = count(args.netlist)
    except OSError as error:
        print(f"slvt: FAIL {error}")
        sys.exit(1)
    cells = sum(flavours.values())
    if cells == 0:
        print(f"slvt: FAIL no standard cells in {args.netlist}")
        sys.exit(1)

    share = 100.0 * flavours["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    line = (f"{verdict} SLVT {share:.2f}% of {cells} cells ({flavours['SL']} SLVT, {flavours['L']} LVT, "
            f"{flavours['R']} RVT, {macros} macros), limit {args.limit:g}%")
    print(f"slvt: {line}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
