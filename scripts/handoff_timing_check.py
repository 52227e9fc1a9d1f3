#!/usr/bin/env python3
"""Holds a level's timing model against the level's own timing at one corner.

--model is the slack at each port with the model timed alone under the hand-off constraints' port
budgets (scripts/handoff_readback.tcl). The reference is either --final, the same table for the
level's final netlist and parasitics under the same constraints (flow/common/handoff_constraints.tcl),
where every port must agree within --tolerance; or --signoff, the sign-off run's table of path slacks
for the same mode and corner (sta.tsv: one row per path, with its check, slack, endpoint and
startpoint), where a port's slack is the worst of the listed paths that start (inputs) or end
(outputs) at it. That table lists one path for each endpoint, so for an input it may hold only a
lesser path than the port's worst, and sign-off's constraints credit outputs with the clock path that
they share with the reference register; against it the model must read no more than --tolerance of
slack above sign-off (it may read less), and a port that sign-off lists but the model does not time
fails. A group with no port compared fails.
"""
import argparse
import csv
import fnmatch
import sys


def read_model(path):
    ports = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ports[row["port"]] = (row["direction"], row["setup"], row["hold"])
    if not ports:
        sys.exit(f"handoff_timing_check: no ports in {path}")
    return ports


def read_final(path, ports):
    worst = {}
    for port, (_, setup, hold) in read_model(path).items():
        for kind, text in (("setup", setup), ("hold", hold)):
            if text not in ("INF", "-INF", ""):
                worst[(port, kind)] = float(text)
    return worst


def read_signoff(path, ports):
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"handoff_timing_check: a slack row that cannot be read in {path}: {line.strip()}")
            rows += 1
            _, minmax, check, _, value, endpoint, startpoint = fields[:7]
            if check in ("setup", "output setup"):
                kind = "setup"
            elif check in ("hold", "output hold"):
                kind = "hold"
            else:
                continue
            for port in (startpoint, endpoint):
                if port in ports:
                    key = (port, kind)
                    worst[key] = min(worst.get(key, float("inf")), float(value))
    if not rows:
        sys.exit(f"handoff_timing_check: no slack rows in {path}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--final")
    source.add_argument("--signoff")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--group", action="append", required=True, help="NAME=PATTERN[,PATTERN...]")
    args = parser.parse_args()

    model = read_model(args.model)
    one_sided = args.signoff is not None
    signoff = read_signoff(args.signoff, model) if one_sided else read_final(args.final, model)
    against = "sign-off" if one_sided else "final timing"
    failures = []
    for group in args.group:
        name, patterns = group.split("=", 1)
        members = [p for p in model if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns.split(","))]
        compared = 0
        largest = {"setup": (0.0, ""), "hold": (0.0, "")}
        spread = {}
        for port in sorted(members):
            for kind, column in (("setup", 1), ("hold", 2)):
                text = model[port][column]
                timed = text not in ("INF", "-INF", "")
                if (port, kind) not in signoff:
                    if timed and not one_sided:
                        failures.append(f"{port} {kind}: the model gives {text}, {against} has no path")
                    continue
                if not timed:
                    failures.append(f"{port} {kind}: {against} gives {signoff[(port, kind)]:.3f}, the model has no path")
                    continue
                difference = float(text) - signoff[(port, kind)]
                compared += 1
                low, high = spread.get(model[port][0], (difference, difference))
                spread[model[port][0]] = (min(low, difference), max(high, difference))
                if abs(difference) > abs(largest[kind][0]):
                    largest[kind] = (difference, port)
                if difference > args.tolerance or (not one_sided and -difference > args.tolerance):
                    failures.append(f"{port} {kind}: model {float(text):.3f}, {against} {signoff[(port, kind)]:.3f}")
        if not compared:
            failures.append(f"group {name}: no port compared")
        print(f"handoff timing {args.corner} {name}: {compared} port checks against {against}; largest model minus {against}: "
              f"setup {largest['setup'][0]:+.3f} ns ({largest['setup'][1] or '-'}), hold {largest['hold'][0]:+.3f} ns ({largest['hold'][1] or '-'}); "
              + ", ".join(f"{direction}s {low:+.3f} to {high:+.3f}" for direction, (low, high) in sorted(spread.items())))
    for failure in failures[:30]:
        print(f"handoff timing {args.corner}: FAIL {failure}")
    if failures:
        print(f"handoff timing {args.corner}: {len(failures)} failures (tolerance {args.tolerance} ns)")
        return 1
    rule = f"no more than {args.tolerance} ns above" if one_sided else f"within {args.tolerance} ns of"
    print(f"handoff timing {args.corner}: PASS, the model {rule} {against}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
