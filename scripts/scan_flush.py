"""Writes a testbench that flushes a pattern through every scan chain of a final netlist.

Chain lengths come from the stitch reports: the level's own, and those of its hardened
blocks, whose chains reach the top's scan ports from a given port index on.
"""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the level's final netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", required=True, help="the level's stitch report")
parser.add_argument("--block", action="append", default=[], help="REPORT:FIRST, a block's stitch report and its first port")
parser.add_argument("--extra", type=int, default=64, help="bits flushed beyond the longest chain")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read_chains(path):
    lengths = Counter()
    clocks = {}
    with open(path) as report:
        header = report.readline().split("\t")
        if header[:2] != ["chain", "clock"]:
            sys.exit(f"scan_flush: {path} is no stitch report")
        for line in report:
            chain, clock, _, _ = line.rstrip("\n").split("\t")
            lengths[int(chain)] += 1
            clocks[int(chain)] = clock
    return lengths, clocks


lengths, clocks = read_chains(args.chains)
for entry in args.block:
    path, first = entry.rsplit(":", 1)
    block_lengths, block_clocks = read_chains(path)
    for chain, length in block_lengths.items():
        lengths[int(first) + chain] = length
        clocks[int(first) + chain] = block_clocks[chain]

# the ports of the top module
text = open(args.netlist).read()
module = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"scan_flush: no module {args.top} in {args.netlist}")
ports = []
for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(2), re.M):
    direction, _, high, low, name = match.groups()
    width = int(high) - int(low) + 1 if high is not None else 1
    ports.append((direction, name, width))
names = {name: width for _, name, width in ports}
if "scan_in" not in names or "scan_out" not in names:
    sys.exit("scan_flush: the netlist has no scan ports")
width = names["scan_in"]
missing = [chain for chain in range(width) if chain not in lengths]
if missing:
    sys.exit(f"scan_flush: no stitch report for chains {missing}")
clock_ports = sorted(set(clocks.values()))
for clock in clock_ports:
    if clock not in names:
        sys.exit(f"scan_flush: no clock port {clock}")
longest = max(lengths.values())
cycles = longest + args.extra

lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
for direction, name, bits in ports:
    kind = "wire" if direction == "output" else "reg"
    vector = f"[{bits - 1}:0] " if bits > 1 else ""
    lines.append(f"  {kind} {vector}{name};")
lines.append(f"  reg pattern [0:{width - 1}][0:{cycles - 1}];")
lines.append(f"  integer length [0:{width - 1}];")
lines.append("  integer chain, cycle, compared, mismatches;")
lines.append("")
connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
lines.append(f"  {args.top} dut (\n{connections}\n  );")
lines.append("")
lines.append("  initial begin")
for direction, name, bits in ports:
    if direction == "output":
        continue
    if name in ("scan_en", "test_mode") or name in ("rst_n", "presetn"):
        lines.append(f"    {name} = 1'b1;")
    else:
        lines.append(f"    {name} = '0;")
for chain in range(width):
    lines.append(f"    length[{chain}] = {lengths[chain]};")
lines.append("    for (chain = 0; chain < %d; chain = chain + 1)" % width)
lines.append("      for (cycle = 0; cycle < %d; cycle = cycle + 1)" % cycles)
lines.append("        pattern[chain][cycle] = $urandom(chain * 7919 + cycle) % 2;")
lines.append("    compared = 0;")
lines.append("    mismatches = 0;")
lines.append("    #20;")
lines.append("    // shift: new bits go in while the clocks are low, and the chain ends are read before each edge")
lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
lines.append("      for (chain = 0; chain < %d; chain = chain + 1)" % width)
lines.append("        scan_in[chain] = pattern[chain][cycle];")
lines.append("      #10;")
lines.append("      for (chain = 0; chain < %d; chain = chain + 1)" % width)
lines.append("        if (cycle >= length[chain]) begin")
lines.append("          compared = compared + 1;")
lines.append("          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin")
lines.append("            if (mismatches < 20)")
lines.append('              $display("scan flush: chain %0d bit %0d reads %b, expected %b", chain, cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]]);')
lines.append("            mismatches = mismatches + 1;")
lines.append("          end")
lines.append("        end")
for clock in clock_ports:
    lines.append(f"      {clock} = 1'b1;")
lines.append("      #20;")
for clock in clock_ports:
    lines.append(f"      {clock} = 1'b0;")
lines.append("      #10;")
lines.append("    end")
lines.append(f'    $display("scan flush: %0d chains, longest %0d flops, %0d bits compared, %0d mismatches", {width}, {longest}, compared, mismatches);')
lines.append(f"    if (mismatches != 0 || compared != {sum(cycles - lengths[c] for c in range(width))})")
lines.append('      $error("scan flush failed");')
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"scan_flush: {width} chains of {min(lengths.values())} to {longest} flops, {cycles} cycles")
