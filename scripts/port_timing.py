#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing.py
# Worst port checks and delays of the timing models
# ----------------------------------------------------------------------------

"""Print the worst input checks and output delays of each port group.

Each model is read in full, and every table is evaluated at one data
transition, one clock transition and one output load. Setup and recovery
give the setup column, hold and removal the hold column. An output's late
delay is the largest of all its arcs and its early delay the smallest, so
the result does not depend on how a writer splits early from late arcs.
"""

import argparse
import fnmatch
import re
import sys

GROUPS = (
    ("request", ("req_*",)),
    ("grant", ("grant_*",)),
    ("map", ("map_*",)),
    ("AXI", ("axi_*",)),
    ("scan", ("scan_*", "test_mode")),
    ("BIST", ("mbist_*",)),
    ("reset", ("core_rst_n", "ctl_rst_n")),
)

CHECK_TYPES = {
    "setup_rising": "setup", "setup_falling": "setup",
    "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "removal_rising": "hold", "removal_falling": "hold",
}
DELAY_TYPES = {"rising_edge", "falling_edge"}
CLOCK_TYPES = {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width", "minimum_period"}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = found.group(0)
        if not (token.isspace() or token.startswith(("/*", "//")) or token == "\\\n"):
            yield line, token
        line += token.count("\n")
        position = found.end()


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as stream:
        text = stream.read()
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError(f"{path}: ends inside a group")
        line, token = stream[index]
        if expected is not None and token != expected:
            raise LibertyError(f"{path}:{line}: expected {expected!r}, found {token!r}")
        index += 1
        return line, token

    def body(group):
        while True:
            line, word = take()
            if word == "}":
                return
            _, mark = take()
            if mark == ":":
                parts = []
                while True:
                    _, token = take()
                    if token == ";":
                        break
                    if token == "}":
                        # A simple attribute may close its group without a semicolon.
                        index_back()
                        break
                    parts.append(unquote(token))
                group.attributes[word] = " ".join(parts)
            elif mark == "(":
                args = []
                while True:
                    _, token = take()
                    if token == ")":
                        break
                    if token != ",":
                        args.append(unquote(token))
                _, after = take()
                if after == "{":
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.attributes[word] = args
                else:
                    index_back()
                    group.attributes[word] = args
            else:
                raise LibertyError(f"{path}:{line}: cannot read statement {word!r} {mark!r}")

    def index_back():
        nonlocal index
        index -= 1

    _, kind = take()
    if kind != "library":
        raise LibertyError(f"{path}: does not begin with a library group")
    take("(")
    _, name = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)])
    body(library)
    if index != len(stream):
        raise LibertyError(f"{path}: text after the library group")
    return library


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def interpolate(axis, point):
    """Lower index and weight of a point on an axis, straight beyond its ends."""
    if len(axis) == 1:
        return 0, 0.0
    lower = 0
    while lower < len(axis) - 2 and point > axis[lower + 1]:
        lower += 1
    return lower, (point - axis[lower]) / (axis[lower + 1] - axis[lower])


def evaluate(table, templates, conditions):
    template = templates.get(table.name())
    if template is None and table.name() != "scalar":
        raise LibertyError(f"table template {table.name()!r} is not defined")
    values = numbers(table.attributes["values"])
    if table.name() == "scalar":
        return values[0]
    variables = [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]
    axes = []
    for number, variable in enumerate(variables, 1):
        key = f"index_{number}"
        source = table.attributes.get(key, template.attributes.get(key))
        if source is None:
            raise LibertyError(f"table {table.kind} has no {key}")
        if variable not in conditions:
            raise LibertyError(f"table {table.kind} varies with {variable}, which has no set value")
        axes.append((numbers(source), conditions[variable]))
    if len(axes) == 1:
        (axis, point), = axes
        if len(values) != len(axis):
            raise LibertyError(f"table {table.kind} has {len(values)} values for {len(axis)} indices")
        lower, weight = interpolate(axis, point)
        upper = min(lower + 1, len(axis) - 1)
        return values[lower] + weight * (values[upper] - values[lower])
    (rows, row_point), (columns, column_point) = axes
    if len(values) != len(rows) * len(columns):
        raise LibertyError(f"table {table.kind} has {len(values)} values for {len(rows)} x {len(columns)} indices")
    row, row_weight = interpolate(rows, row_point)
    column, column_weight = interpolate(columns, column_point)
    row_next = min(row + 1, len(rows) - 1)
    column_next = min(column + 1, len(columns) - 1)

    def at(r, c):
        return values[r * len(columns) + c]

    low = at(row, column) + column_weight * (at(row, column_next) - at(row, column))
    high = at(row_next, column) + column_weight * (at(row_next, column_next) - at(row_next, column))
    return low + row_weight * (high - low)


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

def cell_pins(cell):
    """Each bit of the cell with its direction and timing groups."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = (pin.attributes.get("direction", ""), pin.children("timing"), pin)
    for bus in cell.children("bus"):
        shared = bus.children("timing")
        direction = bus.attributes.get("direction", "")
        for pin in bus.children("pin"):
            pins[pin.name()] = (pin.attributes.get("direction", direction), shared + pin.children("timing"), pin)
    return pins


def port_figures(path, conditions):
    library = read_liberty(path)
    templates = {template.name(): template for template in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: holds {len(cells)} cells, not one")
    figures = {}
    clocks = {}
    for name, (direction, timings, _) in cell_pins(cells[0]).items():
        entry = {"direction": direction, "setup": None, "hold": None, "late": None, "early": None}
        for timing in timings:
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_TYPES:
                if kind.endswith("clock_tree_path"):
                    for table in timing.groups:
                        if table.kind in ("cell_rise", "cell_fall"):
                            value = evaluate(table, templates, conditions)
                            clocks.setdefault(name, {}).setdefault(kind, []).append(value)
                continue
            if kind in CHECK_TYPES:
                column = CHECK_TYPES[kind]
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        value = evaluate(table, templates, conditions)
                        entry[column] = value if entry[column] is None else max(entry[column], value)
            elif kind in DELAY_TYPES:
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        value = evaluate(table, templates, conditions)
                        entry["late"] = value if entry["late"] is None else max(entry["late"], value)
                        entry["early"] = value if entry["early"] is None else min(entry["early"], value)
            else:
                raise LibertyError(f"{path}: pin {name} has an arc of type {kind}, which this report does not cover")
        figures[name] = entry
    return library.name(), figures, clocks


def group_of(port):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return group
    return None


def worst(entries, key, pick):
    found = [(entry[key], port) for port, entry in entries.items() if entry[key] is not None]
    if not found:
        return None
    return pick(found)


def cell(figure):
    if figure is None:
        return f"{'-':>8}"
    value, port = figure
    if abs(value) < 0.05:
        value = 0.0
    return f"{value:8.1f}  {port}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="Liberty timing models, one for each corner")
    parser.add_argument("--slew", type=float, default=20.0, help="data and clock transition at the ports, in ps")
    parser.add_argument("--load", type=float, default=5.0, help="load on each output, in fF")
    arguments = parser.parse_args()

    conditions = {
        "related_pin_transition": arguments.slew,
        "constrained_pin_transition": arguments.slew,
        "input_net_transition": arguments.slew,
        "input_transition_time": arguments.slew,
        "total_output_net_capacitance": arguments.load,
    }

    try:
        models = [port_figures(path, conditions) for path in arguments.models]
    except (LibertyError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"port timing: {error}", file=sys.stderr)
        return 1

    print(f"Port timing at {arguments.slew:g} ps transitions and {arguments.load:g} fF loads, in ps")
    print()
    header = f"{'group':<8} {'model':<16} {'ports':>5}  {'setup, worst':<30} {'hold, worst':<30} {'output, latest':<30} {'output, earliest':<30}"
    print(header)
    print("-" * len(header))
    status = 0
    for library, figures, clocks in models:
        clock_ports = set(clocks)
        ungrouped = sorted(port for port in figures if group_of(port) is None and port not in clock_ports)
        if ungrouped:
            print(f"port timing: {library} has ports in no group: {', '.join(ungrouped)}", file=sys.stderr)
            status = 1
        for group, _ in GROUPS:
            entries = {port: entry for port, entry in figures.items() if group_of(port) == group and port not in clock_ports}
            if not entries:
                print(f"port timing: {library} has no port in group {group}", file=sys.stderr)
                status = 1
                continue
            print(f"{group:<8} {library:<16} {len(entries):>5}  "
                  f"{cell(worst(entries, 'setup', max)):<30} {cell(worst(entries, 'hold', max)):<30} "
                  f"{cell(worst(entries, 'late', max)):<30} {cell(worst(entries, 'early', min)):<30}")
    print()

    print("Clock insertion delay, earliest and latest")
    print()
    for library, figures, clocks in models:
        for clock, kinds in sorted(clocks.items()):
            early = min(kinds.get("min_clock_tree_path", [float("nan")]))
            late = max(kinds.get("max_clock_tree_path", [float("nan")]))
            print(f"{library:<16} {clock:<10} {early:8.1f} {late:8.1f}")
    print()

    print("Ports without a check or a delay")
    print()
    for library, figures, clocks in models:
        bare = sorted(port for port, entry in figures.items()
                      if port not in clocks and all(entry[key] is None for key in ("setup", "hold", "late", "early")))
        print(f"{library:<16} {', '.join(bare) if bare else 'none'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
