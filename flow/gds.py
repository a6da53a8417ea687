# GDS merge of one level

import sys

import pya

# Inputs come as -rd variables: def_file, lef_files, gds_files, block_gds,
# tech_file, top, out_file, allow_empty
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


lef_list = lef_files.split()
gds_list = gds_files.split()
block_list = block_gds.split() if block_gds else []
empty_allowed = allow_empty.split() if allow_empty else []

# Read the routed DEF with the kit's layer map and absolute LEF paths,
# since the technology file names its LEFs relative to the DEF's folder
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty the cells that the libraries hold, and fill them from there. The
# memories have no layout in the kit: they stay empty, as their LEF
# obstructions are no metal and would stand 24 nm from their own pins.
library_cells = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name in library_cells or any(cell.name.startswith(prefix) for prefix in empty_allowed):
        cell.clear()
for path in gds_list:
    layout.read(path)
    print(f"gds: merged {path}")

# Hardened blocks replace their abstracts, with their own copies of cells
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_list:
    layout.read(path, overwrite)
    print(f"gds: merged block {path}")

# Every cell that the top uses must have a layout, memories aside
missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not any(cell.name.startswith(prefix) for prefix in empty_allowed):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

# Keep only the top and what it calls
for index in list(layout.each_top_cell()):
    if index != top_cell.cell_index():
        layout.delete_cell_rec(index)
layout.write(out_file)
print(f"gds: wrote {out_file}")
