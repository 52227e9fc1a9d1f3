#!/usr/bin/env python3
"""Summarises a full path report: group, start, end, logic levels and slack of each path."""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    paths = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not (start and end and group and slack):
            continue
        arrival = block.split("data arrival time")[0]
        cells = re.findall(r"\s[\^v]\s+(\S+)/\S+ \((sg13g2_\w+|RM_\w+|quad_engine)\)", arrival)
        levels = max(0, len(cells) - 1)
        paths.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), levels))
    paths.sort()
    print("slack_ns\tgroup\tlevels\tstartpoint\tendpoint")
    for slack, group, start, end, levels in paths[:limit]:
        print(f"{slack:.3f}\t{group}\t{levels}\t{start}\t{end}")


if __name__ == "__main__":
    main()
