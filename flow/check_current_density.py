#!/usr/bin/env python3
"""Holds the supply grid's segment currents from sign-off's drop analysis to the kit's DC current limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# Narrow wires have a fixed limit in mA instead of one per um of width (SG13G2 Process Specification,
# Maximum Current Densities): Metal1 up to 0.36 um, Metal2 to Metal5 up to 0.3 um.
NARROW_LIMITS = {
    "Metal1": (0.36, 0.36),
    "Metal2": (0.3, 0.6),
    "Metal3": (0.3, 0.6),
    "Metal4": (0.3, 0.6),
    "Metal5": (0.3, 0.6),
}
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CheckError(Exception):
    pass


def read_tech(path):
    """Layer order, type and DCCURRENTDENSITY AVERAGE of the technology LEF."""
    layers = []
    kinds = {}
    limits = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
                layers.append(layer)
            elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
            elif layer and words[:1] == ["TYPE"]:
                kinds[layer] = words[1].rstrip(";")
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2].rstrip(";"))
    if not limits:
        raise CheckError(f"{path}: no DCCURRENTDENSITY")
    return layers, kinds, limits


def cut_between(layers, kinds, lower, upper):
    """The cut layer between two routing layers, in either order."""
    for first, second in ((lower, upper), (upper, lower)):
        if first in layers and second in layers:
            start = layers.index(first)
            end = layers.index(second)
            between = layers[start + 1:end]
            if len(between) == 1 and kinds.get(between[0]) == "CUT":
                return between[0]
    raise CheckError(f"no single cut layer between {lower} and {upper}")


def read_def(path):
    """Each supply net's narrowest wire per layer and fewest cuts per cut layer, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    units = int(units.group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        cut = re.search(r"\+ LAYERS \S+ (\S+) \S+", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        rects = re.findall(r"\+ RECT (\S+)", statement)
        if cut and rowcol:
            vias[name.group(1)] = (cut.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif rects:
            raise CheckError(f"{path}: via {name.group(1)} is given by shapes, which this check does not count")

    widths = defaultdict(dict)
    cuts = defaultdict(dict)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no SPECIALNETS")
    for statement in section.group(1).split(";"):
        net = re.match(r"\s*- (\S+)", statement)
        if not net:
            continue
        net = net.group(1)
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens):
                layer = tokens[index + 1]
                width = int(tokens[index + 2]) / units
                if width > 0:
                    widths[net][layer] = min(width, widths[net].get(layer, width))
                index += 3
                continue
            if token in ("RECT", "POLYGON"):
                raise CheckError(f"{path}: net {net} has a {token} shape, whose width this check does not read")
            if token == "(":
                index = tokens.index(")", index) + 1
                if index < len(tokens) and layer and tokens[index] not in ("(", "+", "NEW") \
                        and not tokens[index].isdigit():
                    via = tokens[index]
                    if via not in vias:
                        raise CheckError(f"{path}: net {net} uses via {via}, which VIAS does not define")
                    cut, count = vias[via]
                    cuts[net][cut] = min(count, cuts[net].get(cut, count))
                    index += 1
                continue
            index += 1
    return widths, cuts


def read_macro_pins(paths):
    """The narrowest supply pin shape of the macros, per layer."""
    widths = {}
    for path in paths:
        pin = None
        supply = False
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["PIN"]:
                    pin = words[1]
                    supply = False
                elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif pin and words[:1] == ["USE"]:
                    supply = words[1].rstrip(";") in ("POWER", "GROUND")
                elif pin and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif pin and supply and words[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    width = min(abs(x1 - x0), abs(y1 - y0))
                    widths[layer] = min(width, widths.get(layer, width))
    return widths


def read_currents(path):
    """The largest current of each layer's wires and of each layer pair's vias, in mA."""
    largest = {}
    count = defaultdict(int)
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != COLUMNS:
            raise CheckError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                raise CheckError(f"{path}:{number}: cannot parse {row}")
            try:
                values = [float(row[column]) for column in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse {row}")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: a value is not finite in {row}")
            current = abs(values[4]) * 1e3
            key = (row[0], row[3]) if row[0] == row[3] else tuple(sorted((row[0], row[3])))
            count[key] += 1
            if current > largest.get(key, (-1.0,))[0]:
                largest[key] = (current, number)
    if not count:
        raise CheckError(f"{path}: no segments")
    return largest, count


def judge(net, csv_path, tech, widths, cuts, macro_widths):
    layers, kinds, limits = tech
    largest, count = read_currents(csv_path)
    rows = []
    for key in sorted(largest, key=lambda pair: (layers.index(pair[0]), layers.index(pair[1]))):
        current, line = largest[key]
        if key[0] == key[1]:
            layer = key[0]
            floor = min(value for value in (widths[net].get(layer), macro_widths.get(layer)) if value is not None) \
                if (layer in widths[net] or layer in macro_widths) else None
            if floor is None:
                raise CheckError(f"{net}: current on {layer}, where the grid has no shape of known width")
            if layer not in limits:
                raise CheckError(f"{layer}: no current limit in the technology LEF")
            narrow = NARROW_LIMITS.get(layer)
            if narrow and floor <= narrow[0]:
                limit = narrow[1]
                unit = "mA"
                load = current
            else:
                limit = limits[layer]
                unit = "mA/um"
                load = current / floor
            rows.append((layer, count[key], current, f"{floor:.2f} um", load, limit, unit, line))
        else:
            cut = cut_between(layers, kinds, *key)
            if cut not in cuts[net]:
                raise CheckError(f"{net}: current through {cut}, where the net has no via of known cut count")
            if cut not in limits:
                raise CheckError(f"{cut}: no current limit in the technology LEF")
            fewest = cuts[net][cut]
            rows.append((cut, count[key], current, f"{fewest} cuts", current / fewest, limits[cut], "mA/cut", line))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--currents", action="append", required=True, metavar="NET=CSV")
    args = parser.parse_args()

    failures = 0
    try:
        tech = read_tech(args.tech_lef)
        widths, cuts = read_def(args.def_path)
        macro_widths = read_macro_pins(args.macro_lef)
        print(f"{'net':<5} {'layer':<10} {'segments':>9} {'max mA':>9} {'narrowest':>10} "
              f"{'density':>9} {'limit':>7} {'unit':<7} {'ratio':>6}  csv line")
        for item in args.currents:
            net, _, path = item.partition("=")
            if not path:
                raise CheckError(f"{item}: give NET=CSV")
            for layer, segments, current, floor, load, limit, unit, line in judge(
                    net, path, tech, widths, cuts, macro_widths):
                ratio = load / limit
                verdict = "FAIL" if ratio > 1 else "ok"
                failures += ratio > 1
                print(f"{net:<5} {layer:<10} {segments:>9} {current:>9.4f} {floor:>10} {load:>9.4f} "
                      f"{limit:>7.2f} {unit:<7} {ratio:>6.1%}  {line} {verdict}")
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL current density: {error}")
        return 1

    if failures:
        print(f"FAIL current density: {failures} layers over the limit")
        return 1
    print("PASS current density: every layer of every net within the kit's DC limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
