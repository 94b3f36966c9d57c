#!/usr/bin/env python3
# ============================================================================
# make_case.py    placed DEF with scan_en moved to the north edge
# ============================================================================

import re
import sys


def main(source, target):
    with open(source) as stream:
        text = stream.read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"{source}: no DIEAREA")
    x1, y1, x2, y2 = map(int, die.groups())

    # Only this pin moves, so the check must fail on it alone
    pin = re.compile(r"(- scan_en \+ NET scan_en .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)", re.S)
    moved, count = pin.subn(lambda m: f"{m.group(1)}{(x1 + x2) // 2} {y2}{m.group(4)}S{m.group(6)}", text)
    if count != 1:
        sys.exit(f"{source}: found {count} placed scan_en pins, expected 1")

    with open(target, "w") as stream:
        stream.write(moved)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py PLACED.def OUT.def")
    main(sys.argv[1], sys.argv[2])
