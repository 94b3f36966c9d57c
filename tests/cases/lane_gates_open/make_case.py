#!/usr/bin/env python3
# ============================================================================
# make_case.py    netlist with the lane stage clock gates held open
# ============================================================================

import re
import sys

# Stage registers of a lane carry no state between beats, so the design
# still works with their gates open and only its power shows the fault
STAGE_GATE = re.compile(r"^\\g_lane\[\d+\]\.u_lane\.(g_stage|u_root\.g_step)\[\d+\]\.u_gate\.")


def main(source, target):
    with open(source) as stream:
        text = stream.read()

    # Names and nets stay as they are, so the activity still fits the layout
    gate = re.compile(r"^(\s*ICG\w+\s+(\\\S+|\w+)\s*\(.*?)\.ENA\(\s*[^()]*?\s*\)(.*?\);)", re.M | re.S)
    opened = 0

    def hold_open(match):
        nonlocal opened
        if not STAGE_GATE.match(match.group(2)):
            return match.group(0)
        opened += 1
        return f"{match.group(1)}.ENA(1'b1){match.group(3)}"

    text = gate.sub(hold_open, text)
    if opened == 0:
        sys.exit(f"{source}: no lane stage clock gates")

    with open(target, "w") as stream:
        stream.write(text)
    print(f"make_case: {opened} lane stage clock gates held open -> {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py NETLIST.v OUT.v")
    main(sys.argv[1], sys.argv[2])
