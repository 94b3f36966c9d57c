#!/usr/bin/env python3
# ============================================================================
# sram_accesses.py    SRAM clock edges, reads and writes in a bench dump
# ============================================================================
"""Counts, for each SRAM of a netlist dump, the rising edges of its clock
pin and the edges at which its chip enable is high (an access) with its
write enable low (a read) or high (a write), sampled before the edge, over
the dump's window, and the core clock's rising edges over the same window. The nets come from the
sram_nets.csv that power_classes.tcl writes.

usage: sram_accesses.py SRAM_NETS_CSV VCD... > table.csv
Exit 1 if a net is not in the dump or no core clock edge is seen.
"""

import csv
import os
import sys


def unescape(name):
    return name.replace("\\", "")


def count(vcd_path, nets, clock):
    """Rising edges of each SRAM clock, with ce and we sampled before it."""
    wanted = set()
    for row in nets:
        wanted.update((row["clk_net"], row["ce_net"], row["we_net"]))
    wanted.add(clock)
    ids = {}
    scope = []
    with open(vcd_path) as vcd:
        # Header: only nets of the design's own scope (the deepest one)
        for line in vcd:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$scope":
                scope.append(parts[2])
            elif parts[0] == "$upscope":
                scope.pop()
            elif parts[0] == "$var" and len(parts) >= 5 and parts[2] == "1":
                name = unescape(parts[4])
                if name in wanted and scope and scope[-1] == "dut":
                    ids.setdefault(parts[3], []).append(name)
            elif parts[0] == "$enddefinitions":
                break
        found = {name for names in ids.values() for name in names}
        missing = sorted(wanted - found)
        if missing:
            sys.exit(f"sram_accesses: FAIL, {len(missing)} nets not in {vcd_path}, such as {missing[0]}")
        value = {name: "x" for name in wanted}
        stats = {row["sram"]: [0, 0, 0] for row in nets}
        clock_edges = 0
        by_clock = {}
        for row in nets:
            by_clock.setdefault(row["clk_net"], []).append(row)
        pending = {}

        # Changes of one time stamp take effect together, so an edge
        # samples the enables as they stood before it
        def settle():
            nonlocal clock_edges
            for name, new in pending.items():
                if not (value[name] == "0" and new == "1"):
                    continue
                if name == clock:
                    clock_edges += 1
                for row in by_clock.get(name, []):
                    s = stats[row["sram"]]
                    s[0] += 1
                    if value[row["ce_net"]] == "1":
                        if value[row["we_net"]] == "1":
                            s[2] += 1
                        else:
                            s[1] += 1
            value.update(pending)
            pending.clear()

        for line in vcd:
            if not line:
                continue
            if line[0] == "#":
                settle()
                continue
            if line[0] not in "01xXzZ":
                continue
            names = ids.get(line[1:].strip())
            if names:
                for name in names:
                    pending[name] = line[0].lower()
        settle()
    if clock_edges == 0:
        sys.exit(f"sram_accesses: FAIL, no edge of {clock} in {vcd_path}")
    return clock_edges, stats


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as f:
        nets = [{k: unescape(v) for k, v in row.items()} for row in csv.DictReader(f)]
    out = csv.writer(sys.stdout)
    out.writerow(["run", "core_clk_edges", "sram", "clock_edges", "reads", "writes",
                  "edges_per_cycle", "accesses_per_cycle"])
    for vcd in sys.argv[2:]:
        run = os.path.splitext(os.path.basename(vcd))[0]
        cycles, stats = count(vcd, nets, "core_clk")
        total = [0, 0, 0]
        for sram in sorted(stats):
            edges, reads, writes = stats[sram]
            total = [a + b for a, b in zip(total, stats[sram])]
            out.writerow([run, cycles, sram, edges, reads, writes,
                          f"{edges / cycles:.4f}", f"{(reads + writes) / cycles:.4f}"])
        out.writerow([run, cycles, "all", *total, f"{total[0] / cycles:.4f}",
                      f"{(total[1] + total[2]) / cycles:.4f}"])


if __name__ == "__main__":
    main()
