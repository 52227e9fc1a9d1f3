"""Streams a routed DEF to GDS and fills each cell from the GDS files given, in order."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[], help="cell layouts; the first that holds a cell wins")
parser.add_argument("--allow-empty", default="^$", help="cells that may stay without a layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
config = options.lefdef_config
# LEF paths are given in full, so the result does not depend on the DEF's folder
config.lef_files = args.lef
config.read_lef_with_def = False
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), config.map_file)
# every macro stays an empty cell, to be filled from the GDS files below
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# fill the empty cells; a cell that is already drawn keeps its first layout
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(args.allow_empty)
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.bbox().empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    print("def_to_gds: cells without a layout: " + " ".join(sorted(empty)[:20]), file=sys.stderr)
    sys.exit(1)
if len(layout.top_cells()) != 1:
    names = " ".join(cell.name for cell in layout.top_cells())
    print(f"def_to_gds: {len(layout.top_cells())} top cells: {names}", file=sys.stderr)
    sys.exit(1)

# no time stamps, so that the same layout always streams to the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
print(f"def_to_gds: {top.name} with {layout.cells()} cells written to {args.out}")
