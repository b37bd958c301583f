#!/usr/bin/env python3
"""Broken copies of a base revision's DEF for the spare check, each with one fault.

  nine     a tie net of a write-back group drives nine inputs: one input of another tie net of the
           same group joins a net of eight
  missing    one reserve group lacks its MUX2: the cell and its pins are taken out
  placed     one reserve NAND2 is PLACED and not FIXED
  connected  a spare inverter's output joins a tie net
  grid       one supply wire is moved by a site (for the rev B check against the base DEF)

Writes DIR/CASE.def for each case. Exits 1 if the DEF lacks what a case needs.
"""

import argparse
import re
import sys


def nets_span(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()
    text = open(args.def_file).read()
    start, end = nets_span(text)
    nets = text[start:end]

    # nine: a tie net of eight and another tie net of the same group
    statements = list(re.finditer(r"\n\s*- (" + re.escape(args.prefix) + r"(lane\d+)_tie_\d+_net)((?:\s*\(\s*\S+\s+\S+\s*\))+)", nets))
    full = None
    for match in statements:
        if len(re.findall(r"\(", match.group(3))) == 9:  # the tie cell's pin and eight inputs
            full = match
            break
    if full is None:
        print("no tie net of eight inputs")
        return 1
    other = next((m for m in statements if m.group(2) == full.group(2) and m.group(1) != full.group(1)), None)
    if other is None:
        print(f"no other tie net in {full.group(2)}")
        return 1
    moved = [pin for pin in re.findall(r"\(\s*\S+\s+\S+\s*\)", other.group(3)) if "_tie_" not in pin][0]
    broken = nets
    broken = broken.replace(other.group(0), other.group(0).replace(" " + moved, "", 1), 1)
    broken = broken.replace(full.group(0), full.group(0) + " " + moved, 1)
    open(f"{args.out_dir}/nine.def", "w").write(text[:start] + broken + text[end:])
    print(f"nine: {moved} moved from {other.group(1)} to {full.group(1)}")

    # missing: a reserve group's MUX2 taken out
    component = re.search(r"\n\s*- (" + re.escape(args.prefix) + r"reserve\d+_mux2_\d+) sg13g2_mux2_1 [^;]*;", text)
    if component is None:
        print("no reserve MUX2")
        return 1
    name = component.group(1)
    count = re.search(r"\nCOMPONENTS (\d+) ;", text)
    broken = text.replace(component.group(0), "", 1)
    broken = broken.replace(count.group(0), f"\nCOMPONENTS {int(count.group(1)) - 1} ;", 1)
    broken = re.sub(r"\s*\(\s*" + re.escape(name) + r"\s+\S+\s*\)", "", broken)
    open(f"{args.out_dir}/missing.def", "w").write(broken)
    print(f"missing: {name} taken out")

    # placed: one spare no longer fixed
    component = re.search(r"(\n\s*- " + re.escape(args.prefix) + r"reserve\d+_nand2_\d+ sg13g2_nand2_1 [^;]*?)\+ FIXED", text)
    if component is None:
        print("no fixed reserve NAND2")
        return 1
    open(f"{args.out_dir}/placed.def", "w").write(text.replace(component.group(0), component.group(1) + "+ PLACED", 1))
    print(f"placed: {component.group(1).split()[1]} made PLACED")

    # connected: a spare's output joins the first tie net of its group
    output = re.search(r"\n\s*- (" + re.escape(args.prefix) + r"(lane\d+)_inv_\d+) sg13g2_inv_1 ", text).group(1)
    net = next(m for m in statements if m.group(2) == output.split("_")[1])
    open(f"{args.out_dir}/connected.def", "w").write(text.replace(net.group(0), net.group(0) + f" ( {output} Y )", 1))
    print(f"connected: {output}/Y joined {net.group(1)}")

    # grid: one supply wire moved by a site
    grid = re.search(r"^SPECIALNETS \d+ ;.*?\n(\s+\+ ROUTED \S+ \d+ \+ SHAPE \S+ \( )(\d+)", text, re.M | re.S)
    if grid is None:
        print("no supply wire found")
        return 1
    start = grid.start(2)
    open(f"{args.out_dir}/grid.def", "w").write(text[:start] + str(int(grid.group(2)) + 480) + text[grid.end(2):])
    print("grid: one supply wire moved by 480 database units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
