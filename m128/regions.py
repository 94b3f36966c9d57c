#!/usr/bin/env python3
# ============================================================================
# regions.py    cell area by floorplan region of a placed DEF
# ============================================================================
"""Splits the core of a placed DEF into the band below the macros and the
gaps between them above it, and prints each region's area, the area of the
standard cells placed in it and the units that fill it most.

usage: regions.py DEF LEF...
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "base"))
import spares  # noqa: E402

HALO_UM = 1.08
MARGIN_UM = 2.16
MIN_GAP_UM = 5.0


def unit_of(name):
    match = re.match(r"(g_lane\[[0-9]+\]|g_pair\[[0-9]+\]|u_[a-z0-9_]+)[./]", spares.unescape(name))
    if match:
        return match.group(1)
    for prefix in ("spare_", "hold", "clkbuf", "input", "output", "rebuffer", "split", "load_slew", "wire"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return "other"


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    try:
        masters = spares.read_lefs(sys.argv[2:])
        layout = spares.read_def(sys.argv[1])
    except spares.CheckError as error:
        print(f"regions: FAIL, {error}")
        return 1
    dbu = layout["dbu"]
    with open(sys.argv[1]) as stream:
        die = next((line for line in stream if line.startswith("DIEAREA")), "")
    corners = [int(value) / dbu for value in re.findall(r"-?[0-9]+", die)]
    if len(corners) != 4:
        print(f"regions: FAIL, no DIEAREA in {sys.argv[1]}")
        return 1

    macros, cells = [], []
    for component in layout["components"]:
        master = masters.get(component["cell"])
        if master is None or component["x"] is None:
            print(f"regions: FAIL, {component['name']} has no master or place")
            return 1
        x, y = component["x"] / dbu, component["y"] / dbu
        width, height = master["size"]
        if component["cell"].startswith(spares.MACROS):
            macros.append((x, y, x + width, y + height))
        elif not any(kind in component["cell"] for kind in spares.PHYSICAL):
            cells.append((x + width / 2, y + height / 2, width * height, unit_of(component["name"])))
    if not macros:
        print("regions: FAIL, no macro in the DEF")
        return 1

    core_x1, core_y1 = corners[0] + MARGIN_UM, corners[1] + MARGIN_UM
    core_x2, core_y2 = corners[2] - MARGIN_UM, corners[3] - MARGIN_UM
    band_top = min(macro[1] for macro in macros) - HALO_UM
    regions = [("south band", core_x1, core_y1, core_x2, band_top)]
    edges = sorted(macros)
    left = core_x1
    names = iter(["west end gap"] + [f"gap {index}" for index in range(1, len(edges))])
    for macro in edges + [(core_x2 + HALO_UM, 0, core_x2, 0)]:
        right = macro[0] - HALO_UM
        if right - left >= MIN_GAP_UM:
            regions.append((next(names), left, band_top, right, core_y2))
        left = max(left, macro[2] + HALO_UM)
    regions[-1] = ("east end gap",) + regions[-1][1:]

    print(f"{'region':14s} {'x1':>7s} {'x2':>7s} {'area um2':>9s} {'cells um2':>9s} {'density':>7s}  units")
    placed = 0.0
    for name, x1, y1, x2, y2 in regions:
        inside = [cell for cell in cells if x1 <= cell[0] < x2 and y1 <= cell[1] < y2]
        area = (x2 - x1) * (y2 - y1)
        used = sum(cell[2] for cell in inside)
        placed += used
        by_unit = {}
        for cell in inside:
            by_unit[cell[3]] = by_unit.get(cell[3], 0.0) + cell[2]
        top = ", ".join(f"{unit} {value:.0f}" for unit, value in sorted(by_unit.items(), key=lambda item: -item[1])[:5])
        print(f"{name:14s} {x1:7.2f} {x2:7.2f} {area:9.0f} {used:9.0f} {used / area:7.1%}  {top}")
    total = sum(cell[2] for cell in cells)
    print(f"cells {len(cells)}, {total:.0f} um2, {placed:.0f} um2 in the regions above")
    return 0


if __name__ == "__main__":
    sys.exit(main())
