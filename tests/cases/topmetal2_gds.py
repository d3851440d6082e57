# ==============================================================================
# topmetal2_gds.py : small layouts for the TopMetal2 check
# ==============================================================================
import os
import sys

import klayout.db as db


def write(path, layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    leaf = layout.create_cell("leaf")
    for layer, datatype in layers:
        leaf.shapes(layout.layer(layer, datatype)).insert(db.Box(0, 0, 2000, 2000))
    top.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(10000, 5000))))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
# Metal1, TopMetal1 and its pin
write(os.path.join(folder, "topmetal1_only.gds"), [(8, 0), (126, 0), (126, 2)])
# A TopMetal2 pin inside a child cell
write(os.path.join(folder, "topmetal2_pin.gds"), [(8, 0), (126, 0), (134, 2)])
