#!/usr/bin/env python3
"""Copies a flat Verilog netlist without one output port, for a check against a reference that lacks it."""
import re
import sys


def main():
    source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    name = re.escape(port)
    header_end = text.index(";")
    header = text[:header_end]
    header = re.sub(r",\s*" + name + r"\b(?!\[)", "", header)
    header = re.sub(r"\(\s*" + name + r"\s*,", "(", header)
    body = text[header_end:]
    body, declarations = re.subn(r"^\s*output\s+(\[[^\]]*\]\s*)?" + name + r"\s*;\s*\n", "", body, flags=re.M)
    body, assigns = re.subn(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\s*\n", "", body, flags=re.M)
    if declarations != 1:
        sys.exit(f"remove_port: {declarations} declarations of {port} in {source}")
    if re.search(r"\b" + name + r"\b", header + body):
        sys.exit(f"remove_port: {port} is still used in {source} after removing {assigns} assignments")
    open(target, "w").write(header + body)


if __name__ == "__main__":
    main()
