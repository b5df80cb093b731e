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
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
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
    return {"units": units, "die": die, "components": components, "pins": pins,
            "nets": nets, "outputs": outputs, "special_layers": special_layers}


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
    if len(copies) != 5:
        print(f"check_floorplan: only {len(copies)} of 5 broken copies could be made")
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
