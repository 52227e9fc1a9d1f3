#!/usr/bin/env python3
"""Holds a level's spare cells to their plan and to the layout of their insertion."""
import argparse
import re
import sys
from collections import defaultdict

SPARE_NAME = re.compile(r"^spare_x(\d{4})y(\d{4})_(\w+)_(\d+)$")
TIE_NET_NAME = re.compile(r"^spare_x(\d{4})y(\d{4})_tie(\d+)$")
PREFIX = "sg13g2_"
DIODE = "sg13g2_antennanp"
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")
CLOCK_PIN = "CLK"
# clock gates, which pass the clock from CLK to their one output
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TILE = 40.0


class LayoutError(Exception):
    pass


def read_plan(path):
    """One-line 'set NAME VALUE' lines; a braced value is a list of words."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                value = value[1:-1].split() if value.endswith("}") else None
            values[name] = value
    return values


def read_lefs(paths):
    """Macros with class, size and pins (direction, use), and site sizes."""
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        properties = True
                    elif key == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                        macros[words[1]] = macro
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                    elif site and key == "SIZE" and len(words) >= 4:
                        sites[site] = (float(words[1]), float(words[3]))
                    elif site and key == "END" and words[1:2] == [site]:
                        site = None
                    continue
                if pin is not None:
                    if key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    elif key == "END" and words[1:2] == [pin["name"]]:
                        pin = None
                    continue
                if key == "END" and words[1:2] == [macro["name"]]:
                    macro = None
                elif key == "CLASS" and macro["class"] is None:
                    macro["class"] = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) >= 2:
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][words[1]] = pin
    return macros, sites


def def_section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no {name} section")
    declared = int(match.group(1))
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    if declared == 0 or not statements:
        raise LayoutError(f"{path}: {name} section is empty")
    if len(statements) != declared:
        raise LayoutError(f"{path}: {name} declares {declared} statements and holds {len(statements)}")
    return statements


def read_def(path, nets=True):
    """Units, rows' sites, components and (optionally) nets with their pins and use."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise LayoutError(f"{path} has no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    row_sites = set(re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s", text, re.M))

    components = {}
    for statement in def_section(text, "COMPONENTS", path):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise LayoutError(f"{path}: component statement not understood: {statement.strip()[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b", rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
        elif re.search(r"\+\s*UNPLACED\b", rest) or "+" not in rest:
            status, x, y, orient = "UNPLACED", None, None, None
        else:
            raise LayoutError(f"{path}: placement of {name} not understood")
        if name in components:
            raise LayoutError(f"{path}: component {name} appears twice")
        components[name] = (master, status, x, y, orient)

    net_pins = {}
    net_use = {}
    if nets:
        for statement in def_section(text, "NETS", path):
            split = statement.find("+")
            head = statement if split < 0 else statement[:split]
            match = re.match(r"\s*-\s+(\S+)(.*)$", head, re.S)
            if not match:
                raise LayoutError(f"{path}: net statement not understood: {statement.strip()[:80]}")
            name, body = match.groups()
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
            if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip():
                raise LayoutError(f"{path}: pins of net {name} not understood")
            if name in net_pins:
                raise LayoutError(f"{path}: net {name} appears twice")
            net_pins[name] = pins
            if split >= 0:
                use = re.search(r"\+\s*USE\s+(\w+)", statement[split:])
                if use:
                    net_use[name] = use.group(1)
    return units, row_sites, components, net_pins, net_use


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def cell_size(master, orient, macros):
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def farthest(cells, spares):
    """Largest Manhattan distance from a cell centre to its nearest spare, and that cell.

    Cells are binned in square tiles. A tile's candidates are the spares that may be nearest to some
    point in it, and tiles are taken from the largest bound down, so that most are never opened.
    """
    tiles = defaultdict(list)
    for x, y, name in cells:
        tiles[(int(x // TILE), int(y // TILE))].append((x, y, name))
    bounded = []
    for (column, row), members in tiles.items():
        x0, y0 = column * TILE, row * TILE
        x1, y1 = x0 + TILE, y0 + TILE
        reach = min(max(sx - x0, x1 - sx) + max(sy - y0, y1 - sy) for sx, sy in spares)
        bounded.append((reach, x0, y0, x1, y1, members))
    bounded.sort(key=lambda entry: -entry[0])

    worst, worst_name = -1.0, None
    for reach, x0, y0, x1, y1, members in bounded:
        if reach <= worst:
            break
        near = [(sx, sy) for sx, sy in spares
                if max(x0 - sx, 0.0, sx - x1) + max(y0 - sy, 0.0, sy - y1) <= reach]
        for x, y, name in members:
            distance = min(abs(x - sx) + abs(y - sy) for sx, sy in near)
            if distance > worst:
                worst, worst_name = distance, name
    return worst, worst_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="flow/LEVEL/spares.tcl")
    parser.add_argument("--def", dest="layout", required=True, help="layout to check")
    parser.add_argument("--placed", required=True, help="the layout written at insertion")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    label = f"spare check {args.level}"
    faults = []

    def fault(text):
        faults.append(text)
        print(f"{label}: FAIL {text}")

    def stop(text):
        fault(text)
        print(f"{label}: FAIL, {plural(len(faults), 'fault')}")
        sys.exit(1)

    # plan
    try:
        plan = read_plan(args.plan)
    except OSError as error:
        stop(f"plan not read: {error}")
    missing = [name for name in ("spare_kinds", "spare_tie", "spare_tie_fanout", "spare_clock", "spare_bound")
               if not plan.get(name)]
    if missing:
        stop(f"{args.plan} has no one-line {', '.join(missing)}")
    words = plan["spare_kinds"]
    if len(words) % 2 or not all(count.isdigit() and int(count) > 0 for count in words[1::2]):
        stop(f"{args.plan}: spare_kinds is not a list of masters and counts")
    kinds = dict(zip(words[0::2], (int(count) for count in words[1::2])))
    tie_master = plan["spare_tie"]
    try:
        bound = float(plan["spare_bound"])
        tie_fanout = int(plan["spare_tie_fanout"])
    except (TypeError, ValueError):
        stop(f"{args.plan}: spare_bound or spare_tie_fanout is not a number")
    clock_port = plan["spare_clock"]

    # views and layouts
    try:
        macros, sites = read_lefs(args.lef)
        units, _, components, net_pins, net_use = read_def(args.layout)
        placed_units, placed_sites, placed, _, _ = read_def(args.placed, nets=False)
    except (OSError, LayoutError) as error:
        stop(str(error))
    if not macros:
        stop("no macros in the LEF files")
    if placed_units != units:
        stop(f"{args.placed} has {placed_units} units a micron, the layout {units}")
    for master in list(kinds) + [tie_master, DIODE]:
        if master not in macros or macros[master]["size"] is None:
            stop(f"{master} is in no LEF file")
    heights = {sites[site][1] for site in placed_sites if site in sites}
    if len(heights) != 1:
        stop(f"{args.placed}: rows of sites {sorted(placed_sites)} give no single row height from the LEF files")
    row_height = heights.pop()

    def kind_of(master):
        return master[len(PREFIX):] if master.startswith(PREFIX) else master

    def spares_of(table, where):
        found = {}
        for name, (master, status, x, y, orient) in table.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                fault(f"{where}: {name} does not follow spare_xXXXXyYYYY_KIND_N")
                continue
            found[name] = (f"spare_x{match.group(1)}y{match.group(2)}", match.group(3), int(match.group(4)))
        return found

    spares = spares_of(components, args.layout)
    placed_spares = spares_of(placed, args.placed)
    if not placed_spares:
        stop(f"{args.placed} holds no spare cells")
    for table, where in ((placed, args.placed), (components, args.layout)):
        odd = sorted(name for name in placed_spares if name in table and table[name][0] not in macros)
        if odd:
            stop(f"{where}: {odd[0]} is {table[odd[0]][0]}, which is in no LEF file")
    if any(placed[name][2] is None for name in placed_spares):
        stop(f"{args.placed} holds spare cells that are not placed")
    ties = {name for name, (_, kind, _) in spares.items() if kind == kind_of(tie_master)}

    # insertion: master, place, orientation and status kept
    for name in sorted(placed_spares):
        master, _, x, y, orient = placed[name]
        if name not in components:
            fault(f"{name} of the insertion is absent")
            continue
        now_master, now_status, now_x, now_y, now_orient = components[name]
        if now_master != master:
            fault(f"{name} is {now_master}, inserted as {master}")
        if (now_x, now_y) != (x, y):
            shift = "unplaced" if now_x is None else f"moved by ({(now_x - x) / units:+.2f}, {(now_y - y) / units:+.2f}) um"
            fault(f"{name} is {shift} from its location at insertion")
        elif now_orient != orient:
            fault(f"{name} is {now_orient}, inserted {orient}")
        if now_status != "FIXED":
            fault(f"{name} is {now_status}, no longer FIXED")
    for name in sorted(set(spares) - set(placed_spares)):
        fault(f"{name} is not in the insertion database")

    # clusters: boxes from the insertion, kinds and counts from the plan
    members = defaultdict(list)
    for name, (prefix, _, _) in placed_spares.items():
        members[prefix].append(name)
    boxes = {}
    for prefix, names in sorted(members.items()):
        x0 = min(placed[name][2] for name in names)
        y0 = min(placed[name][3] for name in names)
        x1 = max(placed[name][2] + round(cell_size(placed[name][0], placed[name][4], macros)[0] * units) for name in names)
        if f"spare_x{x0 // units:04d}y{y0 // units:04d}" != prefix:
            fault(f"{prefix} has its cells' corner at ({x0 / units:.2f}, {y0 / units:.2f}) um at insertion")
        boxes[prefix] = (x0, y0, x1, y0 + round(2 * row_height * units))

    clusters = defaultdict(lambda: defaultdict(list))
    for name, (prefix, kind, index) in spares.items():
        master = components[name][0]
        if master not in macros:
            fault(f"{name} is {master}, which is in no LEF file")
            continue
        if kind_of(master) != kind:
            fault(f"{name} is named {kind} and is {master}")
        clusters[prefix][master].append(index)
        box = boxes.get(prefix)
        if box is None:
            fault(f"{name} is in no cluster of the insertion")
            continue
        _, _, x, y, orient = components[name]
        if x is None:
            continue
        width, height = cell_size(master, orient, macros)
        if x < box[0] or y < box[1] or x + round(width * units) > box[2] or y + round(height * units) > box[3]:
            fault(f"{name} lies outside its cluster's box ({box[0] / units:.2f}, {box[1] / units:.2f}) "
                  f"({box[2] / units:.2f}, {box[3] / units:.2f}) um")
    for prefix in sorted(set(clusters) | set(boxes)):
        for master, count in kinds.items():
            indices = sorted(clusters.get(prefix, {}).get(master, []))
            if indices != list(range(count)):
                fault(f"{prefix} has {len(indices)} of {master}, the plan {count}")
        for master in sorted(set(clusters.get(prefix, {})) - set(kinds) - {tie_master}):
            fault(f"{prefix} has {master}, which is not in the plan")
        if not clusters.get(prefix, {}).get(tie_master):
            fault(f"{prefix} has no {tie_master}")

    # connections of every spare and tie
    # the clock port's tree: its net and, in turn, the net that each buffer, inverter, delay cell or
    # clock gate on a tree net drives from it; a spare flop on any other net, another clock's
    # included, is a fault
    def signal_pins(master, direction):
        view = macros.get(master)
        if view is None:
            return []
        return [pin for pin, pin_view in view["pins"].items()
                if pin_view["use"] not in ("POWER", "GROUND") and pin_view["direction"] == direction]

    component_nets = defaultdict(dict)
    for net, pins in net_pins.items():
        for component, pin in pins:
            if component != "PIN":
                component_nets[component][pin] = net
    clock_nets = set()
    frontier = [net for net, pins in net_pins.items() if ("PIN", clock_port) in pins]
    if not frontier:
        fault(f"no net joins the clock port {clock_port}")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for component, pin in net_pins[net]:
            if component == "PIN" or component in spares or component not in components:
                continue
            master = components[component][0]
            inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
            through = (inputs == [pin] and len(outputs) == 1) or (CLOCK_GATE.match(master) and pin == CLOCK_PIN)
            if through and len(outputs) == 1 and outputs[0] in component_nets[component]:
                frontier.append(component_nets[component][outputs[0]])
    pin_net = {}
    for net, pins in net_pins.items():
        for component, pin in pins:
            if component != "PIN" and component not in components:
                fault(f"net {net} names {component}, which is not a component")
            elif component in spares:
                if (component, pin) in pin_net:
                    fault(f"{component}/{pin} is on {pin_net[(component, pin)]} and {net}")
                pin_net[(component, pin)] = net

    def others(net, own):
        return [pin for pin in net_pins[net] if pin != own and (pin[0] == "PIN" or components.get(pin[0], ("",))[0] != DIODE)]

    for name in sorted(spares):
        prefix, kind, index = spares[name]
        master = components[name][0]
        if master not in macros:
            continue
        for pin, view in macros[master]["pins"].items():
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if name in ties:
                if view["direction"] == "OUTPUT" and net != f"{prefix}_tie{index}":
                    fault(f"{name}/{pin} is on {net or 'no net'}, not {prefix}_tie{index}")
            elif view["direction"] == "OUTPUT":
                if net and others(net, (name, pin)):
                    joined = others(net, (name, pin))
                    fault(f"{name}/{pin} drives {net} with {len(joined)} other pins, such as {' '.join(joined[0])}")
            elif pin == CLOCK_PIN:
                if net not in clock_nets:
                    fault(f"{name}/{pin} is on {net or 'no net'}, not a clock net")
            else:
                match = TIE_NET_NAME.match(net or "")
                if not match or f"spare_x{match.group(1)}y{match.group(2)}" != prefix:
                    fault(f"{name}/{pin} is on {net or 'no net'}, not a tie net of {prefix}")

    tie_nets = 0
    for net in sorted(net_pins):
        if not net.startswith("spare_") or not TIE_NET_NAME.match(net):
            continue
        tie_nets += 1
        prefix = net[:len("spare_xXXXXyYYYY")]
        loads = 0
        for component, pin in net_pins[net]:
            if component == "PIN":
                fault(f"tie net {net} reaches the port {pin}")
            elif component in spares and spares[component][0] == prefix:
                loads += component not in ties
            elif component in spares:
                fault(f"tie net {net} reaches {component}/{pin} of another cluster")
            elif components.get(component, ("",))[0] != DIODE:
                fault(f"tie net {net} reaches {component}/{pin}, which is no spare")
        if loads > tie_fanout:
            fault(f"tie net {net} holds {loads} inputs, over the fanout of {tie_fanout}")

    # reach of each kind over the standard cells
    cells = []
    unplaced = []
    for name, (master, status, x, y, orient) in components.items():
        if name in spares or master.startswith(FILLERS):
            continue
        if status == "UNPLACED":
            unplaced.append(name)
            continue
        if master not in macros or macros[master]["size"] is None:
            fault(f"{name} is {master}, which has no size in the LEF files")
            continue
        if macros[master]["class"] == "BLOCK":
            continue
        width, height = cell_size(master, orient, macros)
        cells.append((x / units + width / 2, y / units + height / 2, name))
    if unplaced:
        fault(f"{len(unplaced)} components are not placed and not measured, such as {unplaced[0]}")
    if not cells:
        fault(f"{args.layout} holds no standard cells to measure")

    worst = (-1.0, None, None)
    for master, count in kinds.items():
        names = [name for name in spares if components[name][0] == master]
        if not names:
            fault(f"no {master} in the layout")
            continue
        centres = []
        for name in names:
            _, _, x, y, orient = components[name]
            if x is None:
                continue
            width, height = cell_size(master, orient, macros)
            centres.append((x / units + width / 2, y / units + height / 2))
        distance, cell = farthest(cells, centres) if cells and centres else (-1.0, None)
        in_clusters = len({spares[name][0] for name in names})
        print(f"{label}: {master:18s} {len(names):4d} in {in_clusters:3d} clusters, "
              f"farthest cell {distance:6.1f} um ({cell})")
        if distance > bound:
            fault(f"{cell} is {distance:.1f} um from the nearest {master}, over {bound:g} um")
        if distance > worst[0]:
            worst = (distance, master, cell)
    tie_clusters = len({spares[name][0] for name in ties})
    print(f"{label}: {tie_master:18s} {len(ties):4d} in {tie_clusters:3d} clusters, {tie_nets} tie nets")
    for prefix in sorted(clusters):
        count = sum(len(indices) for indices in clusters[prefix].values())
        box = boxes.get(prefix)
        where = f"({box[0] / units:.2f}, {box[1] / units:.2f}) um" if box else "outside the insertion"
        print(f"{label}: cluster {prefix} at {where}, {count} cells")

    count = len(spares) - len(ties)
    if faults:
        print(f"{label}: FAIL, {plural(len(faults), 'fault')}; {count} spares and {len(ties)} ties in {len(clusters)} clusters")
        sys.exit(1)
    print(f"{label}: PASS, {count} spares and {len(ties)} ties in {len(clusters)} clusters, "
          f"{len(cells)} cells measured, farthest {worst[0]:.1f} um from a {worst[1]} ({worst[2]}), bound {bound:g} um")


if __name__ == "__main__":
    main()
