#!/usr/bin/env python3
"""RST tables of a block's LEF pins: signal pins by edge, layer and port, and the supply straps."""

import argparse
import re
import sys
from collections import defaultdict

EDGES = ["north", "south", "west", "east"]


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins, supplies = [], []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", body, re.S):
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", rects):
                shapes.append((layer, [float(value) for value in rect]))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        if re.search(r"USE\s+(POWER|GROUND)", body):
            supplies += [(name, layer, box) for layer, box in shapes]
        else:
            pins.append((name, *shapes[0]))
    if not pins or not supplies:
        sys.exit(f"{path}: no signal pins or no supply pins")
    return width, height, pins, supplies


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    sys.exit(f"pin at {box} is on no edge")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def supply_rows(supplies):
    straps = defaultdict(list)
    for net, layer, (x0, y0, x1, y1) in supplies:
        straps[(net, layer)].append((x0, y0, x1, y1))
    rows = []
    for (net, layer), boxes in sorted(straps.items()):
        widths = {round(x1 - x0, 2) for x0, _, x1, _ in boxes}
        if len(widths) != 1 or any(y1 - y0 <= x1 - x0 for x0, y0, x1, y1 in boxes):
            sys.exit(f"{net} on {layer} is not a set of north-south straps of one width")
        centres = sorted((x0 + x1) / 2 for x0, _, x1, _ in boxes)
        steps = {round(b - a, 2) for a, b in zip(centres, centres[1:])}
        pitch = f"{steps.pop():.2f}" if len(steps) == 1 else "varies"
        bottom = min(y0 for _, y0, _, _ in boxes)
        top = max(y1 for _, _, _, y1 in boxes)
        rows.append([net, layer, len(boxes), f"{widths.pop():.2f}", pitch,
                     f"{centres[0]:.2f} to {centres[-1]:.2f}", f"{bottom:.2f} to {top:.2f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    arguments = parser.parse_args()

    width, height, pins, supplies = read_lef(arguments.lef)
    groups = defaultdict(list)
    for name, layer, box in pins:
        edge, position = edge_of(box, width, height)
        groups[(edge, layer, re.sub(r"\[\d+\]$", "", name))].append(position)

    rows = []
    for (edge, layer, port), positions in groups.items():
        positions.sort()
        span = f"{positions[0]:.2f}" if len(positions) == 1 else f"{positions[0]:.2f} to {positions[-1]:.2f}"
        rows.append((EDGES.index(edge), positions[0], [edge, layer, f"``{port}``", len(positions), span]))
    rows = [row for _, _, row in sorted(rows)]

    print(table(rows, ["edge", "layer", "port", "pins", "span (um)"]))
    print()
    print(table(supply_rows(supplies), ["net", "layer", "straps", "width (um)", "pitch (um)", "centres, x (um)",
                                        "span, y (um)"]))


if __name__ == "__main__":
    main()
