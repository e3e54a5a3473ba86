#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no shapes")
arguments = parser.parse_args()

# DEF WITH ITS LEF
# The LEF files are given by full path. Found relative to the DEF, they
# would be missed with only a warning and the vias lost.
options = db.LoadLayoutOptions()
options.lefdef_config.map_file = arguments.map
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"FAIL: {arguments.def_file} has no cell {arguments.top}")

# The LEF stand-ins of the cells and macros are emptied, apart from the
# vias that the DEF reader made, and filled again from their GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# CHECKS
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(arguments.top).copy_tree(top)
errors = []
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        errors.append(f"cell {cell.name} has no layout in the given GDS files")
    elif cell.name != arguments.top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed in {arguments.top}")
if errors:
    for error in errors:
        print(f"FAIL: {error}")
    sys.exit(1)

result.write(arguments.out)
print(f"{arguments.out}: {sum(1 for _ in result.each_cell())} cells from {len(arguments.gds)} GDS files")
