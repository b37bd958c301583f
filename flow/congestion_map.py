#!/usr/bin/env python3
"""Draws the global router's congestion report over the die and its macros as a PNG."""

import argparse
import re
import struct
import sys
import zlib

ITEM = re.compile(r"violation type: (Horizontal|Vertical) congestion\s*\n\s*srcs:.*?\n\s*comment: capacity:(\d+) "
                  r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_def(path):
    """Die box and macro boxes in microns, from a placed DEF and the macro sizes given."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (RM_IHPSG13\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
        macros.append((master, float(x) / units, float(y) / units, orient))
    return die, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.report).read()
    items = ITEM.findall(text)
    if text.count("violation type:") != len(items):
        print(f"{arguments.report}: read {len(items)} of {text.count('violation type:')} entries", file=sys.stderr)
        return 1
    die, macros = read_def(arguments.def_file)
    sizes = read_macro_sizes(arguments.lef)
    if not macros or any(master not in sizes for master, *_ in macros):
        print("no macros, or a macro without a LEF size", file=sys.stderr)
        return 1

    # Grey macros on black, each gcell over capacity in yellow to red by its excess
    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int(x0 * scale))
        right = min(width, max(left + 1, int(x1 * scale)))
        top = max(0, height - max(1, int(y1 * scale)))
        bottom = min(height, height - int(y0 * scale))
        for y in range(top, max(top + 1, bottom)):
            for x in range(left, right):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = colour

    for master, x, y, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, bytes((90, 90, 90)))
    worst = max((int(item[3]) for item in items), default=1)
    for kind, capacity, usage, excess, x0, y0, x1, y1 in items:
        share = int(excess) / worst
        fill(float(x0), float(y0), float(x1), float(y1), bytes((255, int(220 * (1 - share)), 0)))
    write_png(arguments.output, pixels, width, height)
    print(f"{len(items)} gcell edges over capacity, the worst by {worst} tracks; {arguments.output} {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
