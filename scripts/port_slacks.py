#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_slacks.py
# Worst port slacks of each port group from a sign-off run
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

GROUPS = [
    ("request in", "input", r"^req_(data|valid)"),
    ("request out", "output", r"^req_ready$"),
    ("grant", "output", r"^grant_"),
    ("map", "output", r"^map_"),
    ("AXI in", "input", r"^axi_"),
    ("AXI out", "output", r"^axi_"),
    ("scan in", "input", r"^scan_in"),
    ("scan out", "output", r"^scan_out"),
    ("BIST out", "output", r"^mbist_(done|fail)$"),
]


def read_slacks(path):
    # Rows: slack, max or min, the check, a flag, the slack in ns, the
    # endpoint and the startpoint. A port stands as a bare name.
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"port_slacks: {path}:{number}: unparsed slack row")
            rows.append((fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"port_slacks: {path}: no slack rows")
    return rows


def worst(rows, check, direction, pattern):
    found = None
    for kind, slack, endpoint, startpoint in rows:
        if direction == "input":
            port = startpoint
            if kind != check or "/" in port:
                continue
        else:
            port = endpoint
            if kind != "output " + check or "/" in port:
                continue
        if re.search(pattern, port) and (found is None or slack < found[0]):
            found = (slack, port)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    tables = {}
    for corner in ("SS", "FF"):
        path = os.path.join(args.run, "timing", args.mode, corner, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"port_slacks: {path} is missing")
        tables[corner] = read_slacks(path)

    print(f"Worst port slacks in {args.mode}, setup at SS and hold at FF, in ps\n")
    print(f"{'group':12s} {'setup':>8s}  {'port':22s} {'hold':>8s}  {'port':22s}")
    for name, direction, pattern in GROUPS:
        setup = worst(tables["SS"], "setup", direction, pattern)
        hold = worst(tables["FF"], "hold", direction, pattern)
        if setup is None or hold is None:
            sys.exit(f"port_slacks: no {direction} path of group {name}")
        print(f"{name:12s} {setup[0]:8.1f}  {setup[1]:22s} {hold[0]:8.1f}  {hold[1]:22s}")


if __name__ == "__main__":
    main()
