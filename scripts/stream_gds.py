import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# cell layouts, one layout a file
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# The LEF files are named by absolute path, so vias resolve wherever the DEF lies.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
# The SRAM's LEF names no FOREIGN cell, so without this its abstract would
# stand in for its drawn layout.
config.macro_resolution_mode = 2
config.dbu = 0.001

design = db.Layout()
design.read(args.def_file, options)
top = design.cell(args.top)
if top is None:
    sys.exit(f"stream_gds: no cell {args.top} in {args.def_file}")

# every cell that the DEF places needs its drawn layout
empty = sorted(
    cell.name for cell in design.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty()
)
if empty:
    sys.exit(f"stream_gds: {len(empty)} cells without layout, first {empty[:5]}")

# The DEF's pins land on the pin purpose (datatype 16) only. They are drawn on
# the metal purpose too, or wires that end on a pin stop short of it.
copied = 0
for layer_index in design.layer_indexes():
    info = design.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    metal = design.layer(info.layer, 20)
    shapes = top.shapes(layer_index)
    copied += shapes.size()
    top.shapes(metal).insert(shapes)

# keep the top and what it instantiates
for cell in list(design.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

design.write(args.out)
print(f"stream_gds: {args.out}, top {args.top}, {len(cell_layouts)} cell libraries, {copied} pin shapes copied")
