#!/usr/bin/env python3
"""Spare cells of a final layout, from its DEF: counts, ties, outputs, fixed status and cost."""

import argparse
import re
import sys
from collections import Counter, defaultdict


class Failure(Exception):
    pass


def read_settings(path):
    """The spares(...) entries of the settings, braces spanning lines included."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^\s*set\s+spares\((\w+)\)\s+", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    value = rest[1:index]
                    break
            else:
                raise Failure(f"settings: unbalanced braces after spares({match.group(1)})")
        else:
            value = rest.split("\n", 1)[0].strip()
        settings[match.group(1)] = value.split() if rest.startswith("{") else value
    needed = ["prefix", "tie_cell", "tie_pin", "tie_limit", "kinds", "writeback_mix", "reserve_mix"]
    missing = [key for key in needed if key not in settings]
    if missing:
        raise Failure(f"settings: no spares({', '.join(missing)})")
    return settings


def pairs(words, what):
    if len(words) % 2:
        raise Failure(f"settings: {what} is not a list of pairs")
    return {words[i]: words[i + 1] for i in range(0, len(words), 2)}


def read_lef_pins(path):
    """Signal input and output pins of each cell in the LEF."""
    pins = {}
    cell = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
            pins[cell] = {"inputs": [], "outputs": []}
        elif words[0] == "PIN" and cell:
            pin = words[1]
        elif words[0] == "DIRECTION" and cell and pin:
            if words[1] == "INPUT":
                pins[cell]["inputs"].append(pin)
            elif words[1] == "OUTPUT":
                pins[cell]["outputs"].append(pin)
        elif words[0] == "USE" and cell and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
            for kind in ("inputs", "outputs"):
                if pin in pins[cell][kind]:
                    pins[cell][kind].remove(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not pins:
        raise Failure(f"{path}: no cell read")
    return pins


def read_leakage(path):
    """cell_leakage_power of each cell, in the library's leakage unit, and that unit in watts"""
    text = open(path).read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "")
    if scale is None:
        raise Failure(f"{path}: no leakage_power_unit read")
    leakage = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^{}]*?cell_leakage_power\s*:\s*([\d.eE+-]+)", text):
        leakage[match.group(1)] = float(match.group(2)) * scale
    if not leakage:
        raise Failure(f"{path}: no cell leakage read")
    return leakage


def read_lef_areas(path):
    """Width times height of each cell in the LEF, in um2"""
    areas = {}
    cell = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            cell = words[1]
        elif cell and len(words) >= 4 and words[0] == "SIZE":
            areas[cell] = float(words[1]) * float(words[3])
    return areas


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path, prefix):
    """Components whose names start with the prefix, and every net's pins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")

    def section(name):
        match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise Failure(f"{path}: no {name} section")
        return int(match.group(1)), match.group(2)

    count, body = section("COMPONENTS")
    components = {}
    seen = 0
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed component: {statement[:80]}")
        seen += 1
        name, master, rest = match.groups()
        if not name.startswith(prefix):
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED|FIRM)\b(?: \( (-?\d+) (-?\d+) \) (\S+))?", rest)
        if not place:
            raise Failure(f"{path}: no placement status for {name}")
        components[name] = {"master": master, "status": place.group(1),
                            "at": (int(place.group(2)), int(place.group(3))) if place.group(2) else None}
    if seen != count:
        raise Failure(f"{path}: COMPONENTS says {count}, {seen} read")

    count, body = section("NETS")
    nets = {}
    seen = 0
    for statement in statements(body):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unparsed net: {statement[:80]}")
        seen += 1
        name, rest = match.groups()
        connections = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    if seen != count:
        raise Failure(f"{path}: NETS says {count}, {seen} read")
    return components, nets


def region_of(name, prefix):
    match = re.match(re.escape(prefix) + r"(lane\d+|reserve\d+)_(.+)$", name)
    if not match:
        raise Failure(f"{name}: not a spare's name (PREFIX laneN_ or reserveN_)")
    return match.group(1), match.group(2)


def check(args):
    results = []

    def item(name, failures, detail):
        results.append((name, failures, detail))

    settings = read_settings(args.settings)
    prefix = settings["prefix"]
    kinds = pairs(settings["kinds"], "spares(kinds)")
    kind_of = {master: kind for kind, master in kinds.items()}
    writeback_mix = {kind: int(count) for kind, count in pairs(settings["writeback_mix"], "writeback_mix").items()}
    reserve_mix = {kind: int(count) for kind, count in pairs(settings["reserve_mix"], "reserve_mix").items()}
    tie_cell = settings["tie_cell"]
    tie_pin = settings["tie_pin"]
    tie_limit = int(settings["tie_limit"])
    pins = read_lef_pins(args.cell_lef)
    components, nets = read_def(args.def_file, prefix)
    if not components:
        raise Failure(f"{args.def_file}: no cell named {prefix}*")

    # Where each spare pin is connected
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in components:
                pin_net[(inst, pin)] = net

    regions = defaultdict(Counter)
    ties = {}
    spares = {}
    for name, component in components.items():
        region, rest = region_of(name, prefix)
        master = component["master"]
        if master == tie_cell:
            ties[name] = region
        elif master in kind_of:
            spares[name] = region
            regions[region][kind_of[master]] += 1
        else:
            raise Failure(f"{name}: master {master} is no spare kind of the settings")
        if master not in pins:
            raise Failure(f"{name}: master {master} is not in the cell LEF")

    # Used and unused spares: a used one has a connected output or an input off its tie nets
    tie_nets = {}
    for name, region in ties.items():
        net = pin_net.get((name, tie_pin))
        if net is not None:
            tie_nets[net] = (name, region)
    used = set()
    for name in spares:
        master = components[name]["master"]
        outputs = [pin for pin in pins[master]["outputs"] if (name, pin) in pin_net]
        untied = [pin for pin in pins[master]["inputs"] if pin_net.get((name, pin)) not in tie_nets]
        if outputs or untied:
            used.add(name)

    # Groups: the lanes' write-back groups and the reserve
    lanes = sorted(region for region in regions if region.startswith("lane"))
    reserve = sorted(region for region in regions if region.startswith("reserve"))
    expected_lanes = [f"lane{lane}" for lane in range(args.lanes)]
    item("groups", [] if lanes == expected_lanes and reserve else
         [f"write-back groups {lanes}, {expected_lanes} expected; {len(reserve)} reserve groups"],
         f"{len(lanes)} write-back groups, {len(reserve)} reserve groups")

    failures = []
    for region in sorted(regions, key=lambda r: (r[0], int(re.sub(r"\D", "", r)))):
        mix = writeback_mix if region.startswith("lane") else reserve_mix
        found = regions[region]
        for kind, count in mix.items():
            if found[kind] != count:
                failures.append(f"{region}: {found[kind]} {kind}, {count} expected")
        for kind in found:
            if kind not in mix:
                failures.append(f"{region}: {found[kind]} {kind}, none expected")
    totals = Counter()
    for found in regions.values():
        totals.update(found)
    item("kinds", failures, ", ".join(f"{totals[kind]} {kind}" for kind in kinds))

    # Ties: every input of an unused spare on a tie net of its own group
    failures = []
    for name in sorted(spares):
        if name in used and args.used:
            continue
        master = components[name]["master"]
        for pin in pins[master]["inputs"]:
            net = pin_net.get((name, pin))
            if net is None:
                failures.append(f"{name}/{pin} is not connected")
            elif net not in tie_nets:
                failures.append(f"{name}/{pin} is on {net}, which no spare tie cell drives")
            elif tie_nets[net][1] != spares[name]:
                failures.append(f"{name}/{pin} is tied by {tie_nets[net][0]} of another group")
    item("ties", failures, f"inputs of {len(spares) - (len(used) if args.used else 0)} unused spares tied")

    # Outputs: none connected on the base revision
    failures = []
    if not args.used:
        for name in sorted(used):
            failures.append(f"{name} is connected")
    item("outputs", failures, "no spare connected" if not args.used else f"{len(used)} spares used")

    # Tie nets: at most the limit, spare inputs only, and none left empty
    failures = []
    largest = 0
    emptied = 0
    for net, (tie, region) in sorted(tie_nets.items()):
        loads = [(inst, pin) for inst, pin in nets[net] if (inst, pin) != (tie, tie_pin)]
        largest = max(largest, len(loads))
        if len(loads) > tie_limit:
            failures.append(f"{net} drives {len(loads)} inputs, over {tie_limit}")
        if not loads:
            if args.used:
                emptied += 1
            else:
                failures.append(f"{net} drives nothing")
        for inst, pin in loads:
            if inst not in spares:
                failures.append(f"{net} drives {inst}/{pin}, which is no spare")
    item("tie_fanout", failures, f"{len(tie_nets)} tie nets of at most {largest} inputs"
         + (f", {emptied} left without a load by the change" if args.used else ""))

    # Fixed
    failures = [f"{name} is {component['status']}" for name, component in sorted(components.items())
                if component["status"] != "FIXED"]
    item("fixed", failures, f"{len(components)} spare and tie cells fixed")

    cost = None
    if args.liberty:
        areas = read_lef_areas(args.cell_lef)
        leakage = read_leakage(args.liberty)
        missing = sorted({c["master"] for c in components.values() if c["master"] not in leakage})
        if missing:
            raise Failure(f"{args.liberty}: no leakage of {', '.join(missing)}")
        cost = (len(components), sum(areas[c["master"]] for c in components.values()),
                sum(leakage[c["master"]] for c in components.values()))
    # Grid: rev B leaves the supply wiring (Metal1 rails, Metal5 and TopMetal1 straps, their vias) as
    # the base revision has it
    if args.base_def:
        try:
            base_text = open(args.base_def).read()
            this_text = open(args.def_file).read()
        except OSError as error:
            raise Failure(f"{error.filename}: {error.strerror}")
        sections = []
        for path, text in ((args.base_def, base_text), (args.def_file, this_text)):
            match = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
            if not match:
                raise Failure(f"{path}: no SPECIALNETS section")
            sections.append([" ".join(line.split()) for line in match.group(1).splitlines() if line.strip()])
        differ = sum(1 for a, b in zip(*sections) if a != b) + abs(len(sections[0]) - len(sections[1]))
        item("grid", [f"{differ} lines of the supply wiring differ from {args.base_def}"] if differ else [],
             f"supply wiring equal to the base revision's ({len(sections[0])} lines)")

    return results, regions, used, {name: (region, kind_of[components[name]['master']]) for name, region in spares.items()}, cost


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--used", action="store_true", help="rev B: spares may be connected")
    parser.add_argument("--base-def", help="rev B: the base revision's DEF, whose supply wiring must be unchanged")
    parser.add_argument("--liberty", help="a Liberty file whose leakage is summed over the spares and ties")
    args = parser.parse_args()
    try:
        results, regions, used, spares, cost = check(args)
    except Failure as failure:
        print(f"FAIL input: {failure}")
        return 1
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1

    failed = False
    for name, failures, detail in results:
        if failures:
            failed = True
            print(f"FAIL {name}: {len(failures)} problems, such as {'; '.join(failures[:3])}")
        else:
            print(f"PASS {name}: {detail}")

    # Used and left, by region: each lane's group and the reserve as one
    print("spares used / left, by kind:")
    kinds = sorted({kind for found in regions.values() for kind in found})
    summary = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    for region, found in regions.items():
        group = region if region.startswith("lane") else "reserve"
        for kind, count in found.items():
            summary[group][kind][1] += count
    for name in used:
        region, kind = spares[name]
        group = region if region.startswith("lane") else "reserve"
        summary[group][kind][0] += 1
        summary[group][kind][1] -= 1
    print("  " + f"{'region':10s}" + "".join(f"{kind:>12s}" for kind in kinds))
    for group in sorted(summary, key=lambda g: (g.startswith("reserve"), g)):
        print("  " + f"{group:10s}" + "".join(
            f"{summary[group][kind][0]:>5d} / {summary[group][kind][1]:<4d}" for kind in kinds))
    if cost:
        print(f"cost: {cost[0]} spare and tie cells, {cost[1]:.0f} um2, {cost[2] * 1e6:.3f} uW of leakage "
              f"({args.liberty.rsplit('/', 1)[-1]})")
    if failed:
        print("spares: FAIL")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
