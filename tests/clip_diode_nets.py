#!/usr/bin/env python3
"""Writes the nets of a GDS's antenna diodes, with every cell on them, as a GDS of their own."""

import argparse
import sys

import klayout.db as db

DIODE = "sg13g2_antennanp"
STACK = [("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50),
         ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134)]
DEVICE_LAYERS = [(1, 0), (5, 0)]
PIN_LABELS = (8, 25)
SUPPLIES = {"VDD", "VSS"}


def device_cells(layout):
    layers = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
    return {cell.cell_index() for cell in layout.each_cell()
            if any(not cell.bbox_per_layer(layer).empty() for layer in layers)}


def trace(layout, top, diodes, limit):
    """Follows the metals and vias from the diodes' Metal1 and returns the net's own wiring and its cells."""
    layers = [layout.find_layer(number, 0) for _, number in STACK]
    devices = device_cells(layout)
    found = [set() for _ in STACK]
    wiring = [db.Region() for _ in STACK]
    cells = {}

    # seeds: the Metal1 under each diode's signal pin label
    frontier = [db.Region() for _ in STACK]
    labels = layout.find_layer(*PIN_LABELS)
    for instance in diodes:
        cells[str(instance.cell_inst)] = instance.cell_inst
        cell = layout.cell(instance.cell_index)
        points = [shape.text.trans.disp for shape in cell.shapes(labels).each(db.Shapes.STexts)
                  if shape.text.string not in SUPPLIES] if labels is not None else []
        pins = [polygon for polygon in (shape.polygon for shape in cell.shapes(layers[0]).each() if shape.polygon)
                if any(polygon.inside(point) for point in points)]
        if not pins:
            raise ValueError(f"{cell.name} has no signal pin on {STACK[0][0]}")
        for polygon in pins:
            polygon = polygon.transformed(instance.trans)
            found[0].add(polygon)
            frontier[0].insert(polygon)

    # Each pass takes the shapes that touch the last pass's shapes on the same layer or the layers
    # next to it. Shapes inside a cell count for the net but are written with their cell.
    while any(not region.is_empty() for region in frontier):
        reached = [db.Region() for _ in STACK]
        for level, layer in enumerate(layers):
            neighbours = [frontier[near] for near in (level - 1, level, level + 1) if 0 <= near < len(STACK)]
            if layer is None or all(region.is_empty() for region in neighbours):
                continue
            search = db.Region()
            for region in neighbours:
                search += region
            iterator = db.RecursiveShapeIterator(layout, top, layer, search, False)
            while not iterator.at_end():
                shape = iterator.shape()
                if shape.is_box() or shape.is_path() or shape.is_polygon():
                    polygon = shape.polygon.transformed(iterator.trans())
                    if polygon not in found[level] and db.Region(polygon).interacting(search).count():
                        found[level].add(polygon)
                        reached[level].insert(polygon)
                        path = iterator.path()
                        if path and path[0].inst().cell_index in devices:
                            cells[str(path[0].inst().cell_inst)] = path[0].inst().cell_inst
                        else:
                            wiring[level].insert(polygon)
                iterator.next()
        frontier = reached
        if sum(map(len, found)) > limit:
            raise ValueError(f"the diodes' nets hold more than {limit} shapes; a supply may be among them")
    return wiring, cells, [len(shapes) for shapes in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("clip")
    parser.add_argument("--top", required=True)
    parser.add_argument("--diodes", type=int, default=4, help="nets of at most this many diodes, lowest left first")
    parser.add_argument("--limit", type=int, default=200000, help="shapes on all the nets together")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    diode = layout.cell_by_name(DIODE) if layout.has_cell(DIODE) else None
    if top is None or diode is None:
        print(f"{args.gds}: no cell {args.top if top is None else DIODE}")
        return 1
    diodes = sorted((instance for instance in top.each_inst() if instance.cell_index == diode),
                    key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
    if not diodes:
        print(f"{args.gds}: no {DIODE} in {args.top}")
        return 1
    diodes = diodes[:args.diodes]
    if layout.find_layer(STACK[0][1], 0) is None:
        print(f"{args.gds}: no {STACK[0][0]}")
        return 1

    try:
        wiring, cells, counts = trace(layout, top, diodes, args.limit)
    except ValueError as error:
        print(f"{args.gds}: {error}")
        return 1

    # The clip takes the design's name, so that the check reads it as it reads the whole GDS.
    top.name = f"{args.top}_whole"
    clip = layout.create_cell(args.top)
    for (_, number), region in zip(STACK, wiring):
        if not region.is_empty():
            clip.shapes(layout.find_layer(number, 0)).insert(region)
    for array in cells.values():
        clip.insert(array)
    options = db.SaveLayoutOptions()
    options.select_cell(clip.cell_index())
    layout.write(args.clip, options)

    kinds = sorted({layout.cell(array.cell_index).name for array in cells.values()})
    print(f"{args.clip}: nets of {len(diodes)} {DIODE}, {sum(counts)} shapes, {len(cells)} cells ({', '.join(kinds)})")
    print("shapes by layer: " + ", ".join(f"{name} {count}" for (name, _), count in zip(STACK, counts) if count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
