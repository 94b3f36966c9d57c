#!/usr/bin/env python3
# ============================================================================
# picture.py    layout picture of a metal-only change, spares and wires marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--used", required=True, help="connection list; its spare cells are marked")
parser.add_argument("--nets", required=True, help="nets the change rerouted, one a line")
parser.add_argument("--out", required=True)
parser.add_argument("--window", help="x1,y1,x2,y2 in um; the whole die by default")
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

# ---------------------------------------------------------------- inputs
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

used = set()
for line in open(args.used).readlines()[1:]:
    cell = line.split(",")[0]
    if cell.startswith("spare_"):
        used.add(cell)
rerouted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}

# ---------------------------------------------------------------- layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fayette_lin")
die_layer = layout.layer(0, 0)
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
spare_layer = layout.layer(3, 0)
used_layer = layout.layer(4, 0)
wire_layer = layout.layer(5, 0)

section = None
net = None
units = 1000
point = None
wires = 0
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        top.shapes(die_layer).insert(db.Box(*[n * 1000 // units for n in numbers[:4]]))
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
        section = None
    elif section == "COMPONENTS" and words[0] == "-" and "(" in words:
        name, master = words[1].replace("\\", ""), words[2]
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        i = words.index("(")
        x, y = int(words[i + 1]) * 1000 // units, int(words[i + 2]) * 1000 // units
        width, height = sizes[master]
        if words[i + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        if name in used:
            # used spares are drawn larger, so that single cells show
            top.shapes(used_layer).insert(box.enlarged(500, 500))
        elif name.startswith("spare_"):
            top.shapes(spare_layer).insert(box)
        elif master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)
    elif section == "NETS":
        if words[0] == "-":
            net = words[1].replace("\\", "")
            point = None
        if net not in rerouted:
            continue
        # each wire segment of a rerouted net, drawn as a path on one layer
        coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
        if "ROUTED" in words or "NEW" in words:
            point = None
        for x_text, y_text in coordinates:
            x = point[0] if x_text == "*" else int(x_text) * 1000 // units
            y = point[1] if y_text == "*" else int(y_text) * 1000 // units
            if point is not None and (x, y) != point:
                top.shapes(wire_layer).insert(db.Path([db.Point(*point), db.Point(x, y)], 250))
                wires += 1
            point = (x, y)

# ---------------------------------------------------------------- view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for source, color, pattern in (("1/0", 0xc8c8c8, 0), ("2/0", 0x6f7f96, 0), ("3/0", 0x8fb8de, 0),
                               ("5/0", 0x1f3fbf, 0), ("4/0", 0xd62728, 0), ("0/0", 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
if args.window:
    x1, y1, x2, y2 = (float(value) for value in args.window.split(","))
    box = db.DBox(x1, y1, x2, y2)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height + 20)
print(f"picture: {args.out}, {len(used)} used spares and {wires} wire segments of {len(rerouted)} nets marked")
