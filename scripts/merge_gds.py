import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.lef_files = [os.path.abspath(path) for path in lef.split()]
config.read_lef_with_def = False

# one library of drawn cells: a cell that several files hold keeps the first file's drawing
library = pya.Layout()
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    library.read(path, library_options)
config.macro_layouts = [library]

layout = pya.Layout()
layout.read(def_file, options)

drawn = {cell.name for cell in library.each_cell()}
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge: the layout has no cell {top}")
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}
missing = sorted(name for name in placed - drawn if not name.startswith(config.via_cellname_prefix))
if missing:
    sys.exit(f"merge: no drawing for {len(missing)} cells: {' '.join(missing[:20])}")
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.delete()

# no time stamps, so that the same database always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"merge: {out} with {layout.cells()} cells")
