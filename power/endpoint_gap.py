#!/usr/bin/env python3
# ============================================================================
# endpoint_gap.py    flow's slack against sign-off's, by endpoint
# ============================================================================
"""Compares the flow's setup slack of each endpoint (a table from
endpoint_slacks.tcl, in ps) with sign-off's for the same endpoint (its
timing facts of one mode and corner, in ns), or with --hold their hold
slacks. Prints the gap (flow less
sign-off) over sign-off's worst endpoints and over the endpoints that the
flow reads within a window of its worst, and the largest gaps in full.

usage: endpoint_gap.py [--hold] FLOW_TABLE SIGNOFF_FACTS [WORST_COUNT [WINDOW_PS]]
"""

import csv
import statistics
import sys


def flow_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "slack_ps" not in rows[0]:
        raise ValueError(f"{path} holds no endpoint slacks")
    return {row["endpoint"]: row for row in rows}


def signoff_slacks(path, check):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] != check:
                continue
            endpoint, slack = fields[5], float(fields[4]) * 1000.0
            if endpoint not in slacks or slack < slacks[endpoint]:
                slacks[endpoint] = slack
    if not slacks:
        raise ValueError(f"{path} holds no {check[2]} slacks")
    return slacks


def summary(label, gaps):
    ordered = sorted(gaps)
    high = ordered[min(len(ordered) - 1, int(0.99 * len(ordered)))]
    print(f"{label}: {len(gaps)} endpoints, gap median {statistics.median(ordered):+.2f} ps, "
          f"99% at or below {high:+.2f} ps, largest {ordered[-1]:+.2f} ps, smallest {ordered[0]:+.2f} ps")


def main():
    arguments = sys.argv[1:]
    check = ["slack", "max", "setup"]
    if arguments[:1] == ["--hold"]:
        arguments = arguments[1:]
        check = ["slack", "min", "hold"]
    if len(arguments) not in (2, 3, 4):
        print(__doc__.strip().splitlines()[-1])
        return 2
    worst_count = int(arguments[2]) if len(arguments) > 2 else 100
    window = float(arguments[3]) if len(arguments) > 3 else 30.0
    try:
        flow = flow_slacks(arguments[0])
        signoff = signoff_slacks(arguments[1], check)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"endpoint_gap: FAIL, {error}")
        return 1

    worst = sorted(signoff, key=signoff.get)[:worst_count]
    missing = [endpoint for endpoint in worst if endpoint not in flow]
    if missing:
        print(f"endpoint_gap: FAIL, {len(missing)} of sign-off's worst endpoints are not in the flow's table "
              f"(first {missing[0]}); widen its window")
        return 1
    gaps = {endpoint: float(flow[endpoint]["slack_ps"]) - signoff[endpoint] for endpoint in worst}
    summary(f"sign-off's worst {worst_count}", list(gaps.values()))

    flow_worst = min(float(row["slack_ps"]) for row in flow.values())
    near = [endpoint for endpoint, row in flow.items()
            if float(row["slack_ps"]) <= flow_worst + window and endpoint in signoff]
    near_gaps = {endpoint: float(flow[endpoint]["slack_ps"]) - signoff[endpoint] for endpoint in near}
    summary(f"flow within {window:.0f} ps of its worst ({flow_worst:+.2f} ps)", list(near_gaps.values()))

    print("\nlargest gaps among both sets (ps): flow, sign-off, gap, endpoint, startpoint, longest net's driver")
    both = {**gaps, **near_gaps}
    for endpoint in sorted(both, key=both.get, reverse=True)[:12]:
        row = flow[endpoint]
        print(f"  {float(row['slack_ps']):7.2f} {signoff[endpoint]:7.2f} {both[endpoint]:+6.2f}  "
              f"{endpoint}  {row['startpoint']}  {row['net_driver']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
