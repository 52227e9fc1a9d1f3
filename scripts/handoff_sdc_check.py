#!/usr/bin/env python3
"""Holds a level's stand-alone hand-off constraints against the project's constraints they came from,
on the same layout, mode and corner: the slack at each port under each (port, direction, setup,
hold; from flow/common/handoff_constraints.tcl).

Data inputs must agree within --tolerance, since their budgets carry the reference register's clock
arrival exactly. Outputs and clock ports may read less slack, by the common-path credit that the
reference register shared with the launching one, but never more than --tolerance above the project's.
A port timed under one file and not the other fails.
"""
import argparse
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        sys.exit(f"handoff_sdc_check: no ports in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--project", required=True)
    parser.add_argument("--alone", required=True)
    parser.add_argument("--clocks", required=True, help="clock ports, comma-separated")
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    project = read(args.project)
    alone = read(args.alone)
    clocks = set(args.clocks.split(","))
    failures = []
    compared = 0
    credit = 0.0
    if set(project) != set(alone):
        failures.append(f"port lists differ: {sorted(set(project) ^ set(alone))[:10]}")
    for port in sorted(set(project) & set(alone)):
        for kind in ("setup", "hold"):
            a, b = project[port][kind], alone[port][kind]
            if ("INF" in a) != ("INF" in b):
                failures.append(f"{port} {kind}: {a} under the project's constraints, {b} alone")
                continue
            if "INF" in a:
                continue
            difference = float(b) - float(a)
            compared += 1
            if difference > args.tolerance:
                failures.append(f"{port} {kind}: {difference:+.4f} ns more slack alone")
            elif project[port]["direction"] == "input" and port not in clocks and abs(difference) > args.tolerance:
                failures.append(f"{port} {kind}: input differs by {difference:+.4f} ns")
            else:
                credit = min(credit, difference)
    if not compared:
        failures.append("no port compared")
    for failure in failures[:20]:
        print(f"handoff constraints {args.label}: FAIL {failure}")
    if failures:
        print(f"handoff constraints {args.label}: {len(failures)} failures")
        return 1
    print(f"handoff constraints {args.label}: PASS, {compared} port checks; inputs within {args.tolerance} ns, "
          f"outputs and clocks at most {-credit:.3f} ns below the project's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
