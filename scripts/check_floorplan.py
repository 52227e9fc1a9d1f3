#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import re
import sys
import tomllib

ORIENT_PINS_UP = "FS"
ORIENT_PINS_DOWN = "N"
STARTING_UTILISATION = (0.525, 0.540)
# the placed engine with scan, the tree and repair; 60% is expected
PLACED_UTILISATION_MAX = 0.66
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def read_settings(path):
    """Scalar 'set name value' lines of a settings file."""
    values = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(\S+|\{[^{}]*\})\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    text = open(path).read()
    chains = re.search(r"^set scan_chains \{(.*)\}\s*$", text, re.M)
    if chains:
        values["scan_chains"] = {
            clock: [int(number) for number in numbers.split()]
            for clock, numbers in re.findall(r"(\w+)\s+\{([\d ]+)\}", chains.group(1))
        }
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            components[name] = {
                "master": match.group(2),
                "status": match.group(3),
                "x": float(match.group(4)) / units,
                "y": float(match.group(5)) / units,
                "orient": match.group(6),
            }
    pins = {}
    for statement in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if name and layer and place:
            pins[name.group(1).replace("\\", "")] = {
                "layer": layer.group(1),
                "x": float(place.group(1)) / units,
                "y": float(place.group(2)) / units,
                "use": use.group(1) if use else "SIGNAL",
            }
    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section("BLOCKAGES"), re.S):
        partial = "PARTIAL" in match.group(1)
        blockages.append((partial, [float(value) / units for value in match.groups()[1:]]))
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M)
    return die, components, pins, blockages, rows, units


class Checker:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {text}")


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find(components, master, path):
    pattern = re.compile(r"(^|[./])" + re.escape(path) + r"([./]|$)")
    return [name for name, component in components.items() if component["master"] == master and pattern.search(name)]


def core_of(die, settings):
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y


def layer_index(name):
    return LAYER_ORDER.index(name)


def check_common(args, checker, die, components, pins, settings, sizes, limits):
    top_layer = limits["routing"]["top_layer"]
    signal_top = settings["signal_layers"].split("-")[1]
    checker.check(signal_top == top_layer, f"signal layers end on {signal_top}, the limit is {top_layer}")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            checker.check(pin["layer"] == limits["routing"]["top_supply_layer"], f"supply pin {name} on {pin['layer']}")
        else:
            checker.check(layer_index(pin["layer"]) <= layer_index(top_layer), f"pin {name} on {pin['layer']}, above {top_layer}")

    # every macro and cell placed, none inside a macro's halo
    halo = float(settings.get("macro_halo", settings.get("engine_halo", 0)))
    macros = {name: box(component, sizes) for name, component in components.items() if sizes.get(component["master"], (0, 0))[1] > 20}
    unplaced = [name for name, component in components.items() if component["master"] not in sizes]
    checker.check(not unplaced, f"{len(unplaced)} components of no known size, such as {unplaced[:3]}")
    inside = 0
    for name, component in components.items():
        if name in macros or component["master"] not in sizes:
            continue
        cell = box(component, sizes)
        for outline in macros.values():
            grown = (outline[0] - halo + 0.01, outline[1] - halo + 0.01, outline[2] + halo - 0.01, outline[3] + halo - 0.01)
            if overlaps(cell, grown):
                inside += 1
                break
    checker.check(inside == 0, f"{inside} cells inside a macro or its halo of {halo} um")
    return macros


def utilisation(components, sizes, core):
    area = 0.0
    for component in components.values():
        width, height = sizes[component["master"]]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def netlist_area(path, sizes, checker):
    area = 0.0
    unknown = set()
    count = 0
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
    for line in open(path):
        match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
        if not match or match.group(1) in keywords:
            continue
        if match.group(1) not in sizes:
            unknown.add(match.group(1))
            continue
        width, height = sizes[match.group(1)]
        area += width * height
        count += 1
    checker.check(count > 0 and not unknown, f"synthesized netlist: {count} instances, {len(unknown)} masters of no known size, such as {sorted(unknown)[:3]}")
    return area, count


def starting_utilisation(args, checker, die, settings, sizes):
    core = core_of(die, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area, count = netlist_area(args.netlist, sizes, checker)
    print(f"starting utilisation {100 * area / core_area:.1f}%: synthesized netlist {area:,.0f} um2 "
          f"({count} instances with the macros) over the core of {core_area:,.0f} um2")
    return area / core_area


def check_engine(args, checker, die, components, pins, blockages, rows, units, settings, sizes, limits):
    macros = check_common(args, checker, die, components, pins, settings, sizes, limits)
    core = core_of(die, settings)
    width = die[2] - die[0]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    checker.check(1.3 <= aspect <= 1.5, f"outline aspect {aspect:.2f}, target 1.4")
    # placed utilisation, after scan and repair
    used = utilisation(components, sizes, core)
    print(f"utilisation {100 * used:.1f}% of the core as placed, at most {100 * PLACED_UTILISATION_MAX:.0f}%")
    checker.check(used <= PLACED_UTILISATION_MAX, f"utilisation {100 * used:.1f}% as placed, over {100 * PLACED_UTILISATION_MAX:.0f}%")

    # hit store: e0 pins up, e1 pins down, o0 pins up, o1 pins down, from the south, flush with the west and south edges
    master = settings["sram_master"]
    banks = ["u_hs_e0", "u_hs_e1", "u_hs_o0", "u_hs_o1"]
    expected = {"u_hs_e0": ORIENT_PINS_UP, "u_hs_e1": ORIENT_PINS_DOWN, "u_hs_o0": ORIENT_PINS_UP, "u_hs_o1": ORIENT_PINS_DOWN}
    found = {}
    for bank in banks:
        names = find(components, master, bank)
        checker.check(len(names) == 1, f"{len(names)} macros for {bank}")
        if len(names) == 1:
            found[bank] = components[names[0]]
            checker.check(found[bank]["orient"] == expected[bank], f"{bank} is {found[bank]['orient']}, expected {expected[bank]}")
            checker.check(found[bank]["status"] in ("FIXED", "FIRM"), f"{bank} is {found[bank]['status']}")
    if len(found) == 4:
        ys = [found[bank]["y"] for bank in banks]
        checker.check(ys == sorted(ys), f"banks out of order from the south: {ys}")
        checker.check(all(abs(found[bank]["x"] - core[0]) < 0.01 for bank in banks), "banks not flush with the west edge of the core")
        checker.check(abs(found["u_hs_e0"]["y"] - core[1]) < 0.01, "u_hs_e0 not on the south edge of the core")
        height = sizes[master][1]
        row = float(settings.get("row_height", 3.78))
        for lower, upper in (("u_hs_e0", "u_hs_e1"), ("u_hs_o0", "u_hs_o1")):
            channel = found[upper]["y"] - found[lower]["y"] - height
            checker.check(40.0 <= channel <= 120.0, f"channel between {lower} and {upper} is {channel:.1f} um")
            # the hold-cell row is a full blockage in the channel with no cell on it
            low, high = found[lower]["y"] + height, found[upper]["y"]
            rows_free = [b for partial, b in blockages if not partial and low <= b[1] and b[3] <= high]
            checker.check(len(rows_free) == 1, f"{len(rows_free)} free rows kept in the channel above {lower}")
            for blocked in rows_free:
                taken = [n for n, c in components.items() if n not in macros and c["master"] in sizes and overlaps(box(c, sizes), (blocked[0] + 0.01, blocked[1] + 0.01, blocked[2] - 0.01, blocked[3] - 0.01))]
                checker.check(not taken, f"{len(taken)} cells on the hold-cell row above {lower}, such as {taken[:3]}")
        back = found["u_hs_o0"]["y"] - found["u_hs_e1"]["y"] - height
        checker.check(0 <= back < float(settings.get("macro_halo", 2.0)) * 2 + 4, f"u_hs_e1 and u_hs_o0 are {back:.2f} um apart, not back to back")

    # pins: all signals on the north edge, hit input west, segments east, the rest in the middle
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        checker.check(abs(pin["y"] - die[3]) < 2.0, f"pin {name} not on the north edge (y {pin['y']:.1f})")
        share = pin["x"] / width
        if name.startswith("hin_"):
            checker.check(share < 0.5, f"pin {name} at {share:.2f} of the width, not in the west half")
        elif name.startswith("seg_"):
            checker.check(share > 0.5, f"pin {name} at {share:.2f} of the width, not in the east half")
        else:
            checker.check(0.3 <= share <= 0.7, f"pin {name} at {share:.2f} of the width, not in the middle")


def check_top(args, checker, die, components, pins, blockages, rows, units, settings, sizes, limits):
    check_common(args, checker, die, components, pins, settings, sizes, limits)
    engines = []
    for index, name in enumerate(settings["engine_instances"].strip("{}").split() if "engine_instances" in settings else ["u_eng0", "u_eng1", "u_eng2", "u_eng3"]):
        names = find(components, settings["engine_master"], name)
        checker.check(len(names) == 1, f"{len(names)} engines at {name}")
        if len(names) == 1:
            engine = components[names[0]]
            engines.append(engine)
            checker.check(engine["orient"] == "N", f"{name} is {engine['orient']}, not R0")
    if len(engines) == 4:
        checker.check(len({round(engine["y"], 2) for engine in engines}) == 1, "engines not in one row")
        checker.check(engines[0]["y"] - die[1] < 30, "engines not along the south edge")
        for west, east in zip(engines, engines[1:]):
            channel = east["x"] - box(west, sizes)[2]
            checker.check(0 < channel <= 30.0, f"channel of {channel:.2f} um between engines, at most 30")
        memories = [components[n] for n in find(components, settings["sram_master"], "u_sm0") + find(components, settings["sram_master"], "u_sm1")]
        checker.check(len(memories) == 2, f"{len(memories)} segment memories")
        east_engine = box(engines[3], sizes)
        for memory in memories:
            outline = box(memory, sizes)
            checker.check(outline[0] >= east_engine[0] - 0.01 and outline[2] <= east_engine[2] + 0.01, "segment memory not above u_eng3")
            checker.check(outline[1] >= east_engine[3], "segment memory not in the spine")
        # spine units in their regions, as the settings keep them, the first match deciding: each region
        # over its engine's span, between the engine's top and the north edge
        text = open(args.settings).read()
        number = r"([\d.]+)"
        groups = re.findall(r"^\s+(\w+)\s+\{(\S+)\s+" + r"\s+".join([number] * 4) + r"\}\s+\{([^}]*)\}", text, re.M)
        checker.check(len([group for group in groups if group[0].startswith("u_eng")]) == 4, f"{len(groups)} spine groups in the settings")
        kept = {group[0]: [] for group in groups}
        for name, component in components.items():
            for region_name, _, _, _, _, _, patterns in groups:
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split()):
                    kept[region_name].append(component)
                    break
        core = core_of(die, settings)
        for region_name, engine_name, low, high, bottom, top, _ in groups:
            if region_name == "free":
                continue
            engine = components[find(components, settings["engine_master"], engine_name)[0]]
            outline = box(engine, sizes)
            west = outline[0] + float(low) * (outline[2] - outline[0])
            east = outline[0] + float(high) * (outline[2] - outline[0])
            # regions run from the spine's bottom to a share of its height below the north edge
            spine_bottom = outline[3] + float(settings["engine_halo"])
            region_top = core[3] - float(settings["free_share"]) * (core[3] - spine_bottom)
            south = spine_bottom + float(bottom) * (region_top - spine_bottom)
            north = spine_bottom + float(top) * (region_top - spine_bottom)
            outside = [c for c in kept[region_name]
                       if not (west - 0.01 <= box(c, sizes)[0] and box(c, sizes)[2] <= east + 0.01
                               and south - 0.01 <= box(c, sizes)[1] and box(c, sizes)[3] <= north + 0.01)]
            checker.check(kept[region_name] and not outside, f"{len(outside)} of {len(kept[region_name])} cells kept in {region_name} over {engine_name} lie elsewhere")
    # hit bus registered every 1.5 mm: each register of the bus to those that launch and capture its bits
    nets, net_of = read_connections(args.def_file, components)
    spans, unconnected = bus_spans(components, nets, net_of, settings["bus_registers"].strip("{}").split())
    checker.check(len(spans) > 0, "no hit-bus registers with connections found")
    checker.check(not unconnected, f"{len(unconnected)} hit-bus registers without a register on both sides, such as {unconnected[:3]}")
    if spans:
        longest = max(spans)
        print(f"hit bus: {len(spans)} register-to-register connections, the longest {longest[0]:.0f} um ({longest[1]} to {longest[2]})")
        checker.check(longest[0] <= BUS_REACH_UM, f"hit-bus connection of {longest[0]:.0f} um, over {BUS_REACH_UM:.0f}, from {longest[1]} to {longest[2]}")
    width, height = die[2] - die[0], die[3] - die[1]
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("hit"):
            checker.check(pin["x"] < 2.0, f"pin {name} not on the west edge")
        elif name.startswith("trk_"):
            checker.check(pin["x"] > width - 2.0, f"pin {name} not on the east edge")
        else:
            checker.check(abs(pin["y"] - die[3]) < 2.0, f"pin {name} not on the north edge")


OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK"}
SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")
# pins of a register that take no data: scan, clock, reset and clock-gate controls
CONTROL_PINS = {"SCD", "SCE", "CLK", "RESET_B", "SET_B", "GATE_N"}
BUS_REACH_UM = 1500.0


def read_connections(path, components):
    """Each net's pins as (instance, pin), and each instance pin's net, from the DEF's NETS."""
    text = open(path).read()
    match = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    net_of = {}
    for statement in (match.group(1) if match else "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        pins = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            inst = inst.replace("\\", "")
            if inst == "PIN" or inst in components:
                pins.append((inst, pin))
                net_of[(inst, pin)] = name.group(1)
        nets[name.group(1)] = pins
    return nets, net_of


def bus_spans(components, nets, net_of, patterns):
    """For each register of the hit bus, the registers that launch the data into its D pin and those
    that capture its Q, traced through logic, with the Manhattan distance to each."""
    def sequential(inst):
        return inst != "PIN" and SEQUENTIAL_MASTER.match(components[inst]["master"])

    pins_of = {}
    for (inst, pin), net in net_of.items():
        pins_of.setdefault(inst, []).append((pin, net))

    def launching(net):
        found, seen, pending = set(), set(), [net]
        while pending:
            for inst, pin in nets.get(pending.pop(), []):
                if inst == "PIN" or pin not in OUTPUT_PINS or inst in seen:
                    continue
                seen.add(inst)
                if sequential(inst):
                    found.add(inst)
                else:
                    pending.extend(n for p, n in pins_of.get(inst, []) if p not in OUTPUT_PINS)
        return found

    def capturing(net):
        found, seen, pending = set(), set(), [net]
        while pending:
            for inst, pin in nets.get(pending.pop(), []):
                if inst == "PIN" or pin in OUTPUT_PINS or pin in CONTROL_PINS or inst in seen:
                    continue
                seen.add(inst)
                if sequential(inst):
                    found.add(inst)
                else:
                    pending.extend(n for p, n in pins_of.get(inst, []) if p in OUTPUT_PINS)
        return found

    spans = []
    unconnected = []
    for name, component in components.items():
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) or not sequential(name):
            continue
        sources = launching(net_of[(name, "D")]) if (name, "D") in net_of else set()
        sinks = capturing(net_of[(name, "Q")]) if (name, "Q") in net_of else set()
        # the bus starts at the distributor's registers, whose own inputs are its datapath
        if not name.startswith("g_bus_stage"):
            sources = set()
        elif not sources:
            unconnected.append(name)
        if not sinks:
            unconnected.append(name)
        for end in sources | sinks:
            other = components[end]
            spans.append((abs(other["x"] - component["x"]) + abs(other["y"] - component["y"]), name, end))
    return spans, unconnected


def check_chains(args, checker, settings):
    chains = {}
    for line in open(args.chains).read().splitlines()[1:]:
        chain, clock, position, flop = line.split("\t")
        chains.setdefault(int(chain), {"clock": clock, "flops": []})["flops"].append(flop)
    planned = settings["scan_chains"]
    limit = int(settings["scan_max_length"])
    for clock, numbers in planned.items():
        for number in numbers:
            checker.check(number in chains, f"chain {number} on {clock} is missing")
            if number in chains:
                checker.check(chains[number]["clock"] == clock, f"chain {number} is on {chains[number]['clock']}, planned {clock}")
                length = len(chains[number]["flops"])
                checker.check(0 < length <= limit, f"chain {number} holds {length} flops, at most {limit}")
    checker.check(set(chains) == {n for numbers in planned.values() for n in numbers}, f"chains {sorted(chains)} differ from the plan")
    firsts = set()
    for line in open(args.syncs):
        words = line.split()
        if len(words) == 2:
            firsts.add(words[0])
    for number, chain in chains.items():
        last = re.sub(r"\$[^.]*$", "", chain["flops"][-1].replace("\\", ""))
        checker.check(last not in firsts, f"chain {number} ends on the synchroniser stage {last}")
    print(f"chains: {len(chains)}, longest {max(len(c['flops']) for c in chains.values())} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["quad_engine", "helix_finder"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--syncs", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilisation")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_sizes(args.lef)
    die, components, pins, blockages, rows, units = read_def(args.def_file)
    checker = Checker()
    checker.check(len(components) > 0 and len(pins) > 0, "no components or pins in the layout")
    if args.level == "quad_engine":
        check_engine(args, checker, die, components, pins, blockages, rows, units, settings, sizes, limits)
    else:
        check_top(args, checker, die, components, pins, blockages, rows, units, settings, sizes, limits)
    check_chains(args, checker, settings)
    start = starting_utilisation(args, checker, die, settings, sizes)
    if args.level == "quad_engine":
        # starting utilisation of 53%, within the grid's rounding
        low, high = STARTING_UTILISATION
        checker.check(low <= start <= high, f"starting utilisation {100 * start:.1f}%, outside {100 * low:.1f}% to {100 * high:.1f}%")
    print(f"floorplan {args.level}: {checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
