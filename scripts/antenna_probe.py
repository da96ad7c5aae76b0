"""Writes a small GDS whose one gate breaks the kit's antenna ratio, so that
scripts/antenna_deck.sh can be seen to fail."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


# one transistor: Activ, GatPoly across it, and a poly pad with a contact
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.9, -0.3, 1.1, 1.6)
box(5, 0.7, 1.6, 1.3, 2.2)
box(6, 0.92, 1.82, 1.08, 1.98)

# a Metal1 plate of 400 um2 on the gate's 0.2 um2, with no diode on the net
box(8, 0.6, 1.7, 20.6, 21.7)

layout.write(sys.argv[1])
