# A bad input for make antenna-strict: one inverter whose input pin carries a 50 x 50 um Metal1 plate and no diode

import os
import sys

import klayout.db as db

out = sys.argv[1]
kit_cells = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")

layout = db.Layout()
layout.read(kit_cells)
inverter = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_plate")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

# The strip meets pin A (Metal1, 0.31 to 0.625 by 1.52 to 1.85 um) between the cell's supply rails.
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(db.DBox(-51.0, -23.3, -1.0, 26.7))
top.shapes(metal1).insert(db.DBox(-1.0, 1.55, 0.45, 1.82))

options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)
