#!/usr/bin/env python3
"""Utilization of placed layouts as the specification defines it: cells over the core less the macros with halos."""

import argparse
import os
import re
import sys

from check_floorplan import read_lef_sizes, read_settings

COMPONENT = re.compile(r"- (\S+) (\S+)\s.*?\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) \S+", re.S)
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", re.M)


class Unreadable(Exception):
    pass


def measure(path, sizes, halo, row_height):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = [tuple(int(value) for value in row) for row in ROW.findall(text)]
    if not units or not section or not rows:
        raise Unreadable(f"{path}: no " + ", ".join(name for name, found in
                                                   (("UNITS", units), ("COMPONENTS", section), ("ROW", rows)) if not found))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable(f"{path}: a ROW line that is not one row of upright sites")
    units = int(units.group(1))
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, and holds {len(statements)}")

    cells = macros = 0.0
    count = 0
    for statement in statements:
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"{path}: unplaced or unread component: {statement[:120]}")
        master = match.group(2)
        if master not in sizes:
            raise Unreadable(f"{path}: no size for {master}")
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += (width + 2 * halo) * (height + 2 * halo)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
            count += 1

    x0 = min(x for x, _, _, _ in rows) / units
    x1 = max(x + sites * step for x, _, sites, step in rows) / units
    y0 = min(y for _, y, _, _ in rows) / units
    y1 = max(y for _, y, _, _ in rows) / units + row_height
    core = (x1 - x0) * (y1 - y0)
    return count, cells, core, macros, cells / (core - macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", settings[key] + ".lef") for key in ("response_macro", "bank_macro", "store_macro")]
    sizes = read_lef_sizes(lefs)
    halo = float(settings["floorplan.halo"])
    row_height = float(settings["floorplan.row_height"])

    print(f"{'layout':24} {'cells':>7} {'cell area um2':>14} {'core um2':>10} {'macros with halos um2':>22} {'utilization':>11}")
    try:
        for path in arguments.defs:
            count, cells, core, macros, utilization = measure(path, sizes, halo, row_height)
            print(f"{os.path.basename(path):24} {count:7d} {cells:14.0f} {core:10.0f} {macros:22.0f} {100 * utilization:10.1f}%")
    except (OSError, Unreadable) as error:
        print(f"utilization: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
