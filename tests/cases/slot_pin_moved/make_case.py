#!/usr/bin/env python3
# ============================================================================
# make_case.py    final DEF with cal_tuser[0] two tracks east
# ============================================================================

import re
import sys


def main(source, target):
    with open(source) as stream:
        text = stream.read()

    # Only this pin moves, along its own edge, so the check must fail on it alone
    pin = re.compile(r"(- cal_tuser\[0\] \+ NET cal_tuser\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) N ;)", re.S)
    moved, count = pin.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + 128}{m.group(3)}", text)
    if count != 1:
        sys.exit(f"{source}: found {count} placed cal_tuser[0] pins, expected 1")

    with open(target, "w") as stream:
        stream.write(moved)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py FINAL.def OUT.def")
    main(sys.argv[1], sys.argv[2])
