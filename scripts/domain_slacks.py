#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# domain_slacks.py
# Slack between core_clk and ctl_clk in a sign-off run
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys


def fail(message):
    sys.exit("domain_slacks: " + message)


def read_table(path):
    sinks = {}
    ports = {}
    slacks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: sink row has {len(fields)} fields")
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif kind == "sdc" and fields[1] == "set_input_delay":
            if "-clock" not in fields:
                fail(f"{path}:{number}: input delay without a clock")
            ports[fields[-1].removeprefix("ports:")] = fields[fields.index("-clock") + 1].removeprefix("clocks:")
        elif kind == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: slack row has {len(fields)} fields")
            slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not sinks or not slacks:
        fail(f"{path} has no sink or no slack rows")
    return sinks, ports, slacks


# The clock of a path's start or end: a register's own clock, or the clock
# of an input port's delay.
def clock_of(point, sinks, ports):
    if point in ports:
        return ports[point]
    return sinks.get(point.rsplit("/", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    directions = [("core_clk", "ctl_clk"), ("ctl_clk", "core_clk")]
    print(f"{'mode':6} {'corner':6} {'check':5} {'from':8} {'to':8} {'worst ps':>9} {'misses':>6} {'paths':>6}")
    for mode in args.modes:
        for corner in args.corners:
            table = args.run / "timing" / mode / corner / "sta.tsv"
            if not table.is_file():
                fail(f"{table} is missing")
            sinks, ports, slacks = read_table(table)
            for check in ("setup", "hold"):
                for start, end in directions:
                    found = [slack for side, slack, endpoint, startpoint in slacks
                             if side == check
                             and clock_of(startpoint, sinks, ports) == start
                             and clock_of(endpoint, sinks, ports) == end]
                    if not found:
                        fail(f"{table}: no {check} path from {start} to {end}")
                    misses = sum(slack < 0 for slack in found)
                    print(f"{mode:6} {corner:6} {check:5} {start:8} {end:8} {min(found) * 1000:9.1f} "
                          f"{misses:6d} {len(found):6d}")


if __name__ == "__main__":
    main()
