#!/usr/bin/env python3
"""Counts the cells and area of a flat netlist by unit, the first level of the instance path."""
import argparse
import re
import sys


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_instances(path, top):
    instances = []
    inside = False
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in open(path):
        if re.match(r"^\s*module\s+" + re.escape(top) + r"\b", line):
            inside = True
            continue
        if inside and line.startswith("endmodule"):
            break
        if not inside:
            continue
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return instances


def unit_of(name):
    if "." not in name:
        return "(top level)"
    return name.split(".", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    areas = read_areas(args.lib)
    units = {}
    unknown = set()
    for cell, name in read_instances(args.netlist, args.top):
        entry = units.setdefault(unit_of(name), {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0, "blocks": 0})
        if cell not in areas:
            if cell == "quad_engine":
                entry["blocks"] += 1
                continue
            unknown.add(cell)
            continue
        if cell.startswith("RM_IHPSG13"):
            entry["macros"] += 1
            entry["macro_area"] += areas[cell]
        else:
            entry["cells"] += 1
            entry["area"] += areas[cell]
            if re.match(r"sg13g2_s?df", cell):
                entry["flops"] += 1
    if unknown:
        sys.exit(f"cells_by_unit: no area for {sorted(unknown)}")

    rows = sorted(units.items(), key=lambda item: -item[1]["area"])
    total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "flops", "area", "macros", "macro_area", "blocks")}
    print(args.title)
    print("~" * len(args.title))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Unit", "Cells", "Flops", "Cell area (um2)", "Macros"):
        print(f"   {'*' if heading == 'Unit' else ' '} - {heading}")
    for name, entry in rows + [("total", total)]:
        macros = f"{entry['macros']} ({entry['macro_area']:.0f} um2)" if entry["macros"] else ("" if not entry["blocks"] else f"{entry['blocks']} quad_engine")
        print(f"   * - ``{name}``" if name != "total" else "   * - total")
        print(f"     - {entry['cells']}")
        print(f"     - {entry['flops']}")
        print(f"     - {entry['area']:.0f}")
        print(f"     - {macros}".rstrip())
    print()


if __name__ == "__main__":
    main()
