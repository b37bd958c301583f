#!/usr/bin/env python3
"""Drawn cases for the mask XOR: a small base layout and two changed copies.

  base.gds         a top cell with a rectangle on Activ, GatPoly, Cont and Metal1 and one instance of a
                   child cell
  metal_only.gds   the same with a new Metal2 wire and Via1 cut: only interconnect layers differ
  added_cell.gds   the same with a second instance of the child cell, as an added cell would be:
                   Activ, GatPoly and Cont differ

Layer numbers are the kit's (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0).
"""

import argparse
import sys

import klayout.db as db


def draw(path, top_name, metal=False, added=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    child = layout.create_cell("case_gate")
    activ = layout.layer(1, 0)
    poly = layout.layer(5, 0)
    cont = layout.layer(6, 0)
    metal1 = layout.layer(8, 0)
    via1 = layout.layer(19, 0)
    metal2 = layout.layer(10, 0)
    child.shapes(activ).insert(db.Box(0, 0, 2000, 1000))
    child.shapes(poly).insert(db.Box(900, -200, 1100, 1200))
    child.shapes(cont).insert(db.Box(300, 400, 460, 560))
    child.shapes(metal1).insert(db.Box(200, 300, 600, 700))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(10000, 10000))))
    top.shapes(metal1).insert(db.Box(10000, 20000, 30000, 20300))
    if metal:
        top.shapes(metal2).insert(db.Box(29000, 15000, 29300, 20300))
        top.shapes(via1).insert(db.Box(29070, 20070, 29230, 20230))
    if added:
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(40000, 10000))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("out_dir")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    draw(f"{args.out_dir}/base.gds", args.top)
    draw(f"{args.out_dir}/metal_only.gds", args.top, metal=True)
    draw(f"{args.out_dir}/added_cell.gds", args.top, added=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
