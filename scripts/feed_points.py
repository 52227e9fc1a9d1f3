"""Prints the [power] feed points of a level as TOML, from the supply straps in its DEF.

A top is fed at both ends of each strap on its highest supply layer, where the chip's
ring meets it. A block is fed where the top's straps cross its own highest supply
layer (the vias that join them), taken from the top's DEF and the block's placement there.
"""
import argparse
import re
import sys
from collections import defaultdict

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|RING)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"feed_points: {path} has no SPECIALNETS")
    stripes = defaultdict(list)
    net = None
    for line in section.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        match = STRIPE.search(line)
        if match and net:
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes[(net, layer)].append((int(width) / units, int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units))
    instances = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        instances[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return stripes, instances


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's DEF")
parser.add_argument("--layer", required=True, help="the top's highest supply layer")
parser.add_argument("--block", help="a block's DEF, for the points where the top feeds it")
parser.add_argument("--block-layer", help="the block's highest supply layer")
parser.add_argument("--instance", help="one placement of the block in the top")
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--toml", help="a sign-off configuration whose sources lines are replaced, in place")
args = parser.parse_args()
lines = []

top_stripes, top_instances = read_def(args.top)
for net in args.nets.split():
    points = []
    if args.block:
        block_stripes, _ = read_def(args.block)
        if args.instance not in top_instances:
            sys.exit(f"feed_points: no instance {args.instance} in {args.top}")
        origin_x, origin_y = top_instances[args.instance]
        for width, x1, y1, x2, y2 in top_stripes[(net, args.layer)]:
            if y1 != y2:
                continue
            y = y1 - origin_y
            for _, bx1, by1, bx2, by2 in block_stripes[(net, args.block_layer)]:
                if bx1 == bx2 and min(by1, by2) <= y <= max(by1, by2) and min(x1, x2) <= bx1 + origin_x <= max(x1, x2):
                    points.append((args.block_layer, bx1, y))
    else:
        for width, x1, y1, x2, y2 in top_stripes[(net, args.layer)]:
            points.append((args.layer, x1, y1))
            points.append((args.layer, x2, y2))
    if not points:
        sys.exit(f"feed_points: no feed point for {net}")
    rows = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in sorted(set(points)))
    lines.append(f"sources.{net} = [{rows}]")

if args.toml:
    text = open(args.toml).read()
    for line in lines:
        key = line.split(" = ")[0]
        text, count = re.subn(r"^" + re.escape(key) + r" = .*$", lambda match: line, text, flags=re.M)
        if count != 1:
            sys.exit(f"feed_points: {count} lines of {key} in {args.toml}")
    open(args.toml, "w").write(text)
else:
    print("\n".join(lines))
