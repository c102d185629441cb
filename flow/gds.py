import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="", help="cells that may have no layout")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# DEF
# The technology's LEF paths count from the DEF's folder, so every LEF is named in full.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# Cells made from LEF hold only pins and outlines: they are emptied and filled from the
# libraries' GDS. The vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    print(f"gds: reading {path}")
    layout.read(path)

# Only the design's own tree is written, so that unused library cells stay out.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
allowed = re.compile(args.empty) if args.empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

instances = sum(1 for _ in result.cell(args.top).each_inst())
print(f"gds: {instances} instances in {args.top}, {result.cells()} cells")
if errors:
    sys.exit(f"gds: {errors} cells without layout")
result.write(args.output)
print(f"gds: wrote {args.output}")
