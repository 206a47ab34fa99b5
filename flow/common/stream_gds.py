import re
import sys

import pya

# Variables from the command line (klayout -rd NAME=VALUE): design, def_file, lyt, lefs, gds_files, allow_empty, out
lef_files = lefs.split()
cell_gds_files = gds_files.split()

# DEF WITH THE KIT'S LAYER MAP
# The LEF paths are given whole, because the technology file counts relative paths from the DEF's folder and
# a layout streamed from elsewhere would lose its vias. Cells come in empty and take their layout from the GDS.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.macro_resolution_mode = 2
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# CELL LAYOUTS
for gds in cell_gds_files:
    layout.read(gds)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# EMPTY CELLS
# Only the cells named by allow_empty may stay without a layout, as black boxes.
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells, first {missing[0]}")
print(f"{len(empty)} cells left empty: {' '.join(empty)}")

layout.write(out)
print(f"wrote {out} with {sum(1 for _ in layout.each_cell())} cells")
