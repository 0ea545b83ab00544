"""Writes the three small layouts on which scripts/strict_antenna.sh is seen to
fail and to pass (python make_cases.py OUT; needs the klayout module).

Each has one transistor gate of 0.40 um2 (GatPoly 0.20 um wide across Activ,
2.0 um high) whose poly is contacted to a Metal1 plate of 20 x 20 um (400 um2,
a ratio of 1,000 against the limit of 200 without a diode):
  no_diode.gds     no diffusion on the net: both decks flag it (Ant.b).
  diode_above.gds  an n-diffusion of 1 um2 joins the net only through Metal2:
                   the kit's deck counts it as a diode for Metal1 too and
                   passes; the strict probe flags Metal1.
  diode_m1.gds     the same diffusion joined on Metal1: both pass.
Layers (layer/datatype) as the kit's layer definitions give them: Activ 1/0,
GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0.
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0)


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # transistor: Activ 2 x 2 um, poly 0.2 um across it, poly head above
    box(ACTIV, 0, 0, 2, 2)
    box(GATPOLY, 0.9, -0.3, 1.1, 2.3)
    box(GATPOLY, 0.7, 2.3, 1.3, 2.9)
    box(CONT, 0.92, 2.52, 1.08, 2.68)
    box(METAL1, 0.8, 2.4, 1.2, 2.8)
    # Metal1 strap to the plate, and the plate
    box(METAL1, 0.8, 2.4, 10.0, 2.8)
    box(METAL1, 10.0, 0.0, 30.0, 20.0)
    if diode is None:
        return layout.write(path)
    # n-diffusion 1 x 1 um with its contact and a Metal1 island, 40 um away
    box(ACTIV, 40.0, 0.0, 41.0, 1.0)
    box(CONT, 40.42, 0.42, 40.58, 0.58)
    if diode == "m1":
        box(METAL1, 30.0, 0.3, 40.7, 0.7)
    else:
        box(METAL1, 40.2, 0.2, 40.8, 0.8)
        box(VIA1, 40.41, 0.41, 40.59, 0.59)
        box(VIA1, 29.41, 0.41, 29.59, 0.59)
        box(METAL2, 29.2, 0.2, 40.8, 0.8)
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "no_diode.gds"), None)
write(os.path.join(out, "diode_above.gds"), "above")
write(os.path.join(out, "diode_m1.gds"), "m1")
