#!/usr/bin/env python3
# ==============================================================================
# layer_gds.py : small GDS cases for the layer difference check
# ==============================================================================
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Kit layer numbers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)


def write_case(path, activ_shift=0, wire_shift=0, cell_shift=0):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {layer: layout.layer(*layer) for layer in (ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1)}

    # An inverter-like cell: diffusion, gate, contacts and its Metal1
    gate = layout.create_cell("case_gate")
    gate.shapes(layers[ACTIV]).insert(db.Box(100 + activ_shift, 200, 1300 + activ_shift, 900))
    gate.shapes(layers[GATPOLY]).insert(db.Box(600, 0, 760, 1200))
    gate.shapes(layers[CONT]).insert(db.Box(250, 450, 410, 610))
    gate.shapes(layers[CONT]).insert(db.Box(950, 450, 1110, 610))
    gate.shapes(layers[METAL1]).insert(db.Box(200, 400, 460, 1100))
    gate.shapes(layers[METAL1]).insert(db.Box(900, 400, 1160, 1100))

    # Two placed cells joined by a Metal2 wire through Via1
    top = layout.create_cell("case_top")
    for x in (0, 5000 + cell_shift):
        top.insert(db.CellInstArray(gate.cell_index(), db.Trans(x, 0)))
    top.shapes(layers[VIA1]).insert(db.Box(280, 900, 380, 1000))
    top.shapes(layers[VIA1]).insert(db.Box(5980 + cell_shift, 900, 6080 + cell_shift, 1000))
    top.shapes(layers[METAL2]).insert(db.Path([db.Point(330, 950), db.Point(330, 2000 + wire_shift),
                                                db.Point(6030 + cell_shift, 2000 + wire_shift),
                                                db.Point(6030 + cell_shift, 950)], 200))
    layout.write(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)
    write_case(os.path.join(folder, "layer_base.gds"))
    write_case(os.path.join(folder, "layer_wire_moved.gds"), wire_shift=480)
    write_case(os.path.join(folder, "layer_activ_moved.gds"), activ_shift=40)
    write_case(os.path.join(folder, "layer_cell_moved.gds"), cell_shift=480)
    with open(os.path.join(folder, "layer_broken.gds"), "wb") as broken:
        broken.write(b"\x00\x06\x00\x02\x02\x58 not a stream")


if __name__ == "__main__":
    main()
