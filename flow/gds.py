# GDS of tcd: the final DEF streamed with the platform's layer map, and the cells' own layouts merged in
import os
import sys

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
top = os.environ["DESIGN_TOP"]
def_file, gds_file = sys.argv[1:3]

# LEF paths are given in full, since the technology file counts relative ones from the DEF's folder,
# and the GDS then loses its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in os.environ["MACRO_NAMES"].split()]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"GDS FAIL: {def_file} has no cell {top}")

# Cells with a layout of their own lose their abstract, which the layout then replaces.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
drawn = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name != top and cell.name in drawn:
        cell.clear()
for path in cell_gds:
    layout.read(path)

# The SRAM macros have no layout in the platform, so they stay empty cells, which sign-off takes as black boxes.
black_boxes = set(os.environ["MACRO_NAMES"].split())
used = {layout.cell(index).name for index in layout.cell(top).each_child_cell()}
empty = sorted(name for name in used if layout.cell(name).is_empty() and name not in black_boxes)
if empty:
    sys.exit(f"GDS FAIL: cells without layout: {' '.join(empty)}")

layout.cell(top).write(gds_file)
print(f"GDS PASS: {gds_file}, {len(used)} cells under {top}, black boxes: {' '.join(sorted(black_boxes & used))}")
