#!/usr/bin/env python3
# ============================================================================
# picture.py    layout picture with clock gates and Vt classes marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--window", help="x1,y1,x2,y2 in um; the whole die by default")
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

# ---------------------------------------------------------------- layout
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fayette_lin")
layers = {kind: layout.layer(number, 0) for number, kind in
          enumerate(("die", "rvt", "lvt", "slvt", "macro", "gate", "spare"))}
counts = dict.fromkeys(layers, 0)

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
        top.shapes(layers["die"]).insert(db.Box(*[n * 1000 // units for n in numbers[:4]]))
    elif words[0] == "COMPONENTS":
        section = "COMPONENTS"
    elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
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
        if master.startswith("fakeram"):
            kind = "macro"
        elif master.startswith("ICG") and name.startswith("spare_"):
            kind = "spare"
        elif master.startswith("ICG"):
            # gates are drawn larger, so that single cells show
            kind = "gate"
            box = box.enlarged(600, 600)
        elif master.endswith("_SL"):
            kind = "slvt"
        elif master.endswith("_L"):
            kind = "lvt"
        else:
            kind = "rvt"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

# ---------------------------------------------------------------- view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
colors = {"rvt": 0xd0d0d0, "lvt": 0xe6b84c, "slvt": 0xd62728, "macro": 0x6f7f96,
          "spare": 0x8fb8de, "gate": 0x1f3fbf, "die": 0x000000}
for kind in ("rvt", "lvt", "slvt", "macro", "spare", "gate", "die"):
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind)}/0"
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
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
print(f"picture: {args.out}, {counts['gate']} clock gates, {counts['spare']} spare gates, "
      f"cells RVT {counts['rvt']}, LVT {counts['lvt']}, SLVT {counts['slvt']}")
