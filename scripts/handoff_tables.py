#!/usr/bin/env python3
"""Writes the tables of the integration notes from the hand-off views that 'make handoff' built: the
views of each level with their size and checksum (from each MANIFEST.tsv), the outline, the pins by
edge with their layers, the supply straps, the layers that the abstract takes, each clock's insertion
delay at each corner as the timing model states it, the clock arrival at each level's reference
register as the stand-alone constraints write it, and the scan chains with their lengths.

    handoff_tables.py --handoff DIR --chains LEVEL=FILE ... --run NAME --out FILE
"""
import argparse
import csv
import os
import re
import sys
from collections import OrderedDict, defaultdict

LEVELS = ["quad_engine", "helix_finder"]
CORNERS = ["slow", "typ", "fast"]


def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        first = True
        for cell in row:
            lines.append(("   * - " if first else "     - ") + (str(cell) if str(cell) else "-"))
            first = False
    return lines + [""]


def read_lef(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO " + level + r"\b(.*?)^END " + level + r"\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"handoff_tables: no macro {level} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name, inner = pin.group(1), pin.group(2)
        use = re.search(r"USE (\w+)", inner)
        direction = re.search(r"DIRECTION (\w+)", inner)
        shapes = []
        layer = None
        for line in inner.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer:
                x1, y1, x2, y2 = map(float, line.split()[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        pins.append((name, use.group(1) if use else "SIGNAL", direction.group(1) if direction else "", shapes))
    obstructions = defaultdict(int)
    obs = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer:
                obstructions[layer] += 1
    return width, height, pins, obstructions


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(width, height, pins):
    groups = OrderedDict()
    for name, use, direction, shapes in pins:
        if use in ("POWER", "GROUND") or not shapes:
            continue
        shape = shapes[0]
        edge = edge_of(shape, width, height)
        base, index = bus_key(name)
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        key = (edge, base, shape[0], direction)
        groups.setdefault(key, []).append((index, along))
    rows = []
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    for (edge, base, layer, direction), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        indices = [i for i, _ in members if i is not None]
        label = f"``{base}[{max(indices)}:{min(indices)}]``" if indices else f"``{base}``"
        if indices and len(indices) != max(indices) - min(indices) + 1:
            label = f"``{base}`` ({len(indices)} bits)"
        positions = [a for _, a in members]
        axis = "y" if edge in ("west", "east") else "x"
        rows.append([edge, label, direction.lower(), layer, f"{axis} {min(positions):,.1f} to {max(positions):,.1f}"])
    return rows


def supply_rows(pins):
    rows = []
    for name, use, direction, shapes in pins:
        if use not in ("POWER", "GROUND"):
            continue
        layers = sorted({s[0] for s in shapes})
        for layer in layers:
            straps = [s for s in shapes if s[0] == layer]
            horizontal = [s for s in straps if (s[3] - s[1]) >= (s[4] - s[2])]
            if horizontal:
                ys = sorted((s[2] + s[4]) / 2 for s in horizontal)
                pitch = (ys[-1] - ys[0]) / (len(ys) - 1) if len(ys) > 1 else 0
                rows.append([f"``{name}``", layer, f"{len(horizontal)} horizontal straps, {horizontal[0][4] - horizontal[0][2]:.2f} um wide, "
                             f"x {horizontal[0][1]:,.2f} to {horizontal[0][3]:,.2f}, y {ys[0]:,.2f} to {ys[-1]:,.2f} every {pitch:.2f} um"])
            vertical = [s for s in straps if (s[3] - s[1]) < (s[4] - s[2])]
            if vertical:
                xs = sorted((s[1] + s[3]) / 2 for s in vertical)
                rows.append([f"``{name}``", layer, f"{len(vertical)} vertical straps, x {xs[0]:,.2f} to {xs[-1]:,.2f}"])
    return rows


def insertion(path):
    text = open(path).read()
    result = {}
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            at = body.find("timing_type : " + kind)
            if at < 0:
                continue
            values = re.findall(r'values\("([^"]+)"\)', body[at:at + 600])
            if not values:
                sys.exit(f"handoff_tables: no values for {kind} of {name} in {path}")
            rise = [float(v) for v in values[0].split(",")]
            result.setdefault(name, {})[kind] = (rise[0], rise[-1])
    if not result:
        sys.exit(f"handoff_tables: no clock insertion in {path}")
    return result


def references(path):
    found = {}
    for line in open(path):
        match = re.match(r"#   (\w+): early ([\d.]+), late ([\d.]+) at (\S+)", line)
        if match:
            found[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    if not found:
        sys.exit(f"handoff_tables: no clock arrivals in the head of {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--chains", action="append", required=True, help="LEVEL=scan_chains.tsv")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    chains = dict(item.split("=", 1) for item in args.chains)

    lines = [".. generated by scripts/handoff_tables.py from the hand-off views of run " + args.run
             + " ('make handoff'); do not edit", ""]
    commits = set()
    for level in LEVELS:
        folder = os.path.join(args.handoff, level)
        manifest = os.path.join(folder, "MANIFEST.tsv")
        with open(manifest) as handle:
            head = handle.readline()
            commits.add(re.search(r"commit (\S+)", head).group(1))
            rows = [r for r in csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t")]
        lines += [f".. _views-{level}:", "", f"Views of ``{level}``", "~" * (len(level) + 13), ""]
        lines += table(["File", "Bytes", "SHA-256 (first 16)", "View"],
                       [[f"``{r['file']}``", f"{int(r['bytes']):,}", f"``{r['sha256'][:16]}``", r["role"]] for r in rows])
    lines.insert(2, f"Built from commit {', '.join(sorted(commits))}.")
    lines.insert(3, "")

    for level in LEVELS:
        folder = os.path.join(args.handoff, level)
        width, height, pins, obstructions = read_lef(os.path.join(folder, level + ".lef"), level)
        title = f"Outline and pins of ``{level}``"
        lines += [title, "~" * len(title), "",
                  f"Class BLOCK, {width:,.2f} by {height:,.2f} um, origin at the lower left corner. "
                  f"{sum(1 for p in pins if p[1] not in ('POWER', 'GROUND'))} signal pins; positions are the pin "
                  "centres along the edge, in um.", ""]
        lines += table(["Edge", "Pins", "Direction", "Layer", "Position"], pin_rows(width, height, pins))
        lines += ["Supply pins:", ""]
        lines += table(["Net", "Layer", "Shapes"], supply_rows(pins))
        lines += ["Layers with obstructions in the abstract (the chip routes over the block only on layers not listed): "
                  + ", ".join(f"{layer} ({count} rectangles)" for layer, count in sorted(obstructions.items())) + ".", ""]

    title = "Clock insertion delay and reference arrival"
    lines += [title, "~" * len(title), "",
              "Insertion delay is the timing model's ``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, "
              "rising edge, from the smallest to the largest input transition of its table. The reference arrival is the "
              "early and late arrival, at the register that the port budgets count from, that the stand-alone constraints "
              "of the corner write as numbers. Times in ns.", ""]
    rows = []
    for level in LEVELS:
        folder = os.path.join(args.handoff, level)
        for corner in CORNERS:
            delays = insertion(os.path.join(folder, f"{level}_{corner}.lib"))
            arrivals = references(os.path.join(folder, f"{level}.func.{corner}.sdc"))
            for clock in sorted(delays):
                low = delays[clock].get("min_clock_tree_path")
                high = delays[clock].get("max_clock_tree_path")
                early, late, _ = arrivals.get(clock, (None, None, None))
                rows.append([f"``{level}``", corner, f"``{clock}``",
                             f"{low[0]:.3f} to {low[1]:.3f}" if low else "", f"{high[0]:.3f} to {high[1]:.3f}" if high else "",
                             f"{early:.3f} / {late:.3f}" if early is not None else "not a port budget's clock"])
    lines += table(["Level", "Corner", "Clock", "Insertion, min", "Insertion, max", "Reference early / late"], rows)

    title = "Scan chains"
    lines += [title, "~" * len(title), ""]
    rows = []
    for level in LEVELS:
        lengths = defaultdict(int)
        clocks = {}
        with open(chains[level]) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                lengths[int(row["chain"])] += 1
                clocks[int(row["chain"])] = row["clock"]
        if not lengths:
            sys.exit(f"handoff_tables: no chains in {chains[level]}")
        by_clock = defaultdict(list)
        for chain, length in lengths.items():
            by_clock[clocks[chain]].append((chain, length))
        for clock, members in sorted(by_clock.items()):
            members.sort()
            rows.append([f"``{level}``", f"``{clock}``", f"{members[0][0]} to {members[-1][0]}" if len(members) > 1 else str(members[0][0]),
                         str(len(members)), f"{min(l for _, l in members)} to {max(l for _, l in members)}", f"{sum(l for _, l in members):,}"])
    lines += table(["Level", "Clock", "Chains", "Count", "Flops a chain", "Flops"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"handoff_tables: {args.out}")


if __name__ == "__main__":
    main()
