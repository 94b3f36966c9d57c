#!/usr/bin/env python3
# ============================================================================
# make_case.py    netlist with every RVT cell swapped to SLVT
# ============================================================================

import re
import sys


def main(source, target):
    with open(source) as stream:
        text = stream.read()

    # Only instance lines change: a cell name starts the line
    swapped, count = re.subn(r"^(\s*\w+)_ASAP7_75t_R(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)
    if count == 0:
        sys.exit(f"{source}: no RVT cells")

    with open(target, "w") as stream:
        stream.write(swapped)
    print(f"make_case: {count} RVT cells now SLVT -> {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py NETLIST.v OUT.v")
    main(sys.argv[1], sys.argv[2])
