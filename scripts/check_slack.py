#!/usr/bin/env python3
# ============================================================================
# check_slack.py    stage slack against zero and the pending list
# ============================================================================

import re
import sys
from pathlib import Path

FIGURES = {
    "setup": r"^worst slack max\s+(-?[0-9.]+)",
    "hold":  r"^worst slack min\s+(-?[0-9.]+)",
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not line.startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 4:
        print("usage: check_slack.py STAGE REPORT PENDING")
        return 2
    stage, report, pending = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if not report.exists():
        print(f"FAIL  {stage}: no report at {report}")
        return 1
    text = report.read_text()
    listed = pending_keys(pending)
    failed = False

    for kind, pattern in FIGURES.items():
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            print(f"FAIL  {stage}: no {kind} slack in {report}")
            failed = True
            continue
        slack = float(match.group(1))
        key = f"{stage}_{kind}_slack"
        if slack >= 0:
            print(f"PASS  {key} {slack:.2f} ps")
        elif key in listed:
            print(f"OPEN  {key} {slack:.2f} ps (pending)")
        else:
            print(f"FAIL  {key} {slack:.2f} ps")
            failed = True

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
