#!/usr/bin/env python3
"""Fails on any cell or instance of the withdrawn SRAM macro in netlists, DEF or GDS files."""
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


COMMENTS = {".v": "//", ".sv": "//", ".def": "#", ".lef": "#", ".cdl": "*", ".sp": "*", ".spice": "*"}


def text_hits(path, kind):
    word = re.compile(r"\b" + WITHDRAWN + r"\b")
    marker = COMMENTS[kind]
    hits = []
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split(marker, 1)[0] if marker != "*" else ("" if line.lstrip().startswith("*") else line)
            if word.search(code):
                hits.append(f"{path}:{number}: {line.strip()[:120]}")
    return hits


def gds_hits(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    hits = []
    for cell in layout.each_cell():
        if cell.name == WITHDRAWN:
            hits.append(f"{path}: cell {cell.name}, {len(list(cell.each_parent_inst()))} placements")
    return hits


def main(argv):
    if not argv:
        print("check_withdrawn: no files given", file=sys.stderr)
        return 2
    hits = []
    for name in argv:
        path = Path(name)
        if not path.is_file():
            print(f"check_withdrawn: {path} is missing", file=sys.stderr)
            return 2
        kind = path.suffixes[-2] if path.suffix == ".gz" and len(path.suffixes) > 1 else path.suffix
        if kind in (".gds", ".gds2", ".oas"):
            hits += gds_hits(path)
        elif kind in COMMENTS:
            hits += text_hits(path, kind)
        else:
            print(f"check_withdrawn: {path} is of no known kind", file=sys.stderr)
            return 2
    for hit in hits:
        print(hit)
    print(f"check_withdrawn: {len(argv)} files, {len(hits)} uses of {WITHDRAWN}")
    return 1 if hits else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
