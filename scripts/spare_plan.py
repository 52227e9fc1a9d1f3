#!/usr/bin/env python3
"""The longest wire each spare kind may drive at the slow corner, and the plan's distance bound (doc/floorplan.rst)."""

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="slow corner's Liberty")
parser.add_argument("--plan", required=True, help="flow/LEVEL/spares.tcl")
parser.add_argument("--settings", required=True, help="flow/LEVEL/settings.tcl (slew_margin, cap_margin)")
parser.add_argument("--rc", required=True, help="the platform's setRC.tcl (set_wire_rc -signal)")
parser.add_argument("--cap-scale", type=float, required=True, help="sign-off's slow-corner capacitance over the flow's")
args = parser.parse_args()


def tcl_sets(path):
    """The plain 'set NAME VALUE' lines of a Tcl file; a braced value is a list of words."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{"):
                # a list over several lines is left out; the names read here are on one line
                value = value[1:-1].split() if value.endswith("}") else None
            values[name] = value
    return values


plan = tcl_sets(args.plan)
settings = tcl_sets(args.settings)
for name in ("spare_kinds",):
    if plan.get(name) is None:
        sys.exit(f"spare plan: {args.plan} has no {name}")
for name in ("slew_margin", "cap_margin"):
    if settings.get(name) is None:
        sys.exit(f"spare plan: {args.settings} has no {name}")
kinds = plan["spare_kinds"][0::2]

rc_resistance = rc_capacitance = None
with open(args.rc) as handle:
    for line in handle:
        match = re.match(r"\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            rc_resistance, rc_capacitance = (float(value) for value in match.groups())
if rc_resistance is None:
    sys.exit(f"spare plan: no set_wire_rc -signal line in {args.rc}")
# kOhm and pF per um in the platform's units; sign-off's slow corner takes more capacitance
r_wire = rc_resistance
c_wire = rc_capacitance * args.cap_scale

text = open(args.lib).read()
match = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
if not match:
    sys.exit("spare plan: no default_max_transition in the Liberty file")
max_transition = float(match.group(1))
match = re.search(r"default_max_capacitance\s*:\s*([\d.]+)", text)
if not match:
    sys.exit("spare plan: no default_max_capacitance in the Liberty file")
default_max_cap = float(match.group(1))
slew_target = max_transition * (1 - float(settings["slew_margin"]) / 100)


def block(source, start):
    """The text of the braced block that opens at or after start."""
    open_at = source.index("{", start)
    depth = 0
    for index in range(open_at, len(source)):
        if source[index] == "{":
            depth += 1
        elif source[index] == "}":
            depth -= 1
            if depth == 0:
                return source[open_at + 1:index]
    sys.exit("spare plan: unbalanced braces in the Liberty file")


def blocks(source, keyword):
    """(argument, body) of each block of the keyword in source, not nested ones."""
    found = []
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", source):
        found.append((match.group(1), block(source, match.start())))
    return found


def numbers(body, key):
    match = re.search(key + r'\s*\(\s*"([^"]*)"\s*\)', body)
    return [float(value) for value in match.group(1).split(",")]


def table(body):
    index_1 = numbers(body, "index_1")
    index_2 = numbers(body, "index_2")
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    values = [[float(value) for value in row.split(",")] for row in rows]
    return index_1, index_2, values


def interpolate(axis, value):
    """Index and weight for linear interpolation, extrapolating beyond the ends."""
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)
    return 0, 0.0


def lookup(lut, slew, load):
    index_1, index_2, values = lut
    i, wi = interpolate(index_1, slew)
    j, wj = interpolate(index_2, load)
    low = values[i][j] * (1 - wj) + values[i][j + 1] * wj
    high = values[i + 1][j] * (1 - wj) + values[i + 1][j + 1] * wj
    return low * (1 - wi) + high * wi


cells = {name: body for name, body in blocks(text, "cell")}


def input_pin_capacitance(cell):
    worst = 0.0
    for _, pin in blocks(cells[cell], "pin"):
        if re.search(r"direction\s*:\s*\"?input", pin):
            match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin)
            if match:
                worst = max(worst, float(match.group(1)))
    return worst


def reach(cell, pin_load):
    """Longest wire for the cell's slowest output arc, and what binds it."""
    if cell not in cells:
        sys.exit(f"spare plan: {cell} is not in the Liberty file")
    # output pins with timing arcs: a scan cell's test_cell group repeats its pins without any
    outputs = [(name, pin) for name, pin in blocks(cells[cell], "pin")
               if re.search(r"direction\s*:\s*\"?output", pin) and blocks(pin, "timing")]
    if not outputs:
        sys.exit(f"spare plan: {cell} has no output pin with timing arcs")
    best = None
    for name, pin in outputs:
        match = re.search(r"max_capacitance\s*:\s*([\d.]+)", pin)
        max_cap = float(match.group(1)) if match else default_max_cap
        cap_target = max_cap * (1 - float(settings["cap_margin"]) / 100)
        luts = []
        for _, timing in blocks(pin, "timing"):
            for kind in ("rise_transition", "fall_transition"):
                for _, body in blocks(timing, kind):
                    luts.append(table(body))
        if not luts:
            sys.exit(f"spare plan: {cell}/{name} has no transition table")

        def far_slew(length):
            load = c_wire * length + pin_load
            driver = max(lookup(lut, slew_target, load) for lut in luts)
            elmore = r_wire * length * (c_wire * length / 2 + pin_load)
            return math.hypot(driver, math.log(9) * elmore), load

        low, high = 0.0, 20000.0
        if far_slew(0)[0] > slew_target:
            sys.exit(f"spare plan: {cell}/{name} misses the slew target with no wire")
        for _ in range(60):
            middle = (low + high) / 2
            slew, load = far_slew(middle)
            if slew <= slew_target and load <= cap_target:
                low = middle
            else:
                high = middle
        slew, load = far_slew(low)
        binds = "slew" if abs(slew - slew_target) < 1e-3 else "capacitance"
        if best is None or low < best[0]:
            best = (low, name, slew, load, binds, cap_target)
    return best


pin_load = max(input_pin_capacitance(cell) for cell in kinds)
print(f"spare plan: slow-corner transition limit {max_transition:.4f} ns, target {slew_target:.4f} ns "
      f"({settings['slew_margin']}% margin); capacitance margin {settings['cap_margin']}%")
print(f"spare plan: wire {r_wire * 1000:.3f} ohm/um and {c_wire * 1000:.4f} fF/um (x{args.cap_scale}); "
      f"far-end pin {pin_load * 1000:.2f} fF (the largest input of the kinds)")
weakest = None
for cell in kinds:
    length, pin, slew, load, binds, cap_target = reach(cell, pin_load)
    print(f"spare plan: {cell:18s} {pin:3s} reach {length:7.0f} um  far-end slew {slew:.3f} ns  "
          f"load {load * 1000:6.1f} fF (limit {cap_target * 1000:.0f} fF)  bound by {binds}")
    if weakest is None or length < weakest[1]:
        weakest = (cell, length)
bound = weakest[1] / 2
print(f"spare plan: weakest {weakest[0]}, reach {weakest[1]:.1f} um; distance bound {bound:.1f} um; "
      f"grid pitches px + py at most {2 * bound:.0f} um")
if "spare_pitch" in plan:
    px, py = (float(value) for value in plan["spare_pitch"])
    far = (px + py) / 2
    print(f"spare plan: grid pitch {px:g} x {py:g} um, farthest point inside the grid {far:.0f} um")
    if far > bound:
        print(f"spare plan: FAIL, the grid leaves points {far:.0f} um from a cluster, over {bound:.0f}")
        sys.exit(1)
if "spare_bound" in plan and float(plan["spare_bound"]) > bound:
    print(f"spare plan: FAIL, the level's bound {plan['spare_bound']} um is over the derived {bound:.0f}")
    sys.exit(1)
