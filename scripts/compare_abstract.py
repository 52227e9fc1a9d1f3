#!/usr/bin/env python3
"""Compares a level's abstract and floorplan with an earlier release's: die, core, macros and every pin's shapes."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--old-lef", required=True)
parser.add_argument("--new-lef", required=True)
parser.add_argument("--old-def", required=True)
parser.add_argument("--new-def", required=True)
args = parser.parse_args()


def read_lef(path, level):
    """SIZE and, for each pin, its direction, use and the set of (layer, rectangle)."""
    text = open(path).read()
    match = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"compare abstract: no MACRO {level} in {path}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare abstract: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, text_of_pin = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", text_of_pin)
        use = re.search(r"USE\s+(\w+)", text_of_pin)
        shapes = set()
        layer = None
        for line in text_of_pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, frozenset(shapes))
    if not pins:
        sys.exit(f"compare abstract: no pins in {path}")
    return (size.group(1), size.group(2)), pins


def read_def(path):
    """Die, the rows' bounding box (the core), and the fixed macros with their places."""
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        sys.exit(f"compare abstract: no DIEAREA in {path}")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        sys.exit(f"compare abstract: no rows in {path}")
    x0 = min(int(row[0]) for row in rows)
    y0 = min(int(row[1]) for row in rows)
    x1 = max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows)
    y1 = max(int(row[1]) for row in rows)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"compare abstract: no COMPONENTS in {path}")
    macros = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text[start:end], re.M):
        name, master, x, y, orient = match.groups()
        if master.startswith("sg13g2_"):
            continue
        macros[name] = (master, x, y, orient)
    return " ".join(die.group(1).split()), (x0, y0, x1, y1), len(rows), macros


faults = []
old_size, old_pins = read_lef(args.old_lef, args.level)
new_size, new_pins = read_lef(args.new_lef, args.level)
if old_size != new_size:
    faults.append(f"size {old_size} became {new_size}")
for name in sorted(set(old_pins) | set(new_pins)):
    if name not in new_pins:
        faults.append(f"pin {name} is gone")
    elif name not in old_pins:
        faults.append(f"pin {name} is new")
    elif old_pins[name] != new_pins[name]:
        faults.append(f"pin {name} differs: {sorted(old_pins[name][2])} against {sorted(new_pins[name][2])}")

old_die, old_core, old_rows, old_macros = read_def(args.old_def)
new_die, new_core, new_rows, new_macros = read_def(args.new_def)
if old_die != new_die:
    faults.append(f"die {old_die} became {new_die}")
if old_core != new_core or old_rows != new_rows:
    faults.append(f"rows {old_rows} over {old_core} became {new_rows} over {new_core}")
if old_macros != new_macros:
    for name in sorted(set(old_macros) | set(new_macros)):
        if old_macros.get(name) != new_macros.get(name):
            faults.append(f"macro {name}: {old_macros.get(name)} became {new_macros.get(name)}")

shapes = sum(len(pin[2]) for pin in new_pins.values())
label = f"abstract {args.level}"
for fault in faults:
    print(f"{label}: FAIL {fault}")
if faults:
    print(f"{label}: FAIL, {len(faults)} differences")
    sys.exit(1)
print(f"{label}: same size {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins with {shapes} shapes on the same layers, "
      f"die ({new_die}), {new_rows} rows over the same core, {len(new_macros)} macros in the same places")
