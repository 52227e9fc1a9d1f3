#!/usr/bin/env python3
"""Lists the synchronisers of a hierarchical netlist as the paths of their two stages."""
import re
import sys

SYNC = re.compile(r"^hf_(reset_)?sync(\$\w+)?$")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def walk(modules, module, prefix, found):
    for kind, name in modules.get(module, []):
        path = prefix + name
        if SYNC.match(kind):
            found.append(path)
        elif kind in modules:
            walk(modules, kind, path + ".", found)


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"find_syncs: no module {top} in {netlist}")
    found = []
    walk(modules, top, "", found)
    for path in sorted(found):
        print(f"{path}.stage1 {path}.stage2")


if __name__ == "__main__":
    main()
