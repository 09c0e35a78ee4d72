# GDS merge of the final DEF and the cell layouts
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# Give the LEF files by absolute path: the technology file names them
# relative to the DEF's folder, and vias go missing with only a warning
# where that path does not hold.
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
print(f"gds: reading {input_def}")
layout.read(input_def, options)

# Replace each cell's abstract with its drawn layout
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    print(f"gds: merging {path}")
    layout.read(path, cell_options)

top_cell = layout.cell(top_name)
if top_cell is None:
    sys.exit(f"gds: FAILED, no cell {top_name} in {input_def}")

# Every cell under the top must have drawn shapes of its own
used = set(top_cell.called_cells())
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()]
if empty:
    sys.exit(f"gds: FAILED, {len(empty)} cells have no layout, such as {empty[0]}")

# Keep only the top and what it uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(output_gds)
print(f"gds: wrote {output_gds} with {len(used)} cells under {top_name}")
