#!/usr/bin/env python3
"""Outline of the block from a flat synthesized netlist, derived as the floorplan stage derives it."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from netlist_cells import Unreadable, read_lef_sizes, read_netlist, read_scan_twins, read_settings

LANE_INDEX = re.compile(r"lane[^0-9]*([0-9]+)")
REQUIRED = ["floorplan." + name for name in ("utilization", "aspect", "margin_x", "margin_y", "halo", "spine",
                                            "south_band", "row_height", "site_width", "label_fanout")]


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step * 1000) / 1000.0


def lane_of(name):
    match = LANE_INDEX.search(name)
    return int(match.group(1)) if match else None


def label_lanes(cells, aliases, blocks, fanout):
    # Every gate takes the lane of the nearest named register through nets of at most fanout pins,
    # as the floorplan stage labels them for its regions.
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for first, second in aliases:
        root[find(first)] = find(second)
    net_pins = defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            net_pins[find(net)].append(index)

    # The layout database holds the cells sorted by name, and a gate between two lanes goes to the
    # first that reaches it, so the named cells start in that order.
    label = {}
    queue = []
    for index in sorted(range(len(cells)), key=lambda index: cells[index][1].encode()):
        master, name, _ = cells[index]
        if master in blocks or name.startswith("_"):
            continue
        label[index] = lane_of(name)
        queue.append(index)
    while queue:
        following = []
        for index in queue:
            for net in cells[index][2]:
                pins = net_pins[find(net)]
                if len(pins) > fanout:
                    continue
                for other in pins:
                    if other in label or cells[other][0] in blocks:
                        continue
                    label[other] = label[index]
                    following.append(other)
        queue = following
    return label


def derive(cells, aliases, sizes, blocks, twins, settings):
    unknown = sorted({master for master, _, _ in cells if master not in sizes})
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    halo = settings["floorplan.halo"]
    label = label_lanes(cells, aliases, blocks, settings["floorplan.label_fanout"])

    cell_area = 0.0
    lane_area = defaultdict(float)
    macro_area = 0.0
    lane_macro_area = defaultdict(float)
    macro_count = Counter()
    for index, (master, name, _) in enumerate(cells):
        if master in blocks:
            width, height = sizes[master]
            area = (width + 2 * halo) * (height + 2 * halo)
            macro_area += area
            macro_count[master] += 1
            if lane_of(name) is not None:
                lane_macro_area[lane_of(name)] += area
            continue
        width, height = sizes[twins.get(master, master)]
        cell_area += width * height
        if label.get(index) is not None:
            lane_area[label[index]] += width * height
    if not lane_area:
        raise Unreadable("no lane found in the netlist")

    utilization = settings["floorplan.utilization"]
    row = settings["floorplan.row_height"]
    core_area = cell_area / utilization + macro_area
    core_w = snap(math.sqrt(core_area * settings["floorplan.aspect"]), 2 * settings["floorplan.site_width"])
    core_h = snap(core_area / core_w, row)
    half_w = (core_w - settings["floorplan.spine"]) / 2
    lane_h = max((lane_area[lane] / utilization + lane_macro_area[lane]) / half_w for lane in lane_area)
    return {
        "cells": sum(1 for master, _, _ in cells if master not in blocks),
        "cell_area": cell_area, "lane_area": dict(lane_area), "rest_area": cell_area - sum(lane_area.values()),
        "macro_area": macro_area, "macro_count": macro_count, "lane_macro_area": dict(lane_macro_area),
        "core_area": core_area, "core_w_exact": math.sqrt(core_area * settings["floorplan.aspect"]),
        "core_w": core_w, "core_h_exact": core_area / core_w, "core_h": core_h, "rows": round(core_h / row),
        "die_w": core_w + 2 * settings["floorplan.margin_x"], "die_h": core_h + 2 * settings["floorplan.margin_y"],
        "start": cell_area / (core_w * core_h - macro_area), "half_w": half_w,
        "lane_h_exact": lane_h, "lane_h": math.ceil(lane_h / row - 1e-9) * row,
        "south_h": math.ceil(settings["floorplan.south_band"] / row - 1e-9) * row,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    arguments = parser.parse_args()

    try:
        twins = read_scan_twins(arguments.settings)
        settings = read_settings(arguments.settings)
        missing = [key for key in REQUIRED if key not in settings]
        if missing:
            raise Unreadable(f"{arguments.settings}: no {', '.join(missing)}")
        sizes, blocks = read_lef_sizes(arguments.lef)
        cells, aliases = read_netlist(arguments.netlist, connections=True)
        figures = derive(cells, aliases, sizes, blocks, twins, settings)
    except (OSError, Unreadable) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1

    utilization = settings["floorplan.utilization"]
    lanes = sorted(figures["lane_area"])
    print(f"Outline of {arguments.netlist}, {len(lanes)} lanes, {figures['cells']} cells\n")
    print(f"{'part':12} {'cell area um2':>14} {'macros with halos um2':>22}")
    for lane in lanes:
        print(f"{'lane ' + str(lane):12} {figures['lane_area'][lane]:14,.0f} {figures['lane_macro_area'].get(lane, 0.0):22,.0f}")
    rest_macros = figures["macro_area"] - sum(figures["lane_macro_area"].values())
    print(f"{'rest':12} {figures['rest_area']:14,.0f} {rest_macros:22,.0f}")
    print(f"{'block':12} {figures['cell_area']:14,.0f} {figures['macro_area']:22,.0f}")
    print("\nMacros: " + ", ".join(f"{count} {master}" for master, count in sorted(figures["macro_count"].items())))

    print(f"\n    A_core = {figures['cell_area']:,.0f} / {utilization:.2f} + {figures['macro_area']:,.0f} = {figures['core_area']:,.0f} um2")
    print(f"    W_core = {figures['core_w_exact']:,.2f} um, rounded to {figures['core_w']:,.2f} um")
    print(f"    H_core = {figures['core_h_exact']:,.2f} um, rounded to {figures['core_h']:,.2f} um ({figures['rows']} rows)")
    die_area = figures["die_w"] * figures["die_h"] / 1e6
    print(f"    die    = {figures['die_w']:,.2f} x {figures['die_h']:,.2f} um = {die_area:.3f} mm2, {figures['die_w'] / figures['die_h']:.3f}:1")
    print(f"    U      = {figures['cell_area']:,.0f} / ({figures['core_w'] * figures['core_h']:,.0f} - {figures['macro_area']:,.0f})"
          f" = {100 * figures['start']:.1f}%")

    largest = max(lanes, key=lambda lane: figures["lane_area"][lane])
    print(f"\n    H_lane = (A_lane / U + A_lane_macros_with_halos) / ((W_core - spine) / 2)")
    print(f"           = ({figures['lane_area'][largest]:,.0f} / {utilization:.2f} + {figures['lane_macro_area'].get(largest, 0.0):,.0f})"
          f" / {figures['half_w']:,.2f} = {figures['lane_h_exact']:,.1f} um, {figures['lane_h']:,.1f} um in rows")
    per_half = math.ceil(len(lanes) / 2)
    north = figures["core_h"] - figures["south_h"] - per_half * figures["lane_h"]
    print(f"    with {per_half} lane band{'s' if per_half > 1 else ''} in each half and the south band of "
          f"{figures['south_h']:.1f} um, the north band has {north:,.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
