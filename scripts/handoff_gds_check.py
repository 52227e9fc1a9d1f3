#!/usr/bin/env python3
"""Reads a level's hand-off GDS back in the open layout tool: one top cell, named for the level, with
the outline of its abstract, and no cell or placement of the withdrawn SRAM macro.

    handoff_gds_check.py GDS LEVEL WIDTH_UM HEIGHT_UM
"""
import sys

import klayout.db as db

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    path, level, width, height = argv[0], argv[1], float(argv[2]), float(argv[3])
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    failures = []
    if tops != [level]:
        failures.append(f"top cells {tops}, expected [{level}]")
    withdrawn = [cell for cell in layout.each_cell() if cell.name == WITHDRAWN]
    if withdrawn:
        failures.append(f"cell {WITHDRAWN} present, {len(list(withdrawn[0].each_parent_inst()))} placements")
    cells = layout.cells()
    if tops == [level]:
        box = layout.top_cell().dbbox()
        # the outline lies within the abstract's size, to the database unit; shapes never reach beyond it
        if box.width() > width + 0.01 or box.height() > height + 0.01 or box.width() < 0.99 * width or box.height() < 0.99 * height:
            failures.append(f"extent {box.width():.2f} x {box.height():.2f} um against the abstract's {width:.2f} x {height:.2f}")
    for failure in failures:
        print(f"handoff gds {level}: FAIL {failure}")
    if failures:
        return 1
    print(f"handoff gds {level}: PASS, top cell {level}, {cells} cells, extent {box.width():.2f} x {box.height():.2f} um, no {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
