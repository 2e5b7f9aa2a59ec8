import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[])
parser.add_argument("--allow-empty", default="")
parser.add_argument("--top", required=True)
parser.add_argument("output")
arguments = parser.parse_args()

# the technology's own LEF paths count from the DEF's folder, so every LEF is named here in full
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
# instance names go with the references as property 1, so that a cell such as a spare can be found by name
options.lefdef_config.instance_property_name = 1

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file} has no cell {arguments.top}")

# the abstracts from LEF give way to the cells' own layouts, and a cell allowed to stay empty loses its
# abstract too; vias from the DEF stay as they are
drawn = set()
for path in arguments.cells + arguments.blocks:
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if name in drawn or (allowed and allowed.fullmatch(name)):
        layout.cell(name).clear()
for path in arguments.cells:
    layout.read(path)

# a hardened block's stream holds the kit's cells again, which must replace and not add to the ones read
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in arguments.blocks:
    layout.read(path, block_options)

empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
for name in empty:
    print(f"empty cell allowed: {name}")

# only the design and what it places
save = db.SaveLayoutOptions()
save.format = "GDS2"
# no time stamps, so that a stream rebuilt from the same database is the same file
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(arguments.output, save)
print(f"wrote {arguments.output}: {len(placed)} cell kinds, {sum(1 for _ in top.each_inst())} instances")
