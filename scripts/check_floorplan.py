#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys
import tempfile

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def setting(name):
    if name not in os.environ:
        raise SystemExit(f"check_floorplan: setting {name} is not in the environment (run it from make)")
    return os.environ[name]


def setting_float(name):
    return float(setting(name))


def setting_box(name):
    values = [float(v) for v in setting(name).split()]
    if len(values) != 4:
        raise SystemExit(f"check_floorplan: setting {name} is not a box of four numbers")
    return tuple(values)


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def def_sections(text):
    sections = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    return sections


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = def_sections(text)

    components = {}
    for record in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = {
                "master": master, "status": status,
                "x": int(x) / units, "y": int(y) / units, "orient": orient,
            }
        elif record.strip():
            raise SystemExit(f"check_floorplan: unplaced or unread component: {record.strip()[:80]}")

    pins = {}
    for record in sections["PINS"].split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        name = unescape(match.group(1))
        use = re.search(r"\+\s+USE\s+(\S+)", record)
        layer = re.search(r"LAYER\s+(\S+)", record)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }

    nets = {}
    for record in sections["NETS"].split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", record))
        nets[unescape(match.group(1))] = {"connections": connections, "layers": layers}
    outputs = {}
    for net, record in nets.items():
        for inst, pin in record["connections"]:
            if pin == "Y":
                outputs[inst] = net

    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", sections["SPECIALNETS"]))
    vias = read_vias(sections["VIAS"])
    return {"units": units, "die": die, "components": components, "pins": pins,
            "nets": nets, "outputs": outputs, "special_layers": special_layers,
            "supply": read_special_wiring(sections["SPECIALNETS"], vias),
            "supply_pins": read_supply_pins(sections["PINS"])}


# Shapes of each via, per layer, about the via's origin
def read_vias(section):
    vias = {}
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            if record.strip():
                raise SystemExit(f"check_floorplan: unread via: {record.strip()[:80]}")
            continue
        name, body = match.groups()
        clauses = [clause.split() for clause in body.split("+") if clause.split()]
        keywords = {clause[0] for clause in clauses}
        if "VIARULE" in keywords and keywords <= {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE",
                                                  "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"}:
            values = {clause[0]: clause[1:] for clause in clauses}
            cut_x, cut_y = (int(v) for v in values["CUTSIZE"])
            space_x, space_y = (int(v) for v in values["CUTSPACING"])
            rows, columns = (int(v) for v in values.get("ROWCOL", [1, 1]))
            origin_x, origin_y = (int(v) for v in values.get("ORIGIN", [0, 0]))
            enclosure = [int(v) for v in values["ENCLOSURE"]]
            offset = [int(v) for v in values.get("OFFSET", [0, 0, 0, 0])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes = []
            for layer, side in ((values["LAYERS"][0], 0), (values["LAYERS"][2], 2)):
                centre_x = origin_x + offset[side]
                centre_y = origin_y + offset[side + 1]
                shapes.append((layer, centre_x - half_x - enclosure[side], centre_y - half_y - enclosure[side + 1],
                               centre_x + half_x + enclosure[side], centre_y + half_y + enclosure[side + 1]))
            vias[name] = shapes
        elif keywords <= {"RECT", "MASK"}:
            rects = re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            if len(rects) != body.count("RECT"):
                raise SystemExit(f"check_floorplan: unread shape in via {name}")
            vias[name] = [(layer, *normal_box(*(int(v) for v in corners))) for layer, *corners in rects]
        else:
            raise SystemExit(f"check_floorplan: via {name} has a form this check does not read")
    return vias


def normal_box(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# Special wiring as boxes in DEF units: (layer, kind, x0, y0, x1, y1) per net,
# kind being wire, rect or via.
def read_special_wiring(section, vias):
    wiring = {}
    for record in section.split(";"):
        tokens = re.findall(r"[()]|[^\s()]+", record)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise SystemExit(f"check_floorplan: unread special net: {record.strip()[:80]}")
        net = unescape(tokens[1])
        shapes = wiring.setdefault(net, [])

        def unread(position):
            raise SystemExit(f"check_floorplan: unread special wiring of {net}: "
                             f"{' '.join(tokens[max(position - 4, 0):position + 8])}")

        layer = width = last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "(" and layer is None:
                index = tokens.index(")", index) + 1
            elif token == "+":
                keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
                index += 2
                if keyword == "SHIELD":
                    index += 1
                if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                    layer, width, last = tokens[index], int(tokens[index + 1]), None
                    index += 2
                elif keyword in ("SHAPE", "STYLE", "MASK") and layer is not None:
                    index += 1
                elif keyword == "RECT":
                    rect_layer = tokens[index]
                    index += 4 if tokens[index + 1:index + 3] == ["+", "MASK"] else 1
                    corners = [int(tokens[index + n]) for n in (1, 2, 5, 6)]
                    shapes.append((rect_layer, "rect", *normal_box(*corners)))
                    layer = None
                    index += 8
                elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                                 "FIXEDBUMP", "FREQUENCY"):
                    layer = None
                    index += 1
                else:
                    unread(index - 2)
            elif token == "NEW" and layer is not None:
                layer, width, last = tokens[index + 1], int(tokens[index + 2]), None
                index += 3
            elif token == "MASK" and layer is not None:
                index += 2
            elif token == "(" and layer is not None:
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                    unread(index)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else 0
                if last is not None:
                    box = segment_box(last, (x, y, extension), width)
                    if box is None:
                        unread(index)
                    shapes.append((layer, "wire", *box))
                last = (x, y, extension)
                index = end + 1
            elif layer is not None and last is not None and token in vias:
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if tokens[index + 1:index + 2] == ["DO"]:
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        for via_layer, x0, y0, x1, y1 in vias[token]:
                            shapes.append((via_layer, "via", x + x0, y + y0, x + x1, y + y1))
                index += 1
            else:
                unread(index)
    return wiring


# A special wire ends at its points, each moved out by its extension; the
# writer puts the box ends on the points.
def segment_box(start, end, width):
    (x0, y0, extension0), (x1, y1, extension1) = sorted([start, end])
    half = width / 2
    if y0 == y1:
        return (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
    if x0 == x1:
        return (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
    return None


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


# Rectangles of the supply pins in DEF units: (layer, x0, y0, x1, y1) per net
def read_supply_pins(section):
    supply_pins = {}
    for record in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match or unescape(match.group(2)) not in ("VDD", "VSS"):
            continue
        name, net = unescape(match.group(1)), unescape(match.group(2))
        rects = supply_pins.setdefault(net, [])
        for port in re.split(r"\+\s*PORT\b", record):
            found = re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:\+\s*(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+\s+)?"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if len(found) != len(re.findall(r"\bLAYER\b", port)) or re.search(r"\b(?:POLYGON|VIA)\b", port):
                raise SystemExit(f"check_floorplan: pin {name} has a shape this check does not read")
            if found and (not place or place.group(3) not in ORIENTATIONS):
                raise SystemExit(f"check_floorplan: pin {name} is not placed in a known orientation")
            for layer, *corners in found:
                x0, y0, x1, y1 = (int(v) for v in corners)
                turn = ORIENTATIONS[place.group(3)]
                (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
                origin_x, origin_y = int(place.group(1)), int(place.group(2))
                rects.append((layer, *normal_box(a + origin_x, b + origin_y, c + origin_x, d + origin_y)))
    return supply_pins


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component):
    # The fakeram pins lie on the LEF's west edge: N (R0) keeps them west and
    # FN (MY) turns them east.
    return {"N": "west", "FN": "east"}.get(component["orient"])


def check_outline(design, sizes, synth_area, report):
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    frozen = setting_box("DIE_AREA")
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(design["die"], frozen)),
                 f"die {width:.3f} x {height:.3f} um is not the frozen {frozen[2] - frozen[0]:.3f} x "
                 f"{frozen[3] - frozen[1]:.3f} um")
    aspect = setting_float("DIE_ASPECT_RATIO")
    report.check(abs(width / height - aspect) <= 0.02 * aspect,
                 f"die aspect {width / height:.3f} is not {aspect}")

    core = setting_box("CORE_AREA")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                     for c in design["components"].values() if c["master"] in setting("MACRO_NAMES").split())
    target = setting_float("CORE_UTILIZATION")
    tolerance = setting_float("UTILIZATION_TOLERANCE")
    start = 100 * (synth_area + macro_area) / core_area
    report.check(abs(start - target) <= tolerance,
                 f"starting utilization {start:.2f}% is not within {tolerance:g} points of {target:g}%")

    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    print(f"outline: die {width:.3f} x {height:.3f} um, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"utilization: cells {synth_area:.1f} um2, macros {macro_area:.1f} um2, {start:.2f}% at the floorplan "
          f"({target:g}% +/- {tolerance:g}), {100 * placed_area / core_area:.1f}% placed")
    return core


def check_macros(design, sizes, core, report):
    macros = {name: c for name, c in design["components"].items() if c["master"] in setting("MACRO_NAMES").split()}
    report.check(len(macros) == 13, f"{len(macros)} macros instead of 13")

    boxes = {name: macro_box(c, sizes) for name, c in macros.items()}
    for name, box in boxes.items():
        report.check(macros[name]["status"] in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        report.check(abs(box[1] - core[1]) < 1e-3, f"macro {name} is not flush with the south core edge")
        report.check(core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3, f"macro {name} leaves the core")

    roles = {}
    for role in ("DEMAND", "INGRESS", "EGRESS", "MAP"):
        pattern = setting(f"MACRO_{role}")
        members = [n for n in macros if fnmatch.fnmatchcase(n, pattern)]
        roles[role] = sorted(members, key=lambda n: int(re.findall(r"\d+", n)[-1]) if re.findall(r"\d+", n) else 0)
    for role, count in (("DEMAND", 1), ("INGRESS", 4), ("EGRESS", 4), ("MAP", 4)):
        report.check(len(roles[role]) == count, f"{len(roles[role])} {role.lower()} macros instead of {count}")
    if report.failures:
        return

    # Each map bank faces the egress bank of its index across one channel.
    least = setting_float("MACRO_MIN_CHANNEL")
    by_x = sorted(boxes, key=lambda n: boxes[n][0])
    for egress, bank in zip(roles["EGRESS"], roles["MAP"]):
        report.check(pin_edge(macros[egress]) == "east", f"egress bank {egress} does not face east")
        report.check(pin_edge(macros[bank]) == "west", f"map bank {bank} does not face west")
        report.check(by_x.index(bank) == by_x.index(egress) + 1, f"map bank {bank} is not next east of {egress}")
        gap = boxes[bank][0] - boxes[egress][2]
        report.check(gap >= least - 1e-3, f"channel between {egress} and {bank} is {gap:.2f} um")

    # The demand table and the ingress banks lie west, split two and two on
    # either side of the selector channel, each pin edge on a channel.
    west = [roles["DEMAND"][0]] + roles["INGRESS"]
    report.check([by_x.index(n) for n in west] == list(range(5)), "demand and ingress banks are not the west five")
    report.check(max(boxes[n][2] for n in west) <= min(boxes[n][0] for n in roles["EGRESS"] + roles["MAP"]),
                 "map and egress banks are not all east of the ingress banks")
    edges = [pin_edge(macros[n]) for n in west]
    report.check(edges == ["east", "west", "east", "west", "east"],
                 f"west macros face {edges} instead of east, west, east, west, east")
    selector = boxes[roles["INGRESS"][2]][0] - boxes[roles["INGRESS"][1]][2]
    report.check(selector >= least, f"selector channel is {selector:.2f} um")

    # Keep-outs: no standard cell within the halo of a macro.
    halo = setting_float("MACRO_HALO") - 1e-3
    for name, component in design["components"].items():
        if name in macros:
            continue
        x0, y0 = component["x"], component["y"]
        width, height = sizes.get(component["master"], (0.0, 0.0))
        for macro, box in boxes.items():
            if x0 < box[2] + halo and x0 + width > box[0] - halo and y0 < box[3] + halo and y0 + height > box[1] - halo:
                report.check(False, f"cell {name} lies in the keep-out of {macro}")
                break


def north_order():
    order = []
    for lane in range(4):
        order += [f"req_data[{16 * lane + bit}]" for bit in range(16)] + [f"req_valid[{lane}]"]
    order.append("req_ready")
    for bus in ("grant", "map"):
        order += [f"{bus}_start"] + [f"{bus}_slot[{bit}]" for bit in range(7)]
        for lane in range(16):
            order += [f"{bus}_data[{8 * lane + bit}]" for bit in range(8)]
            order += [f"{bus}_valid[{2 * lane}]", f"{bus}_valid[{2 * lane + 1}]"]
    return order


def check_pins(design, report):
    lx, ly, ux, uy = design["die"]
    north = north_order()
    report.check(len(north) == 405, f"north order has {len(north)} pins instead of 405")
    signal = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name in north:
        pin = signal.get(name)
        if report.check(pin is not None, f"north pin {name} is missing"):
            report.check(pin["y"] is not None and abs(pin["y"] - uy) < 1.0, f"pin {name} is not on the north edge")
            report.check(pin["layer"] == setting("PIN_LAYER_NORTH"), f"pin {name} is not on {setting('PIN_LAYER_NORTH')}")
    placed = [signal[n]["x"] for n in north if n in signal and signal[n]["x"] is not None]
    report.check(all(a < b for a, b in zip(placed, placed[1:])), "north pins are not in the abutment order")
    for name, pin in signal.items():
        if name in north:
            continue
        report.check(pin["x"] is not None and abs(pin["x"] - lx) < 1.0, f"pin {name} is not on the west edge")
        report.check(pin["layer"] == setting("PIN_LAYER_WEST"), f"pin {name} is not on {setting('PIN_LAYER_WEST')}")


def check_chains(design, report):
    components = design["components"]
    flops = {n for n, c in components.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    excluded = setting("SCAN_EXCLUDE").split()
    no_tail = setting("SCAN_NO_TAIL").split()
    for name in plain:
        report.check(any(fnmatch.fnmatchcase(name, p) for p in excluded), f"register {name} is not a scan flop")

    qn_net = {}
    for net, record in design["nets"].items():
        for inst, pin in record["connections"]:
            if inst in flops and pin == "QN":
                qn_net[inst] = net

    seen = set()
    lengths = []
    chains = int(setting("SCAN_CHAINS"))
    for chain in range(chains):
        net = port_net(design, f"scan_in[{chain}]")
        if not report.check(net is not None, f"scan_in[{chain}] has no net"):
            continue
        length = 0
        last = None
        while True:
            loads = [inst for inst, pin in through_buffers(design, net) if pin == "SI" and inst in flops]
            if not loads:
                break
            if not report.check(len(loads) == 1, f"net {net} feeds {len(loads)} scan inputs"):
                break
            last = loads[0]
            if not report.check(last not in seen, f"flop {last} is on a chain twice"):
                break
            seen.add(last)
            length += 1
            net = qn_net.get(last)
        lengths.append(length)
        report.check(("PIN", f"scan_out[{chain}]") in through_buffers(design, net),
                     f"chain {chain} does not end at scan_out[{chain}]")
        if last is not None:
            report.check(not any(fnmatch.fnmatchcase(last, p) for p in no_tail),
                         f"chain {chain} ends on synchronizer first stage {last}")

    missing = flops - seen
    report.check(not missing, f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[:3]}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check(spread <= 0.10, f"chains range from {min(lengths)} to {max(lengths)} flops")
        print(f"chains: {len(lengths)} of {min(lengths)} to {max(lengths)} flops, {len(seen)} in all")
    report.check(len(lengths) == chains and min(lengths or [0]) > 0, f"{chains} chains expected, lengths {lengths}")


def port_net(design, port):
    for net, record in design["nets"].items():
        if ("PIN", port) in record["connections"]:
            return net
    return None


def through_buffers(design, net, depth=8):
    # Loads of a net, looking through the buffers and inverters that repair
    # may have put on it.
    components = design["components"]
    loads = []
    frontier = {net}
    for _ in range(depth):
        following = set()
        for current in frontier:
            for inst, pin in design["nets"].get(current, {"connections": []})["connections"]:
                master = components.get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(("BUF", "INV", "HB")):
                    following.add(design["outputs"].get(inst))
                else:
                    loads.append((inst, pin))
        frontier = following - {None}
        if not frontier:
            break
    return loads


def check_layers(design, report):
    top = setting("MAX_ROUTING_LAYER")
    report.check(top == "M7", f"signal routing reaches {top}, not M7")
    limit = LAYER_ORDER.index(top)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        report.check(LAYER_ORDER.index(pin["layer"]) <= limit, f"pin {name} is on {pin['layer']}")
    for name, record in design["nets"].items():
        for layer in record["layers"]:
            if layer in LAYER_ORDER:
                report.check(LAYER_ORDER.index(layer) <= limit, f"net {name} is routed on {layer}")
    report.check({"M8", "M9"} <= design["special_layers"], "the supply mesh has no M8 and M9 straps")


# Die edges in DEF units and the supply clearance from them
def die_edges(design):
    units = design["units"]
    lx, ly, ux, uy = (round(v * units) for v in design["die"])
    return lx, ly, ux, uy, round(setting_float("EDGE_CLEARANCE") * units)


def check_supply_edges(design, report):
    units = design["units"]
    lx, ly, ux, uy, clearance = die_edges(design)
    insets = []
    for net in ("VDD", "VSS"):
        for layer in ("M8", "M9"):
            shapes = [s for s in design["supply"].get(net, []) if s[0] == layer]
            report.check(shapes, f"{net} has no {layer} shapes")
            inset = [min(s[2] - lx, s[3] - ly, ux - s[4], uy - s[5]) for s in shapes]
            insets += inset
            close = [s for s, distance in zip(shapes, inset) if distance < clearance]
            if close:
                x0, y0, x1, y1 = (v / units for v in close[0][2:])
                report.check(False, f"{len(close)} {net} {layer} shapes come closer than "
                                    f"{clearance / units:g} um to the die edge, such as the {close[0][1]} "
                                    f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")

    # Edge straps, listed from the die edge inwards
    mesh_width = setting_float("MESH_WIDTH_M9")
    width = round(mesh_width * units)
    spacing = round((setting_float("MESH_PITCH") / 2 - mesh_width) * units)
    wanted = [("west", net, lx + clearance + index * (width + spacing))
              for index, net in enumerate(setting("EDGE_NETS_WEST").split())]
    wanted += [("east", net, ux - clearance - width - index * (width + spacing))
               for index, net in enumerate(setting("EDGE_NETS_EAST").split())]
    found = 0
    for side, net, x0 in wanted:
        spans = m9_straps(design["supply"].get(net, [])).get(("x", x0, x0 + width), [])
        found += report.check(any(start <= ly + clearance and end >= uy - clearance for start, end in spans),
                              f"{side} edge strap of {net} does not run from {(ly + clearance) / units:.3f} to "
                              f"{(uy - clearance) / units:.3f} um at x {x0 / units:.3f} um")

    if insets:
        print(f"supply edges: M8 and M9 of VDD and VSS come to {min(insets) / units:.3f} um from the die edge "
              f"({clearance / units:g} um required), {found} of {len(wanted)} edge straps in place ("
              + ", ".join(f"{net} at x {x0 / units:.3f}" for side, net, x0 in wanted) + " um)")


# Collinear M9 wire pieces merged into straps, keyed by axis and the strap's
# two sides, each strap a list of (start, end) spans along it
def m9_straps(shapes):
    pieces = {}
    for layer, kind, x0, y0, x1, y1 in shapes:
        if layer != "M9" or kind == "via":
            continue
        if y1 - y0 >= x1 - x0:
            pieces.setdefault(("x", x0, x1), []).append((y0, y1))
        else:
            pieces.setdefault(("y", y0, y1), []).append((x0, x1))
    straps = {}
    for key, spans in pieces.items():
        merged = []
        for start, end in sorted(spans):
            if merged and start <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], end))
            else:
                merged.append((start, end))
        straps[key] = merged
    return straps


# First stretch of start to end that the spans leave open, or None
def first_gap(spans, start, end):
    reach = start
    for low, high in sorted(spans):
        if low > reach:
            return reach, min(low, end)
        reach = max(reach, high)
        if reach >= end:
            return None
    return (reach, end) if reach < end else None


def check_supply_pins(design, report):
    units = design["units"]
    total = covered = 0
    for net in ("VDD", "VSS"):
        pin_rects = [r[1:] for r in design["supply_pins"].get(net, []) if r[0] == "M9"]
        report.check(pin_rects, f"the {net} pin has no M9 rectangles")
        straps = m9_straps(design["supply"].get(net, []))
        report.check(straps, f"{net} has no M9 straps")
        bare = []
        for (axis, side0, side1), spans in straps.items():
            if axis == "x":
                along = [(r[1], r[3]) for r in pin_rects if r[0] <= side0 and r[2] >= side1]
            else:
                along = [(r[0], r[2]) for r in pin_rects if r[1] <= side0 and r[3] >= side1]
            for start, end in spans:
                total += 1
                gap = first_gap(along, start, end)
                if gap:
                    bare.append((axis, (side0 + side1) / 2, gap))
                else:
                    covered += 1
        if bare:
            axis, centre, (start, end) = bare[0]
            across = "y" if axis == "x" else "x"
            report.check(False, f"{len(bare)} M9 {net} straps run outside the supply pin, such as the strap at "
                                f"{axis} {centre / units:.3f} um from {across} {start / units:.3f} "
                                f"to {end / units:.3f} um")
    print(f"supply pins: {covered} of {total} M9 straps of VDD and VSS lie in their pins over their whole length")


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# Each copy names the failure that it must raise.
def broken_copies(text, netlist):
    # Two north pins trade places.
    first, second = "req_data[0]", "req_data[1]"
    places = {}
    for name in (first, second):
        match = re.search(rf"- {re.escape(name)} \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
        places[name] = match
    if all(places.values()):
        swapped = text
        a, b = places[first], places[second]
        spans = sorted([(a.start(1), a.end(1), b.group(1)), (b.start(1), b.end(1), a.group(1))], reverse=True)
        for start, end, value in spans:
            swapped = swapped[:start] + value + swapped[end:]
        yield "north pins out of order", "north pins are not in the abutment order", swapped, netlist

    # A map bank turns its pins away from its egress bank.
    match = re.search(r"(- \S+\s+fakeram_256x128\s+\+ (?:FIXED|FIRM) \( -?\d+ -?\d+ \) )N ;", text)
    if match:
        yield "map bank turned", "does not face west", text[:match.end(1)] + "FN ;" + text[match.end():], netlist

    # One scan input is cut from its chain.
    match = re.search(r"\( (\S+) SI \)", text)
    if match:
        yield "chain cut", "does not end at scan_out", text[:match.start()] + text[match.end():], netlist

    # The die shrinks by a row and eight sites, as a floorplan sized from
    # another netlist would.
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        lx, ly, ux, uy = (int(v) for v in match.groups())
        moved = f"DIEAREA ( {lx} {ly} ) ( {ux - round(0.432 * units)} {uy - round(0.27 * units)} )"
        yield "die moved", "is not the frozen", text[:match.start()] + moved + text[match.end():], netlist

    # An M9 supply strap is carried on to the south die edge.
    die = re.search(r"DIEAREA \( -?\d+ (-?\d+) \)", text)
    special = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS", text, re.S | re.M)
    strap_pattern = re.compile(r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \1 (-?\d+) \)")
    strap = special and strap_pattern.search(text, special.start(), special.end())
    if die and strap:
        end = 2 if int(strap.group(2)) <= int(strap.group(3)) else 3
        moved = text[:strap.start(end)] + die.group(1) + text[strap.end(end):]
        yield "strap on the die edge", "to the die edge", moved, netlist

    # One M9 rectangle drops out of the VDD pin.
    pins = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.S | re.M)
    pin_pattern = re.compile(r"^\s*- \S+ \+ NET VDD .*?;", re.S | re.M)
    rect_pattern = re.compile(r"\n\s*\+ LAYER M9 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)")
    pin = pins and pin_pattern.search(text, pins.start(), pins.end())
    rect = pin and rect_pattern.search(text, pin.start(), pin.end())
    if rect:
        yield "pin rectangle removed", "outside the supply pin", text[:rect.start()] + text[rect.end():], netlist

    # A tenth of the cells are written twice, as by a synthesis that grew.
    cells = list(re.finditer(r"^  (\w+_ASAP7_75t_\w+) (\S+)(\s+\(.*?^  \);\n)", netlist, re.S | re.M))
    if cells and "endmodule" in netlist:
        copies = "".join(f"  {m.group(1)} {m.group(2)}_copy{m.group(3)}" for m in cells[::10])
        end = netlist.rindex("endmodule")
        yield "netlist grown", "starting utilization", text, netlist[:end] + copies + netlist[end:]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run_checks(def_path, sizes, synth_area):
    design = read_def(def_path)
    report = Report()
    core = check_outline(design, sizes, synth_area, report)
    check_macros(design, sizes, core, report)
    check_pins(design, report)
    check_chains(design, report)
    check_layers(design, report)
    check_supply_edges(design, report)
    check_supply_pins(design, report)
    return report


def synthesized_area(netlist, sizes):
    area = 0.0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.M):
        width, height = sizes[master]
        area += width * height
    return area


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--broken-copy", action="store_true",
                        help="run on damaged copies of the DEF and pass only if every copy fails")
    args = parser.parse_args()

    lefs = setting("SC_LEF").split() + setting("MACRO_LEF").split()
    sizes = read_lef_sizes(lefs)
    netlist = open(args.netlist).read()

    if not args.broken_copy:
        report = run_checks(args.def_file, sizes, synthesized_area(netlist, sizes))
        for failure in report.failures[:40]:
            print(f"FAIL {failure}")
        if report.failures:
            print(f"check_floorplan: {len(report.failures)} failures")
            return 1
        print("check_floorplan: all floorplan and scan targets met")
        return 0

    text = open(args.def_file).read()
    copies = list(broken_copies(text, netlist))
    if len(copies) != 7:
        print(f"check_floorplan: only {len(copies)} of 7 broken copies could be made")
        return 1
    caught = 0
    for label, expected, broken, broken_netlist in copies:
        with tempfile.NamedTemporaryFile("w", suffix=".def") as handle:
            handle.write(broken)
            handle.flush()
            report = run_checks(handle.name, sizes, synthesized_area(broken_netlist, sizes))
        matching = [f for f in report.failures if expected in f]
        if matching:
            caught += 1
            print(f"broken copy ({label}) fails as it must: {matching[0]}")
        elif report.failures:
            print(f"broken copy ({label}) fails, but not on its own fault: {report.failures[0]}")
        else:
            print(f"broken copy ({label}) passed the checks")
    return 0 if caught == len(copies) else 1


if __name__ == "__main__":
    sys.exit(main())
