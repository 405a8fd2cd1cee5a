# ---------------------------------------------------------------------
# antenna_case.py
# Inverter on a long bare wire for the antenna check
# ---------------------------------------------------------------------

# Run as: klayout -zz -r scripts/antenna_case.py -rd cells=CELLS.gds -rd out=GDS

import sys

import pya

METAL1  = (8, 0)
WIRE_UM = 400.0

# Input pin A of sg13g2_inv_1, in um
PIN_LEFT, PIN_RIGHT, PIN_BOTTOM, PIN_TOP = 0.31, 0.625, 1.52, 1.85

layout = pya.Layout()
layout.read(cells)
inverter = layout.cell("sg13g2_inv_1")
if inverter is None:
    sys.exit(f"antenna_case: no sg13g2_inv_1 in {cells}")

top = layout.create_cell("antenna_case")
top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans()))

# A Metal1 wire of 400 um on the gate, with no diode and no driver
metal1 = layout.layer(*METAL1)
top.shapes(metal1).insert(pya.DBox(PIN_LEFT - WIRE_UM, PIN_BOTTOM, PIN_RIGHT, PIN_TOP))

options = pya.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
