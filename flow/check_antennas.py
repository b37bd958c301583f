#!/usr/bin/env python3
"""Runs a stricter form of the kit's antenna deck on a GDS and fails on any marker."""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# The kit's deck takes a gate as protected when a diode lies anywhere on its net, even where only a
# higher metal joins the two. The strict form counts a layer's ratio only while no diode is joined
# at that layer, and sets the net-wide diode flag to 0, so the limit without a diode applies.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])


def strict_deck(kit_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise ValueError(f"{kit_deck}: '{old}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)

    # The deck finds its rule values beside itself, and the copy lives elsewhere.
    lines = text.split("\n")
    folder = os.path.dirname(os.path.abspath(kit_deck))
    found = [number for number, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        raise ValueError(f"{kit_deck}: {len(found)} script_dir lines, expected one")
    lines[found[0]] = f"  script_dir = '{folder}'"
    return "\n".join(lines)


def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = {category.findtext("name") for category in root.iter("category")}
    counts = Counter(item.findtext("category").strip("'") for item in root.find("items"))
    return categories, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit-deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for the deck, report and log")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    deck = os.path.abspath(os.path.join(args.work, "antenna_strict.drc"))
    report = os.path.abspath(os.path.join(args.work, "antenna_strict.lyrdb"))
    log = os.path.abspath(os.path.join(args.work, "antenna_strict.log"))
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        text = strict_deck(args.kit_deck)
    except (OSError, ValueError) as error:
        print(f"FAIL deck: {error}")
        return 1
    with open(deck, "w") as handle:
        handle.write(text)

    if not os.path.isfile(args.gds):
        print(f"FAIL input: {args.gds} is missing")
        return 1
    command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report}", "-rd", f"log={log}",
               "-rd", f"threads={args.threads}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL run: no result after {args.timeout} s")
        return 1
    except OSError as error:
        print(f"FAIL run: {error}")
        return 1
    with open(os.path.join(args.work, "antenna_strict.out"), "w") as handle:
        handle.write(run.stdout)
    if run.returncode != 0:
        print(f"FAIL run: exit {run.returncode}")
        print("\n".join(run.stdout.splitlines()[-5:]))
        return 1

    try:
        categories, counts = read_report(report)
    except (OSError, ElementTree.ParseError, AttributeError) as error:
        print(f"FAIL report: {error}")
        return 1
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"FAIL report: no result for {', '.join(missing)}")
        return 1

    failed = False
    for rule in RULES:
        if counts[rule]:
            print(f"FAIL {rule}: {counts[rule]} markers")
            failed = True
    unknown = sorted(set(counts) - set(RULES))
    for rule in unknown:
        print(f"FAIL {rule}: {counts[rule]} markers of a rule this check does not know")
        failed = True
    if failed:
        return 1
    print(f"PASS antennas: {len(RULES)} rules of the strict deck, no marker on {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
