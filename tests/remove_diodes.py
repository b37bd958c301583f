#!/usr/bin/env python3
"""Writes a copy of a GDS without the antenna diodes placed in its top cell."""

import argparse
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    diode = layout.cell_by_name(DIODE) if layout.has_cell(DIODE) else None
    if top is None or diode is None:
        print(f"{args.gds}: no cell {args.top if top is None else DIODE}")
        return 1
    removed = [instance for instance in top.each_inst() if instance.cell_index == diode]
    if not removed:
        print(f"{args.gds}: no {DIODE} in {args.top}")
        return 1
    for instance in removed:
        instance.delete()
    layout.write(args.copy)
    print(f"{args.copy}: {len(removed)} {DIODE} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
