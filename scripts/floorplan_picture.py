#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_picture.py
# Small floorplan picture from the final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Macro roles by instance name, with their fill colours
ROLES = [
    (r"u_demand_ram", "demand", 0xE0A030),
    (r"g_ingress", "ingress", 0x40A0E0),
    (r"g_egress", "egress", 0x50C060),
    (r"g_map", "map", 0xC060C0),
]

# Pin groups by port name, with their colours
PIN_GROUPS = [
    (r"^req_", 0xFF4040),
    (r"^grant_", 0xFFD040),
    (r"^map_", 0x40FFFF),
    (r"^axi_", 0xFF80FF),
    (r"", 0xFFFFFF),
]

CELL_COLOUR = 0x808080
OUTLINE_COLOUR = 0xC0C0C0


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    macros = []
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF size for {master}")
        x = float(place.group(1)) / units
        y = float(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("fake"):
            macros.append((name.replace("\\", ""), box))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            cells.append(box)

    pins = []
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, _, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if place and "+ USE SIGNAL" in rest or place and "+ USE CLOCK" in rest:
            pins.append((name, float(place.group(1)) / units, float(place.group(2)) / units))
    if not cells or not macros or not pins:
        sys.exit("floorplan_picture: the DEF has no placed cells, macros or pins")
    return die, cells, macros, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    die, cells, macros, pins = read_def(args.def_file, lef_sizes(args.lef))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {}

    def layer(key, colour, fill=True):
        if key not in layers:
            layers[key] = (layout.layer(len(layers) + 1, 0), colour, fill)
        return layers[key][0]

    def box(values):
        return db.DBox(*values)

    # die, standard cells, macros and pins, in drawing order
    top.shapes(layer("die", OUTLINE_COLOUR, False)).insert(box(die))
    cell_layer = layer("cells", CELL_COLOUR)
    for values in cells:
        top.shapes(cell_layer).insert(box(values))

    labels = []
    for name, values in macros:
        for pattern, role, colour in ROLES:
            if re.search(pattern, name):
                top.shapes(layer(role, colour)).insert(box(values))
                index = re.search(r"\[(\d+)\]", name)
                labels.append((role + (" " + index.group(1) if index else ""), values))
                break
        else:
            sys.exit(f"floorplan_picture: macro {name} has no role")

    size = 1.2
    for name, x, y in pins:
        for pattern, colour in PIN_GROUPS:
            if re.search(pattern, name):
                top.shapes(layer(pattern or "other", colour)).insert(
                    db.DBox(x - size, y - size, x + size, y + size))
                break

    # labels over the macros, read upwards
    label_layer = layer("labels", 0x000000)
    for label, values in labels:
        text = db.DText(label, db.DTrans(db.DTrans.R90, values[2] - 1.2, values[1] + 2.0))
        text.size = 4.5
        top.shapes(label_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", "5")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for key, (number, colour, fill) in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(number).layer}/0"
        properties.fill_color = colour
        macro = key in [role for _, role, _ in ROLES]
        properties.frame_color = 0x000000 if macro else colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
    height = int(args.width * (die[3] - die[1] + 8) / (die[2] - die[0] + 8))
    view.save_image(args.out, args.width, height)
    print(f"floorplan_picture: {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {args.out}")


if __name__ == "__main__":
    main()
