#!/usr/bin/env python3
"""Masks that rev B changes: a layer-by-layer XOR of two revisions' final GDS.

In SG13G2 the interconnect is Metal1 to Metal5, TopMetal1 and TopMetal2 and the vias between them.
Every other layer (wells, Activ, ThickGateOx, GatPoly, the implants, SalBlock, Cont, markers) lies
below the first metal or on no interconnect mask, and a difference there fails the check. Exit 1
then, 2 when a file can't be read.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

INTERCONNECT = re.compile(r"^(Metal[1-5]|TopMetal[12]|Via[1-4]|TopVia[12])\.")


def layer_names(path):
    """(layer, datatype) -> name, from the kit's layer properties"""
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise ValueError(f"{path}: no layer read")
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ValueError(f"{path}: no top cell {top}")
    return layout, cell


def texts(layout, cell, index):
    found = set()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_count(layout_a, cell_a, index_a, layout_b, cell_b, index_b, threads, tile_um):
    """Polygons of the XOR of one layer, flattened and taken in tiles"""
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    processor.input("a", cell_a.begin_shapes_rec(index_a) if index_a is not None else
                    db.RecursiveShapeIterator(layout_a, cell_a, []))
    processor.input("b", cell_b.begin_shapes_rec(index_b) if index_b is not None else
                    db.RecursiveShapeIterator(layout_b, cell_b, []))
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute("mask XOR")
    return result.count(), result.area() * layout_a.dbu * layout_a.dbu


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("base", help="the base revision's GDS")
    parser.add_argument("revb", help="the changed revision's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        layout_a, cell_a = read(args.base, args.top)
        layout_b, cell_b = read(args.revb, args.top)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL input: {error}")
        return 2
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"FAIL input: database units differ ({layout_a.dbu} and {layout_b.dbu})")
        return 2

    layers = {}
    for layout, key in ((layout_a, "a"), (layout_b, "b")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[key] = index

    interconnect_changed = []
    base_changed = []
    below = []
    for (layer, datatype), found in sorted(layers.items()):
        name = names.get((layer, datatype), f"unnamed {layer}/{datatype}")
        index_a = found.get("a")
        index_b = found.get("b")
        count, area = xor_count(layout_a, cell_a, index_a, layout_b, cell_b, index_b, args.threads, args.tile)
        labels_a = texts(layout_a, cell_a, index_a) if index_a is not None else set()
        labels_b = texts(layout_b, cell_b, index_b) if index_b is not None else set()
        labels = len(labels_a ^ labels_b)
        interconnect = bool(INTERCONNECT.match(name))
        if not interconnect:
            below.append(name)
        if count or labels:
            (interconnect_changed if interconnect else base_changed).append(name)
            print(f"{layer:>3}/{datatype:<3} {name:24s} DIFFERS  {count} polygons of XOR, {area:.3f} um2, "
                  f"{labels} labels")
        else:
            print(f"{layer:>3}/{datatype:<3} {name:24s} same")

    print(f"layers below the first metal or off the interconnect, in these files: {', '.join(below)}")
    print(f"interconnect layers changed: {', '.join(interconnect_changed) or 'none'}")
    if base_changed:
        print(f"FAIL masks: layers below the first metal differ: {', '.join(base_changed)}")
        return 1
    print("PASS masks: only interconnect layers differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
