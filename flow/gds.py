# GDS of a level: the routed DEF through the kit's KLayout technology, with
# the cells' and blocks' layouts merged in by name.
import os
import re
import sys

import klayout.db as db

lyt = os.environ["KLAYOUT_TECH"]
def_file = os.environ["GDS_DEF"]
lef_files = os.environ["GDS_LEFS"].split()
gds_files = os.environ["GDS_CELLS"].split()
allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
out_file = os.environ["GDS_OUT"]

technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Every cell comes out empty, to be filled from its own GDS
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}")

# CELL LAYOUTS
# A cell that an earlier file already filled (a standard cell inside a
# partition's GDS) is kept as it is.
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files:
    layout.read(gds, cell_options)
    print(f"merged {gds}")

# Cells that no GDS filled
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        empty.append(cell.name)
unexpected = [name for name in empty if not (allow_empty and re.fullmatch(allow_empty, name))]
for name in sorted(empty):
    print(f"empty cell {name}" + ("" if name in unexpected else " (allowed)"))
if unexpected:
    sys.exit(f"{len(unexpected)} cells have no layout")

# Only the level and what it places
keep = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in keep:
        layout.delete_cell(cell.cell_index())

# No time stamps, so that merging the same layout again gives the same bytes
# and a level's sign-off report still names the file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"wrote {out_file}")
