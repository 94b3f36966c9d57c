# ============================================================================
# gds.py    routed DEF merged with the cell layouts
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--top", required=True, help="name of the top cell")
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--allow-empty", default="", help="regular expression for cells that may stay empty")
parser.add_argument("--out", required=True, help="GDS to write")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the cells as ghost cells
# ----------------------------------------------------------------------------

# LEF paths are given in full, since the technology file would look for them
# beside the DEF, and a DEF read without its LEF loses its vias
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Reading a GDS into the layout fills each ghost cell of the same name
for gds in args.gds:
    layout.read(gds)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = []
for cell in result.each_cell():
    if cell.name == args.top or not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        empty.append(cell.name)

orphans = [cell.name for cell in result.each_cell()
           if cell.name != args.top and cell.parent_cells() == 0]

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------

if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")
if orphans:
    sys.exit(f"gds: {len(orphans)} cells are placed nowhere, such as {orphans[0]}")

result.write(args.out)
print(f"gds: {args.out} with {result.cells()} cells")
