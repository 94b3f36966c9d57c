#!/usr/bin/env python3
# ============================================================================
# make_case.py    DEF cut off halfway through its components
# ============================================================================

import sys


def main(source, target):
    with open(source) as stream:
        lines = stream.readlines()

    start = next((i for i, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"{source}: no COMPONENTS section")

    # A copy cut short, as a run that died while writing would leave it
    with open(target, "w") as stream:
        stream.writelines(lines[:(start + end) // 2])
    print(f"make_case: {source} cut at line {(start + end) // 2} -> {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py LAYOUT.def OUT.def")
    main(sys.argv[1], sys.argv[2])
