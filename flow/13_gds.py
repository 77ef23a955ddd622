# ==============================================================================
# 13_gds.py : final DEF and cell layouts merged into one GDS
# ==============================================================================

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# ------------------------------------------------------------------------------
# Layer map and abstracts
# ------------------------------------------------------------------------------

# The platform's technology gives the layer map: drawn shapes on datatype 0,
# pins on 251 and their labels on 2.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeregfile_64x64.lef",
    "fakeram7_128x64.lef",
)]

# Cells come from their own layouts, never from the LEF abstracts.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# Every cell that the design uses must now have a layout, except the fake
# memories, which have none and stay empty cells.
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if allow_empty.match(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    print("gds: cells without a layout: %s" % " ".join(sorted(missing)))
    sys.exit(1)

# Cells of the kit's libraries that the design doesn't use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

layout.write(gds_file)
print("gds: %s with %d cells, top %s" % (gds_file, layout.cells(), top.name))
