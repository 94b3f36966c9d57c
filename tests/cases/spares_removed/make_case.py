#!/usr/bin/env python3
# ============================================================================
# make_case.py    DEF with the spares of one x range removed
# ============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--x1", type=float, default=150.0)
    parser.add_argument("--x2", type=float, default=250.0)
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.readlines()

    units = next((line.split() for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"make_case: no UNITS in {args.source}")
    dbu = int(units[3])

    def section(name):
        start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
        end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
        if start is None or end is None:
            sys.exit(f"make_case: no {name} section in {args.source}")
        return start, end

    # Components
    start, end = section("COMPONENTS")
    kept, removed, statement = [], set(), []
    for line in lines[start + 1:end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = "".join(statement).split()
        location = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", "".join(statement))
        if words[1].startswith("spare_") and location and args.x1 <= int(location.group(1)) / dbu <= args.x2:
            removed.add(words[1])
        else:
            kept.extend(statement)
        statement = []
    if not removed:
        sys.exit(f"make_case: no spare between x = {args.x1:g} and {args.x2:g} um in {args.source}")
    count = int(lines[start].split()[1])
    components = [f"COMPONENTS {count - len(removed)} ;\n"] + kept

    # Nets
    # Only the connections ahead of the first '+' are edited, because the
    # routing points after it read like connections too
    net_start, net_end = section("NETS")
    nets, dropped, statement = [], 0, []
    for line in lines[net_start + 1:net_end]:
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        head, plus, tail = text.partition(" + ")
        if not plus:
            head, tail = text.rstrip().rstrip(";"), " ;\n"
        before = CONNECTION.findall(head)
        after = [pair for pair in before if pair[0] not in removed]
        if len(after) < len(before):
            if not after:
                dropped += 1
                statement = []
                continue
            name = head.split()[1]
            pairs = " ".join(f"( {inst} {pin} )" for inst, pin in after)
            text = f"    - {name} {pairs}" + (plus + tail if plus else tail)
        nets.append(text)
        statement = []
    net_count = int(lines[net_start].split()[1])
    nets = [f"NETS {net_count - dropped} ;\n"] + nets

    with open(args.target, "w") as stream:
        stream.writelines(lines[:start])
        stream.writelines(components)
        stream.writelines(lines[end:net_start])
        stream.writelines(nets)
        stream.writelines(lines[net_end:])
    print(f"make_case: {len(removed)} spares between x = {args.x1:g} and {args.x2:g} um removed, "
          f"{dropped} nets left empty dropped -> {args.target}")


if __name__ == "__main__":
    main()
