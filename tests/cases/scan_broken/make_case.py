#!/usr/bin/env python3
# ============================================================================
# make_case.py    netlist with one flop cut out of a scan chain
# ============================================================================

import argparse
import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    members = {}
    with open(args.chains) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, _clock, instance = line.split()
            if int(chain) == args.chain:
                members[int(position)] = instance
    if len(members) < 3:
        sys.exit(f"make_case: chain {args.chain} has {len(members)} flops")

    # The flop in the middle is skipped: the next one takes its scan input,
    # so the chain is one shorter than its list says
    middle = len(members) // 2
    with open(args.netlist) as stream:
        text = stream.read()

    def si_of(instance):
        pattern = re.compile(r"^\s*SDFH\w+\s+" + re.escape(escaped(instance)) + r"\s*\((.*?)\);", re.M | re.S)
        found = pattern.search(text)
        if not found:
            sys.exit(f"make_case: no scan flop {instance} in {args.netlist}")
        si = re.search(r"\.SI\((.*?)\)", found.group(1), re.S)
        return found, si

    skipped, skipped_si = si_of(members[middle])
    follower, follower_si = si_of(members[middle + 1])
    start = follower.start(1) + follower_si.start(1)
    end = follower.start(1) + follower_si.end(1)
    text = text[:start] + skipped_si.group(1) + text[end:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"make_case: chain {args.chain} skips {members[middle]} (position {middle}) -> {args.output}")


if __name__ == "__main__":
    main()
