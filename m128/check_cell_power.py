#!/usr/bin/env python3
# ============================================================================
# check_cell_power.py    full-load standard-cell power against its goal
# ============================================================================
"""Sums the workload column of a power class table (power_classes.csv, as
power_classes.tcl writes it at TT) over every class but the SRAMs and
fails above the goal.

usage: check_cell_power.py TABLE MAX_MW
"""

import csv
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    table, goal = sys.argv[1], float(sys.argv[2])

    try:
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
        power = {row["class"]: float(row["workload_mW"]) for row in rows}
    except (OSError, KeyError, ValueError) as error:
        print(f"check_cell_power: FAIL, cannot read {table}: {error}")
        return 1

    if "sram" not in power or len(power) < 10:
        print(f"check_cell_power: FAIL, {table} has no SRAM row or too few classes ({len(power)})")
        return 1

    cells = sum(value for name, value in power.items() if name != "sram")
    verdict = "pass" if cells <= goal else "FAIL"
    print(f"{verdict} standard-cell power at full load, TT {cells:.3f} mW (goal {goal:.2f} mW), "
          f"SRAMs {power['sram']:.3f} mW apart")
    return 0 if cells <= goal else 1


if __name__ == "__main__":
    sys.exit(main())
