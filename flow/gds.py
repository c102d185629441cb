import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--blocks", nargs="+", default=[], help="GDS of hardened partitions")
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

# HARDENED PARTITIONS
# A partition's GDS holds the same library cells and vias as the top. Its own cell takes the
# place of the outline that its LEF gave, and its instances point to the top's cells of the
# same name, which must have the same layout. A child that differs keeps a name of its own.
def same_layout(cell_a, layout_a, cell_b, layout_b):
    layers = {layout_a.get_info(index).to_s() for index in layout_a.layer_indexes()}
    layers |= {layout_b.get_info(index).to_s() for index in layout_b.layer_indexes()}
    for name in layers:
        info = db.LayerInfo.from_string(name)
        index_a = layout_a.find_layer(info)
        index_b = layout_b.find_layer(info)
        region_a = db.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else db.Region()
        region_b = db.Region(cell_b.begin_shapes_rec(index_b)) if index_b is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            return False
    return True


for path in args.blocks:
    print(f"gds: reading partition {path}")
    block_layout = db.Layout()
    block_layout.read(path)
    source = block_layout.top_cell()
    target = layout.cell(source.name)
    if target is None:
        sys.exit(f"gds: the design has no cell {source.name} for {path}")
    target.clear()
    for index in block_layout.layer_indexes():
        target.shapes(layout.layer(block_layout.get_info(index))).insert(source.shapes(index))

    children = {}
    renamed = 0
    for child_index in source.each_child_cell():
        child = block_layout.cell(child_index)
        existing = layout.cell(child.name)
        if existing is not None and same_layout(existing, layout, child, block_layout):
            children[child_index] = existing.cell_index()
            continue
        name = child.name if existing is None else f"{source.name}_{child.name}"
        copy = layout.create_cell(name)
        copy.copy_tree(child)
        children[child_index] = copy.cell_index()
        renamed += existing is not None
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = children[array.cell_index]
        target.insert(array)
    print(f"gds: {source.name} placed with {len(children)} child cells, {renamed} of them kept apart")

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
# No write times in the stream, so that the same layout always gives the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(args.output, save_options)
print(f"gds: wrote {args.output}")
