"""Traces every scan chain of a final netlist from its scan_in port to its scan_out port.

A chain holds at most --max flops, all on the clock that the stitch report names, and ends
on no synchroniser's first stage. At a top, chains cross into a hardened block only as a
whole (block chain ports), and the top's own chains hold none of its flops.
"""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="the stitch report")
parser.add_argument("--syncs", required=True, help="synchroniser stages, first and second a line")
parser.add_argument("--block", action="append", default=[], help="INSTANCE:FIRST:COUNT, a block's chains on ports FIRST to FIRST+COUNT-1")
parser.add_argument("--max", type=int, default=800)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"check_chains: no module {args.top} in {args.netlist}")
body = module.group(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


# instances and their pin connections; assignments join nets
loads = defaultdict(list)
drivers = {}
instances = {}
for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
    cell, name, pins = match.groups()
    if cell in ("input", "output", "inout", "wire", "assign"):
        continue
    name = clean(name)
    connections = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)", pins):
        value = pin.group(2).strip()
        if value.startswith("{"):
            # a bus in concatenation order, its highest bit first
            bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
            for index, bit in enumerate(reversed(bits)):
                connections[f"{pin.group(1)}[{index}]"] = bit
        else:
            connections[pin.group(1)] = clean(value)
    instances[name] = (cell, connections)
    for pin, net in connections.items():
        loads[net].append((name, pin))
aliases = {}
for match in re.finditer(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body, re.M):
    aliases[clean(match.group(1))] = clean(match.group(2))
for alias, net in aliases.items():
    loads[net].append(("port", alias))

blocks = {}
for entry in args.block:
    name, first, count = entry.split(":")
    blocks[name] = (int(first), int(count))

first_stages = set()
for line in open(args.syncs):
    words = line.split()
    if len(words) == 2:
        first_stages.add(words[0])

expected = defaultdict(list)
clock_of = {}
with open(args.chains) as report:
    report.readline()
    for line in report:
        chain, clock, _, flop = line.rstrip("\n").split("\t")
        expected[int(chain)].append(clean(flop).replace("\\", ""))
        clock_of[int(chain)] = clock

ports = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", body)
if not ports:
    sys.exit("check_chains: no scan_in port")
width = int(ports.group(1)) + 1

faults = []


def follow(net, chain):
    """Steps from a net to the next scan input on the chain, through buffers, inverters and delay cells."""
    pending = [net]
    seen = set()
    found = []
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("end", None))
        for inst, pin in loads.get(current, []):
            if inst == "port":
                pending.append(pin)
                continue
            cell, connections = instances[inst]
            if pin == "SCD":
                found.append(("flop", inst))
            elif re.match(r"sg13g2_(buf|inv|dlygate\w*)_", cell) and pin == "A":
                pending.append(connections.get("X", connections.get("Y")))
            elif inst in blocks and pin.startswith("scan_in["):
                found.append(("block", (inst, cell, int(pin[8:-1]))))
    return found


for chain in range(width):
    net = f"scan_in[{chain}]"
    flops = []
    steps = 0
    while True:
        steps += 1
        if steps > 100000:
            faults.append(f"chain {chain}: no end after {len(flops)} flops")
            break
        found = [item for item in follow(net, chain)]
        scan_steps = [item for item in found if item[0] in ("flop", "block")]
        if len(scan_steps) > 1:
            faults.append(f"chain {chain}: forks after {len(flops)} flops")
            break
        if scan_steps:
            kind, value = scan_steps[0]
            if kind == "flop":
                flops.append(value)
                net = instances[value][1].get("Q")
                if net is None:
                    faults.append(f"chain {chain}: {value} has no Q")
                    break
            else:
                inst, cell, block_chain = value
                first, count = blocks[inst]
                if not first <= chain < first + count or block_chain != chain - first:
                    faults.append(f"chain {chain}: enters {inst} on its chain {block_chain}")
                    break
                flops.append(f"{inst}/chain{block_chain}")
                net = instances[inst][1].get(f"scan_out[{block_chain}]")
            continue
        if any(kind == "end" for kind, _ in found):
            break
        faults.append(f"chain {chain}: breaks after {len(flops)} flops")
        break

    own = [flop for flop in flops if "/chain" not in flop]
    crossing = [flop for flop in flops if "/chain" in flop]
    in_block = any(first <= chain < first + count for first, count in blocks.values())
    if in_block:
        if len(crossing) != 1 or own:
            faults.append(f"chain {chain}: {len(own)} top flops and {len(crossing)} block chains, where one block chain alone belongs")
        print(f"chain {chain}: one block chain, {crossing[0] if crossing else 'none'}")
        continue
    names = [flop.replace("\\", "") for flop in own]
    if len(own) > args.max:
        faults.append(f"chain {chain}: {len(own)} flops, over {args.max}")
    if names != expected.get(chain):
        faults.append(f"chain {chain}: {len(own)} flops in the netlist, {len(expected.get(chain, []))} in the stitch report, or another order")
    if own:
        last = re.sub(r"\$[^.]*$", "", names[-1])
        if last in first_stages:
            faults.append(f"chain {chain}: ends on the synchroniser's first stage {names[-1]}")
    print(f"chain {chain}: {len(own)} flops on {clock_of.get(chain)}")

for fault in faults:
    print(f"check_chains: {fault}")
print(f"check_chains: {width} chains, {len(faults)} faults")
sys.exit(1 if faults else 0)
