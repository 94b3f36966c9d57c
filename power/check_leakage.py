#!/usr/bin/env python3
# ============================================================================
# check_leakage.py    standard-cell leakage of a layout against its goal
# ============================================================================
"""Sums the standard-cell rows of a leakage table (vt,leakage_mW, as
power_classes.tcl writes it at TT) and fails above the goal. The SRAM row
is reported apart and is not part of the sum.

usage: check_leakage.py TABLE MAX_MW
"""

import csv
import sys

CELL_ROWS = ("R", "L", "SL")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    table, goal = sys.argv[1], float(sys.argv[2])

    try:
        with open(table, newline="") as handle:
            rows = list(csv.DictReader(handle))
        by_vt = {row["vt"]: float(row["leakage_mW"]) for row in rows}
    except (OSError, KeyError, ValueError) as error:
        print(f"check_leakage: FAIL, cannot read {table}: {error}")
        return 1

    missing = [vt for vt in CELL_ROWS + ("SRAM",) if vt not in by_vt]
    unknown = [vt for vt in by_vt if vt not in CELL_ROWS + ("SRAM",)]
    if missing or unknown:
        print(f"check_leakage: FAIL, {table} lacks rows {missing} or has unknown rows {unknown}")
        return 1

    cells = sum(by_vt[vt] for vt in CELL_ROWS)
    verdict = "pass" if cells <= goal else "FAIL"
    print(f"{verdict} standard-cell leakage at TT {cells:.4f} mW (goal {goal:.2f} mW; "
          + ", ".join(f"{vt} {by_vt[vt]:.4f}" for vt in CELL_ROWS)
          + f"), SRAMs {by_vt['SRAM']:.4f} mW apart")
    return 0 if cells <= goal else 1


if __name__ == "__main__":
    sys.exit(main())
