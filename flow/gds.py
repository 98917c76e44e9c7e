# GDS of a routed level: its DEF read through the platform's layer map, the
# cells' layout merged in, and the layout of hardened blocks over their
# abstracts

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--lef", action="append", default=[], help="LEF of a macro in the DEF")
parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block in the DEF")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavours = ["R", "L", "SL"]

# The platform's technology, with its LEF paths made absolute: the .lyt
# counts them from the DEF's folder, and a wrong one drops the vias with
# only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours]
    + [os.path.abspath(path) for path in args.lef]
)
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts, then the blocks. A block's GDS holds the cells it uses as
# well, drawn from the same files, so its copies replace ours unchanged.
for tag in flavours:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.block:
    layout.read(path, block_options)

# The memories ship no layout, so they stay empty cells; any other empty cell
# is an error.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell():
        cell.ghost_cell = False
    if cell.is_empty() and not cell.name.startswith("fake"):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")

# Port labels also on the pin datatype, where the cells keep theirs
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 2 or not 19 <= info.layer <= 90:
        continue
    target = layout.layer(info.layer, 251)
    for shape in top.shapes(index).each(db.Shapes.STexts):
        top.shapes(target).insert(shape.text)

# Unused cells from the libraries go.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

if len([cell for cell in layout.each_cell() if cell.is_top()]) != 1:
    sys.exit("more than one top cell")
# No dates in the header, so that a rebuild gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.gds_file, save_options)
print(f"wrote {args.gds_file}: top {top.name}, {len(used) - 1} cells")
