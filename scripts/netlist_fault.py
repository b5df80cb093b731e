#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_fault.py
# Copy of a netlist with a fault from a case file
# ----------------------------------------------------------------------------

"""Write a copy of a flat netlist with the faults that a case file lists, one
a line, so that a check can be seen to fail on it.

    open-pin PIN N        the Nth connection of pin PIN in the file is left open
    open-driver PORT      every input of the cell driving output PORT is left open

An open pin is tied to a new net that nothing drives."""

import argparse
import re
import sys

OPEN_NET = "fault_open"

# output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def open_pin(text, pin, number):
    matches = list(re.finditer(rf"\.{re.escape(pin)}\(([^()]*)\)", text))
    if number < 1 or number > len(matches):
        sys.exit(f"netlist_fault: pin {pin} is connected {len(matches)} times, not {number}")
    match = matches[number - 1]
    start, end = match.span()
    print(f"netlist_fault: {pin} connection {number} of {len(matches)} was net {match.group(1).strip()}")
    return text[:start] + f".{pin}({OPEN_NET})" + text[end:]


def open_driver(text, port):
    net = port
    while True:
        alias = re.search(rf"^\s*assign\s+{re.escape(net)}\s*=\s*(\S+)\s*;", text, re.M)
        if not alias:
            break
        net = alias.group(1)
    drivers = [match for match in re.finditer(rf"\.(\w+)\(\s*{re.escape(net)}\s*\)", text)
               if match.group(1) in OUTPUT_PINS]
    if not drivers:
        sys.exit(f"netlist_fault: no cell pin drives {port}")
    match = drivers[0]
    start = text.rfind(";", 0, match.start()) + 1
    end = text.find(";", match.end())
    statement = text[start:end]
    output = match.group(1)

    def cut(pin):
        return pin.group(0) if pin.group(1) == output else f".{pin.group(1)}({OPEN_NET})"

    opened = re.sub(r"\.(\w+)\(([^()]*)\)", cut, statement)
    print(f"netlist_fault: inputs of the driver of {port} left open: {' '.join(statement.split()[:2])}")
    return text[:start] + opened + text[end:]


def declare_open_net(text):
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;", text, re.S)
    if not header:
        sys.exit("netlist_fault: no module header")
    return text[:header.end()] + f"\n wire {OPEN_NET};" + text[header.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="case file of faults")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.case) as handle:
        faults = [line.split() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if not faults:
        sys.exit(f"netlist_fault: no fault in {args.case}")

    for fault in faults:
        if fault[0] == "open-pin" and len(fault) == 3:
            text = open_pin(text, fault[1], int(fault[2]))
        elif fault[0] == "open-driver" and len(fault) == 2:
            text = open_driver(text, fault[1])
        else:
            sys.exit(f"netlist_fault: cannot read the fault '{' '.join(fault)}'")

    with open(args.out, "w") as handle:
        handle.write(declare_open_net(text))


if __name__ == "__main__":
    main()
