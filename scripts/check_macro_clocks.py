#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_macro_clocks.py
# SRAM clock pins held to their own clock gates
# ----------------------------------------------------------------------------

"""Check that each map and occupancy bank clock pin of a DEF has a clock gate
of its own and that the demand table clock is not gated."""

import argparse
import re
import sys

GATE_MASTER = "ICGx8DC_ASAP7_75t_L"
GATED_PINS = 20

# Clock pins of each macro and the wrapper gate that must drive each one
MACRO_CLOCKS = {
    "fakeram_256x128":    {"clk": "u_gate"},
    "fakeregfile_128x64": {"rclk": "u_read_gate", "wclk": "u_write_gate"},
    "fakeram7_256x34":    {"clk": None},
}

# Kit output pins, for cells that no LEF given describes
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

TRANSPARENT = re.compile(r"^(BUF|INV|HB|CKINV|CLKBUF)")
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def records(lines, section, keep_all):
    # Yields (line number, tokens) of each record up to END <section>. When
    # keep_all is false only the tokens before the first option are kept,
    # which skips the routing of a net.
    tokens = None
    for number, line in lines:
        stripped = line.strip()
        if tokens is None:
            if not stripped or stripped.startswith("#"):
                continue
            if stripped == f"END {section}":
                return
            if not stripped.startswith("- "):
                raise ParseError(f"line {number}: expected a {section} record, found '{stripped[:60]}'")
            tokens, start, open_header = [], number, True
        if open_header:
            words = stripped.split()
            for stop in ("+", ";"):
                if not keep_all and stop in words:
                    words = words[:words.index(stop) + 1]
                    open_header = False
            tokens.extend(words)
        if stripped.endswith(";"):
            yield start, tokens
            tokens = None
    raise ParseError(f"{section} section has no END {section}")


def parse_component(start, tokens, units):
    if len(tokens) < 3 or tokens[0] != "-":
        raise ParseError(f"line {start}: unreadable component record")
    name, master = unescape(tokens[1]), tokens[2]
    origin, orient = None, None
    for index, token in enumerate(tokens[:-1]):
        if token == "+" and tokens[index + 1] in PLACED:
            try:
                left, x, y, right, orient = tokens[index + 2:index + 7]
                if (left, right) != ("(", ")"):
                    raise ValueError
                origin = (int(x) / units, int(y) / units)
            except ValueError:
                raise ParseError(f"line {start}: unreadable placement of component {name}")
    return name, {"master": master, "origin": origin, "orient": orient}


def parse_pin(start, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"line {start}: unreadable pin record")
    direction = None
    for index, token in enumerate(tokens[:-1]):
        if token == "DIRECTION" and tokens[index - 1] == "+":
            direction = tokens[index + 1]
    return unescape(tokens[1]), direction


def parse_net(start, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"line {start}: unreadable net record")
    name = unescape(tokens[1])
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(" or index + 3 >= len(tokens):
            raise ParseError(f"line {start}: unreadable connection list of net {name}")
        inst, pin = tokens[index + 1], tokens[index + 2]
        index += 3
        while index < len(tokens) and tokens[index] != ")":
            index += 1
        if index == len(tokens):
            raise ParseError(f"line {start}: unclosed connection on net {name}")
        connections.append((unescape(inst), unescape(pin)))
        index += 1
    return name, connections


def read_def(path):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")

    design = {"units": None, "components": {}, "pins": {}, "nets": {}}
    found = set()
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
                continue
            if words[0] not in ("COMPONENTS", "PINS", "NETS"):
                continue

            section = words[0]
            try:
                declared = int(words[1])
            except (IndexError, ValueError):
                raise ParseError(f"line {number}: unreadable {section} header")
            if section == "COMPONENTS" and not design["units"]:
                raise ParseError("no UNITS DISTANCE MICRONS before COMPONENTS")

            count = 0
            for start, tokens in records(lines, section, keep_all=section != "NETS"):
                count += 1
                if section == "COMPONENTS":
                    name, component = parse_component(start, tokens, design["units"])
                    design["components"][name] = component
                elif section == "PINS":
                    name, direction = parse_pin(start, tokens)
                    design["pins"][name] = direction
                else:
                    name, connections = parse_net(start, tokens)
                    design["nets"][name] = connections
            if count != declared:
                raise ParseError(f"{section} declares {declared} records but holds {count}")
            found.add(section)

    for section in ("COMPONENTS", "NETS"):
        if section not in found:
            raise ParseError(f"DEF {path} has no {section} section")
    return design


# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

def read_lef(paths):
    # Size, pin directions and the first pin shapes of each macro
    cells = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        cell, pin = None, None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = cells.setdefault(words[1], {"size": None, "direction": {}, "shapes": {}})
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    cell["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "DIRECTION" and pin:
                    cell["direction"][pin] = words[1]
                elif words[0] == "RECT" and pin:
                    cell["shapes"].setdefault(pin, []).append(tuple(float(v) for v in words[-4:]))
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, "PORT"):
                    pin = None if words[1] == pin else pin
    return cells


def place_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_distance(gate, macro, pin, cells):
    # Manhattan distance from the gate origin to the nearest pin shape
    cell = cells.get(macro["master"])
    if not cell or not cell["size"] or pin not in cell["shapes"] or not gate.get("origin") or not macro["origin"]:
        return None
    gx, gy = gate["origin"]
    mx, my = macro["origin"]
    best = None
    for x1, y1, x2, y2 in cell["shapes"][pin]:
        corners = [place_point(x, y, *cell["size"], macro["orient"]) for x, y in ((x1, y1), (x2, y2))]
        left, right = sorted(mx + c[0] for c in corners)
        low, high = sorted(my + c[1] for c in corners)
        distance = max(left - gx, 0, gx - right) + max(low - gy, 0, gy - high)
        best = distance if best is None else min(best, distance)
    return best


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, parsed, cells):
        self.components = parsed["components"]
        self.ports = parsed["pins"]
        self.nets = parsed["nets"]
        self.cells = cells
        self.pin_nets = {}
        self.inst_pins = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_nets.setdefault(connection, []).append(net)
                self.inst_pins.setdefault(connection[0], set()).add(connection[1])

    def master(self, inst):
        return self.components.get(inst, {}).get("master", "?")

    def drives(self, inst, pin):
        # A top-level port drives its net unless it is an output.
        if inst == "PIN":
            return self.ports.get(pin) != "OUTPUT"
        direction = self.cells.get(self.master(inst), {}).get("direction", {}).get(pin)
        if direction:
            return direction in ("OUTPUT", "INOUT")
        return pin in OUTPUT_PINS

    def drivers(self, net):
        return [c for c in self.nets[net] if self.drives(*c)]

    def loads(self, net):
        return [c for c in self.nets[net] if not self.drives(*c)]

    def location(self, inst):
        origin = self.components.get(inst, {}).get("origin")
        return f"({origin[0]:.3f}, {origin[1]:.3f})" if origin else "(unplaced)"


def label(connection):
    inst, pin = connection
    return f"port {pin}" if inst == "PIN" else f"{inst}/{pin}"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_gate(design, gate, errors):
    outputs = design.pin_nets.get((gate, "GCLK"), [])
    if len(outputs) != 1:
        errors.append(f"gate {gate} output GCLK is on {len(outputs)} nets {' '.join(outputs)}".rstrip())
    for pin, role in (("CLK", "clock"), ("ENA", "enable"), ("SE", "test enable")):
        nets = design.pin_nets.get((gate, pin), [])
        if len(nets) != 1:
            errors.append(f"gate {gate} {role} pin {pin} is on {len(nets)} nets")
        elif not design.drivers(nets[0]):
            errors.append(f"gate {gate} {role} pin {pin} is on net {nets[0]}, which has no driver")


def check_gated_pin(design, macro, pin, wrapper_gate, gates_seen, errors):
    connection = (macro, pin)
    expected = f"{macro[:-len('.u_ram')]}.{wrapper_gate}.u_icg"
    nets = design.pin_nets.get(connection, [])
    if len(nets) != 1:
        errors.append(f"{label(connection)} is on {len(nets)} nets {' '.join(nets)}".rstrip())
        return None, False

    net = nets[0]
    drivers = design.drivers(net)
    if len(drivers) != 1:
        errors.append(f"{label(connection)} has {len(drivers)} drivers on net {net}")
        return None, False
    gate, gate_pin = drivers[0]
    if design.master(gate) != GATE_MASTER or gate_pin != "GCLK":
        errors.append(f"{label(connection)} is driven by {label(drivers[0])} ({design.master(gate)}), "
                      f"not by a clock gate")
        return gate, False

    good = True
    if gate != expected:
        errors.append(f"{label(connection)} is driven by gate {gate}, not by {expected}")
        good = False
    loads = design.loads(net)
    if loads != [connection]:
        errors.append(f"gate {gate} drives {len(loads)} pins: {', '.join(label(c) for c in loads)}")
        good = False
    if gate in gates_seen:
        errors.append(f"gate {gate} also drives {label(gates_seen[gate])}")
        good = False
    else:
        gates_seen[gate] = connection
        before = len(errors)
        check_gate(design, gate, errors)
        good = good and len(errors) == before
    return gate, good


def check_ungated_pin(design, macro, pin, errors):
    # Follows the clock back through buffers and inverters, and stops at the
    # first other cell or port.
    nets = design.pin_nets.get((macro, pin), [])
    if len(nets) != 1:
        errors.append(f"{macro}/{pin} is on {len(nets)} nets")
        return None
    net = nets[0]

    first = None
    for _ in range(64):
        drivers = design.drivers(net)
        if len(drivers) != 1:
            errors.append(f"{macro}/{pin} clock net {net} has {len(drivers)} drivers")
            return None
        inst, out_pin = drivers[0]
        first = first or drivers[0]
        master = design.master(inst)
        if master.startswith("ICG"):
            errors.append(f"{macro}/{pin} is behind clock gate {inst} ({master})")
            return None
        if inst == "PIN" or not TRANSPARENT.match(master):
            break
        inputs = [n for p in design.inst_pins[inst] if not design.drives(inst, p) for n in design.pin_nets[(inst, p)]]
        if len(inputs) != 1:
            break
        net = inputs[0]
    return first


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(args):
    design = Design(read_def(args.def_file), read_lef(args.lef))
    macros = sorted(name for name, c in design.components.items() if c["master"] in MACRO_CLOCKS)
    if not macros:
        raise ParseError(f"no SRAM macro ({', '.join(MACRO_CLOCKS)}) in {args.def_file}")

    errors = []
    gates_seen = {}
    good = 0
    total = 0
    for macro in macros:
        component = design.components[macro]
        for pin, wrapper_gate in MACRO_CLOCKS[component["master"]].items():
            if wrapper_gate is None:
                source = check_ungated_pin(design, macro, pin, errors)
                where = f"{label(source)} at {design.location(source[0])}" if source else "no clean source"
                print(f"{'ok  ' if source else 'FAIL'} {macro + '/' + pin:<32} ungated, clock from {where}")
                continue

            total += 1
            if not macro.endswith(".u_ram"):
                errors.append(f"macro {macro} is not the u_ram of a wrapper")
                continue
            gate, passed = check_gated_pin(design, macro, pin, wrapper_gate, gates_seen, errors)
            good += passed
            verdict = "ok  " if passed else "FAIL"
            if gate is None:
                print(f"{verdict} {macro + '/' + pin:<32} no single driver")
                continue
            distance = pin_distance(design.components.get(gate, {}), component, pin, design.cells)
            reach = f"  {distance:7.3f} um to pin" if distance is not None else ""
            print(f"{verdict} {macro + '/' + pin:<32} {design.master(gate):<20} {gate:<40} "
                  f"at {design.location(gate):<20}{reach}")

    demand = [m for m in macros if MACRO_CLOCKS[design.components[m]["master"]] == {"clk": None}]
    if len(demand) != 1:
        errors.append(f"{len(demand)} demand tables instead of 1")
    if total != GATED_PINS:
        errors.append(f"{total} gated macro clock pins instead of {GATED_PINS}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
        print(f"macro clocks: FAIL {good} of {GATED_PINS} pins, {count}, first: {errors[0]}")
        return 1
    print(f"macro clocks: PASS {good} of {GATED_PINS} pins")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="*", default=[],
                        help="cell and macro LEF, for pin directions and the gate to pin distance")
    args = parser.parse_args()
    try:
        status = run(args)
    except ParseError as error:
        print(f"macro clocks: FAIL {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
