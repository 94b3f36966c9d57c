#!/usr/bin/env python3
# ============================================================================
# picture.py    placement picture of the ECO, new cells marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--added", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=1400)
args = parser.parse_args()

# ---------------------------------------------------------------- cell sizes
sizes = {}
for path in args.lef:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

added = {line.strip().replace("\\", "") for line in open(args.added) if line.strip()}

# ---------------------------------------------------------------- layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fayette_lin")
die_layer = layout.layer(0, 0)
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
new_layer = layout.layer(3, 0)

section = None
units = 1000
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    elif words[0] == "DIEAREA":
        numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
        top.shapes(die_layer).insert(db.Box(*[n * 1000 // units for n in numbers[:4]]))
    elif words[0] == "COMPONENTS":
        section = "components"
    elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
        section = None
    elif section == "components" and words[0] == "-" and "(" in words:
        name, master = words[1].replace("\\", ""), words[2]
        if re.match(r"(FILLER|DECAP|TAPCELL)", master) or master not in sizes:
            continue
        i = words.index("(")
        x, y = int(words[i + 1]) * 1000 // units, int(words[i + 2]) * 1000 // units
        width, height = sizes[master]
        orient = words[i + 4]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        if name in added:
            # marked cells are drawn larger, so that single cells show
            top.shapes(new_layer).insert(box.enlarged(600, 600))
        elif master.startswith("fakeram"):
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(cell_layer).insert(box)

# ---------------------------------------------------------------- view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for source, color, pattern in (("1/0", 0xb8b8b8, 0), ("2/0", 0x6f7f96, 0),
                               ("3/0", 0xd62728, 0), ("0/0", 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = top.bbox()
height = max(1, int(args.width * die.height() / die.width()))
view.save_image(args.out, args.width, height + 20)
print(f"picture: {args.out}, {len(added)} new cells marked")
