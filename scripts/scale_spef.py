#!/usr/bin/env python3
"""Writes one corner's parasitics from the nominal extraction: the same network, with the
capacitance unit scaled to the corner's RC. The kit's pattern rules are nominal only; sign-off times
the slow corner with maximum and the fast corner with minimum RC, the rules' capacitance times 1.12
and 0.88 (its corners check says so), and resistance stays nominal. The kit's maximum and minimum
rules of its other rule set give +11.5% and -11.8% of total capacitance on the engine's final layout
(runs/r19_release.rst).

    scale_spef.py NOMINAL.spef SCALE OUT.spef
"""
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    source, scale, out = argv[0], float(argv[1]), argv[2]
    found = False
    with open(source) as reader, open(out, "w") as writer:
        for line in reader:
            if not found and line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] != "PF":
                    sys.exit(f"scale_spef: a capacitance unit that this script cannot scale: {line.strip()}")
                line = f"*C_UNIT {float(fields[1]) * scale:g} PF\n"
                found = True
            writer.write(line)
    if not found:
        sys.exit(f"scale_spef: {source} has no *C_UNIT line")
    print(f"scale_spef: {out}: capacitance unit scaled by {scale}")


if __name__ == "__main__":
    main(sys.argv[1:])
