# ---------------------------------------------------------------------
# gds.py
# Top level GDS from the final DEF and the cell layouts
# ---------------------------------------------------------------------

# Run as: klayout -zz -r flow/top/gds.py -rd layout_def=DEF -rd out=GDS
#   -rd lefs="TECH CELLS ..." -rd gds="CELLS.gds SRAM.gds PARTITION.gds"
#   -rd map=LAYER_MAP -rd top=NAME

import os
import sys

import pya

# The reader takes relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in lefs.split()]
gds_files = gds.split()

# =====================================================================
# Cell layouts
# =====================================================================
macro_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)

# =====================================================================
# Top level wires and placement
# =====================================================================
# Every macro, the partition and the SRAM included, is taken from the
# cell layouts by name, never drawn from its LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = macro_layouts
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.top_cell()
if top_cell.name != top:
    sys.exit(f"gds: top cell is {top_cell.name}, not {top}")

# =====================================================================
# Checks
# =====================================================================
# A placed cell without a layout would be an empty box in the GDS
empty = sorted({layout.cell(index).name for index in top_cell.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")

children = {layout.cell(index).name for index in top_cell.each_child_cell()}
for name in ("ftc_group", "RM_IHPSG13_2P_256x32_c2_bm_bist"):
    if name not in children:
        sys.exit(f"gds: {name} is not placed in {top}")

layout.write(out)
print(f"gds: {out}, {len(children)} cell masters under {top}")
