#!/usr/bin/env python3
# ============================================================================
# make_case.py    netlist with the clock gates of three lanes bypassed
# ============================================================================

import re
import sys

LANES = ("g_lane[0].", "g_lane[1].", "g_lane[2].")


def main(source, target):
    with open(source) as stream:
        text = stream.read()

    # Each gate becomes a buffer under the same name, so the flops behind it
    # are clocked straight from the port
    gate = re.compile(r"^(\s*)ICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    bypassed = 0

    def bypass(match):
        nonlocal bypassed
        indent, name, body = match.groups()
        if not name.lstrip("\\").startswith(LANES):
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", body, re.S))
        bypassed += 1
        return f"{indent}BUFx2_ASAP7_75t_R {name} (\n    .A({pins['CLK']} ),\n    .Y({pins['GCLK']} )\n  );"

    text = gate.sub(bypass, text)
    if bypassed == 0:
        sys.exit(f"{source}: no clock gates in lanes 0 to 2")

    with open(target, "w") as stream:
        stream.write(text)
    print(f"make_case: {bypassed} clock gates bypassed -> {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: make_case.py NETLIST.v OUT.v")
    main(sys.argv[1], sys.argv[2])
