#!/usr/bin/env python3
# ============================================================================
# picture.py    repaired layout with the row controller marked
# ============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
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

# ---------------------------------------------------------------- layout
LANE_COLORS = (0xe41a1c, 0xff7f00, 0xe6c700, 0x4daf4a, 0x17becf, 0x377eb8, 0x984ea3, 0xf781bf)
kinds = ["die", "other", "map", "fifo", "csr"] + [f"lane{lane}" for lane in range(8)] + ["rows", "macro", "gate", "text"]
colors = {"die": 0x000000, "other": 0xd8d8d8, "map": 0x8c564b, "fifo": 0x7f7f7f, "csr": 0xbcbd22,
          "rows": 0x000000, "macro": 0x6f7f96, "gate": 0x6a3d9a, "text": 0x000000}
colors.update({f"lane{lane}": color for lane, color in enumerate(LANE_COLORS)})

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fayette_lin")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds)}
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
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        lane = re.match(r"g_lane\[([0-9])\]", name)
        if master.startswith("fakeram"):
            kind = "macro"
            slot = re.search(r"g_slot\[([0-9])\]\.g_sram\[([0-9])\]", name)
            if slot:
                label = db.Text(f"slot {slot.group(1)}, SRAM {slot.group(2)}",
                                db.Trans(db.Trans.R90, box.center().x, box.center().y))
                top.shapes(layers["text"]).insert(label)
        elif master.startswith("ICG") and not name.startswith("spare_"):
            kind = "gate"
            box = box.enlarged(500, 500)
        elif name.startswith("u_row_control"):
            kind = "rows"
        elif lane:
            kind = f"lane{lane.group(1)}"
        elif name.startswith("u_map_buffer"):
            kind = "map"
        elif name.startswith("u_output_fifo"):
            kind = "fifo"
        elif name.startswith("u_csr_regs"):
            kind = "csr"
        else:
            kind = "other"
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

# ---------------------------------------------------------------- view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "1")
view.set_config("default-text-size", "2.4")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for kind in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index(kind)}/0"
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height + 20)
print(f"picture: {args.out}, {counts['macro']} macros, {counts['gate']} clock gates, "
      f"{counts['rows']} row controller cells, "
      + ", ".join(f"lane {lane} {counts[f'lane{lane}']}" for lane in range(8)))
