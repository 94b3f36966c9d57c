#!/usr/bin/env python3
# ============================================================================
# cell_models.py    kit cell models for every threshold voltage
# ============================================================================

import argparse
import glob
import os
import re
import sys

# The kit models its R cells only. The L and SL cells differ from them in
# timing alone, so their models are the R ones renamed.
VT_TAGS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4",
            "DECAPx6", "DECAPx10")

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_dir", help="folder of the kit's R cell models")
    parser.add_argument("output", help="Verilog file to write")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit_dir, "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        sys.exit(f"cell_models: no asap7sc7p5t_*_RVT_*.v in {args.kit_dir}")

    primitives = {}
    modules = {}
    for path in sources:
        with open(path) as stream:
            text = stream.read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    if "DFFHQNx1" not in modules or "ICGx1" not in modules or "SDFHx1" not in modules:
        sys.exit("cell_models: the kit's models lack DFFHQNx1, ICGx1 or SDFHx1")

    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    lines.append("")
    for tag in VT_TAGS:
        for base, body in modules.items():
            lines.append("`celldefine")
            lines.append(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{tag}", 1))
            lines.append("`endcelldefine")
        for base in PHYSICAL:
            if base not in modules:
                lines.append(f"module {base}_ASAP7_75t_{tag};\nendmodule")
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(VT_TAGS)} threshold voltages, "
          f"{len(primitives)} primitives -> {args.output}")


if __name__ == "__main__":
    main()
