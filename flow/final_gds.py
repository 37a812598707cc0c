# ==============================================================================
# final_gds.py    GDS from the final DEF and the kit's cell layouts
# ==============================================================================

import re
import sys

import klayout.db as db

# Inputs from klayout -rd NAME=VALUE
lef_paths = lef_files.split(",")
gds_paths = gds_files.split(",")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
cell_layouts = []
for path in gds_paths:
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

# Cells with a FOREIGN entry take the kit's GDS in place of their LEF
# abstract, so the stream holds transistors, not outlines.
config = db.LEFDEFReaderConfiguration()
config.map_file = map_file
config.lef_files = lef_paths
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.produce_pins = True
config.produce_lef_pins = True

options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
print(f"GDS: top cell {top.name}, {layout.cells()} cells")

# ------------------------------------------------------------------------------
# Cells without layout
# ------------------------------------------------------------------------------

# Without its GDS a macro falls back to its LEF outline with no more than a
# warning, so every macro of the LEF files that the top uses must come from
# a cell layout, and none of those may be empty.
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
streamed = {}
for cell_layout in cell_layouts:
    for cell in cell_layout.each_cell():
        streamed[cell.name] = cell
missing = []
for cell_index in top.each_child_cell():
    name = layout.cell(cell_index).name
    if name not in macros:
        continue
    if name not in streamed or streamed[name].is_empty():
        missing.append(name)
if missing:
    print(f"GDS: {len(missing)} cells without layout: {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

# ------------------------------------------------------------------------------
# Port shapes on the drawing layers
# ------------------------------------------------------------------------------

# The decks join metal on datatype 0 and read labels on 25. The kit's map
# draws pins on both datatypes, and any pin shape (datatype 2) of the top
# cell that datatype 0 does not cover is copied there.
copied = 0
for info in list(layout.layer_infos()):
    if info.datatype != 2:
        continue
    pins = db.Region(top.shapes(layout.layer(info)))
    drawing_index = layout.layer(info.layer, 0)
    uncovered = pins - db.Region(top.shapes(drawing_index))
    top.shapes(drawing_index).insert(uncovered)
    copied += uncovered.count()
print(f"GDS: {copied} pin shapes copied to datatype 0")

# No time stamps in the library and structure headers, so that two builds
# of one commit stream the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print(f"GDS: written {gds_out}")
