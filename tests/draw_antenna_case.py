#!/usr/bin/env python3
"""Draws the bad input of the strict antenna check: one gate on a long Metal1 and Metal2 net, with and
without a diode on Metal1.

The gate is 0.13 x 1.0 um of GatPoly over Activ (0.13 um2). Its net has 0.36 x 200 um of Metal1 and
as much Metal2, 72 um2 each, so the ratio of each metal to the gate is about 550, well over the kit's
limit of 200 without a diode. The copy with a diode adds 1 um2 of n-type Activ with a contact to the
same Metal1, which the strict deck counts as protection from Metal1 on, so that copy must pass.
The files are written at run time from this script; none is committed.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the kit's drawing layers (datatype 0)
ACTIV = 1
GATPOLY = 5
CONT = 6
METAL1 = 8
METAL2 = 10
VIA1 = 19


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


def draw(path, top, with_diode):
    layout = db.Layout()
    layout.dbu = 0.005
    cell = layout.create_cell(top)

    # Transistor gate: poly across the active area, widened to a landing pad above it
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.3)
    box(cell, layout, GATPOLY, 0.32, 1.3, 0.68, 1.66)
    box(cell, layout, CONT, 0.42, 1.40, 0.58, 1.56)

    # The long net: Metal1 from the contact, Metal2 beside it, joined by one via at the far end
    box(cell, layout, METAL1, 0.31, 1.33, 200.31, 1.69)
    box(cell, layout, VIA1, 199.90, 1.43, 200.09, 1.62)
    box(cell, layout, METAL2, 0.31, 1.33, 200.31, 1.69)

    if with_diode:
        # n-type Activ of 1 um2 with a contact, joined to the net on Metal1
        box(cell, layout, ACTIV, 10.0, 2.5, 11.0, 3.5)
        box(cell, layout, CONT, 10.42, 2.92, 10.58, 3.08)
        box(cell, layout, METAL1, 10.31, 1.33, 10.69, 3.19)

    layout.write(path)
    print(f"{path}: gate 0.13 um2, Metal1 and Metal2 72 um2 each, {'with' if with_diode else 'without'} a diode")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("with_diode", help="GDS with the diode")
    parser.add_argument("without_diode", help="GDS without it")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    draw(args.with_diode, args.top, True)
    draw(args.without_diode, args.top, False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
