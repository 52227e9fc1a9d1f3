"""Writes a four-state testbench for a final netlist: resets asserted with the clocks running,
then released, and every one-bit output other than the scan outputs read each cycle after
--settle cycles for --cycles cycles. Any X or Z there fails the run."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
parser.add_argument("--clock", action="append", required=True, help="PORT:PERIOD_NS")
parser.add_argument("--settle", type=int, default=8)
parser.add_argument("--cycles", type=int, default=200)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"reset_sim: no module {args.top} in {args.netlist}")
ports = []
for match in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", module.group(1), re.M):
    direction, _, high, low, name = match.groups()
    width = int(high) - int(low) + 1 if high is not None else 1
    ports.append((direction, name, width))
names = {name for _, name, _ in ports}
clocks = dict(entry.split(":") for entry in args.clock)
for port in list(clocks) + args.reset:
    if port not in names:
        sys.exit(f"reset_sim: no port {port}")
controls = [name for direction, name, width in ports if direction == "output" and width == 1 and not name.startswith("scan_")]
if not controls:
    sys.exit("reset_sim: no control outputs")
slowest = max(float(period) for period in clocks.values())

lines = ["`timescale 1ns/1ps", "module reset_sim_tb;"]
for direction, name, width in ports:
    kind = "wire" if direction == "output" else "reg"
    vector = f"[{width - 1}:0] " if width > 1 else ""
    lines.append(f"  {kind} {vector}{name};")
lines.append("  integer cycle, unknown;")
connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
lines.append(f"  {args.top} dut (\n{connections}\n  );")
for clock, period in clocks.items():
    lines.append(f"  initial {clock} = 1'b0;")
    lines.append(f"  always #{float(period) / 2:.3f} {clock} = ~{clock};")
lines.append("  initial begin")
for direction, name, width in ports:
    if direction == "input" and name not in clocks:
        lines.append(f"    {name} = '0;")
lines.append(f"    #{slowest * 6:.3f};")
for reset in args.reset:
    lines.append(f"    {reset} = 1'b1;")
lines.append(f"    #{slowest * args.settle:.3f};")
lines.append("    unknown = 0;")
lines.append(f"    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin")
lines.append(f"      #{slowest:.3f};")
for name in controls:
    lines.append(f"      if ($isunknown({name})) begin")
    lines.append("        if (unknown < 20)")
    lines.append(f'          $display("reset sim: {name} is %b %0d cycles after reset", {name}, cycle + {args.settle});')
    lines.append("        unknown = unknown + 1;")
    lines.append("      end")
lines.append("    end")
lines.append(f'    $display("reset sim: {len(controls)} control outputs over %0d cycles, %0d unknown readings", {args.cycles}, unknown);')
lines.append("    if (unknown != 0)")
lines.append('      $error("reset sim failed");')
lines.append("    $finish;")
lines.append("  end")
lines.append("endmodule")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"reset_sim: {len(controls)} control outputs: {' '.join(controls)}")
