# GDS merge of the final layout

import sys
import pya

# Read the layout with the platform's layer map
# LEF paths are given in full, because the technology file's own paths count from the DEF's folder and a
# missing technology LEF loses every via with only a warning. No cell takes its LEF geometry: the SRAM
# abstracts cover their pins with solid obstruction, which the deck reads as spacing faults.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}")

# Fill the standard cells from the kit's GDS
for gds in gds_files.split():
    layout.read(gds)
    print(f"stream: merged {gds}")

# Keep only the design's own hierarchy
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith(allow_empty)]
if empty:
    print(f"stream: cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Check that the vias came through
via_layers = [layout.find_layer(number, 0) for number in (21, 25, 35, 45, 55, 65, 75)]
via_shapes = sum(1 for index in via_layers if index is not None and not top.begin_shapes_rec(index).at_end())
if via_shapes == 0:
    print("stream: the layout has no vias, so the technology LEF was not read")
    sys.exit(1)
print(f"stream: vias found on {via_shapes} of 7 via layers")

# Write the merged layout
layout.write(gds_file)
print(f"stream: wrote {gds_file}")
