#!/usr/bin/env python3
"""Cell area of one lane by module, from a flat netlist whose cells are named by their lane module."""

import argparse
import re
import sys
from collections import defaultdict

from netlist_cells import Unreadable, read_lef_sizes, read_liberty, read_netlist, read_scan_twins

LANE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.(.*)$")
MADE_UP = re.compile(r"^_\d+_$")
MODULES = ["sequencer", "cache", "window", "mac", "writeback", "bank_ctrl", "waiting_area", "store_ctrl", "queue"]
GLUE = "lane glue"


def module_of(path, children):
    head, _, rest = path.partition(".")
    if rest and head in children:
        return head[2:] if head.startswith("u_") else head
    return GLUE


def measure(cells, library, twins, blocks, lane):
    # Kept lane modules, known by the made-up names directly under them
    children = {f"u_{module}" for module in MODULES}
    for _, name, _ in cells:
        match = LANE.match(name)
        if match:
            head, _, rest = match.group(2).partition(".")
            if MADE_UP.match(rest):
                children.add(head)

    rows = defaultdict(lambda: [0, 0, 0.0])
    macros = []
    lane_totals = defaultdict(float)
    rest_area = 0.0
    unswapped = set()
    for master, name, _ in cells:
        match = LANE.match(name)
        if master in blocks:
            if match and int(match.group(1)) == lane:
                macros.append((match.group(2), master))
            continue
        if master not in library:
            raise Unreadable(f"cell {name} is a {master}, which the Liberty file does not hold")
        area, flop = library[master]
        if flop:
            if master in twins:
                if twins[master] not in library:
                    raise Unreadable(f"the scan twin {twins[master]} of {master} is not in the Liberty file")
                area = library[twins[master]][0]
            else:
                unswapped.add(master)
        if not match:
            rest_area += area
            continue
        lane_totals[int(match.group(1))] += area
        if int(match.group(1)) != lane:
            continue
        row = rows[module_of(match.group(2), children)]
        row[0] += 1
        row[1] += flop
        row[2] += area
    if not rows:
        raise Unreadable(f"no cell of lane {lane}")
    return rows, macros, lane_totals, rest_area, unswapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with the scan twins")
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--lane", type=int, default=0)
    arguments = parser.parse_args()

    try:
        library = read_liberty(arguments.liberty)
        twins = read_scan_twins(arguments.settings)
        sizes, blocks = read_lef_sizes(arguments.macro_lef)
        cells, _ = read_netlist(arguments.netlist)
        rows, macros, lane_totals, rest_area, unswapped = measure(cells, library, twins, blocks, arguments.lane)
    except (OSError, Unreadable) as error:
        print(f"lane area: {error}", file=sys.stderr)
        return 1

    total = sum(row[2] for row in rows.values())
    order = [module for module in MODULES if module in rows]
    order += sorted(module for module in rows if module not in MODULES and module != GLUE)
    order += [GLUE] if GLUE in rows else []
    print(f"Lane {arguments.lane} of {arguments.netlist}, every flop counted as its scan twin\n")
    print(f"{'module':14} {'cells':>7} {'flops':>6} {'area um2':>11} {'share':>7}")
    for module in order:
        cells_count, flops, area = rows[module]
        print(f"{module:14} {cells_count:7d} {flops:6d} {area:11.0f} {100 * area / total:6.1f}%")
    print(f"{'lane':14} {sum(row[0] for row in rows.values()):7d} {sum(row[1] for row in rows.values()):6d} "
          f"{total:11.0f} {100.0:6.1f}%")

    print("\nMacros of the lane, not counted above")
    for path, master in sorted(macros):
        width, height = sizes[master]
        print(f"  {path:40} {master:32} {width * height:10.0f} um2")

    print("\nCell area by lane, with the scan twins")
    for index in sorted(lane_totals):
        print(f"  lane {index:<8} {lane_totals[index]:11.0f} um2")
    print(f"  {'rest':13} {rest_area:11.0f} um2")
    if unswapped:
        print(f"\nFlops with no scan twin, counted as they are: {', '.join(sorted(unswapped))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
