#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

SOUTH_PORTS = ("dm_", "reg_", "scan_", "clk", "rst_n", "rst_reg_n", "test_mode")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbp")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
# The specification allows an aspect of 1.5 to 1.7, and the outline is held well inside it.
ASPECT = (1.55, 1.65)
UTILIZATION_TOLERANCE = 0.02


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\((\w+)\)\s+(.+?)\s*$", line)
            if match:
                settings[f"{match.group(1)}.{match.group(2)}"] = match.group(3).strip("{}").strip()
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    for statement in text.split(";"):
        yield statement.strip()


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x), int(y), int(x) + int(count) * int(step)))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in statements(section("COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in statements(section("PINS")):
        match = re.match(r"- (\S+) \+ NET (\S+)(.*)", statement, re.S)
        if not match or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
        }
    for statement in statements(section("NETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    for statement in statements(section("BLOCKAGES")):
        match = re.search(r"PLACEMENT \+ PARTIAL ([\d.]+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"].append((float(match.group(1)),) + tuple(int(value) for value in match.groups()[1:]))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return x0, y0, x0 + width, y0 + height


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def core_box(design, row_height):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        return 0.0, 0.0, 0.0, 0.0
    x0 = min(x for x, _, _ in rows) / units
    x1 = max(x for _, _, x in rows) / units
    y0 = min(y for _, y, _ in rows) / units
    y1 = max(y for _, y, _ in rows) / units + row_height
    return x0, y0, x1, y1


def check_start(design, settings, sizes, check):
    """Utilization of the floorplan after the scan swap, as the cells over the core less the macros with halos."""
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
    if unknown:
        check.item("starting_utilization", False, "no size for " + " ".join(unknown[:5]))
        return
    halo = float(settings["floorplan.halo"])
    row_height = float(settings["floorplan.row_height"])
    x0, y0, x1, y1 = core_box(design, row_height)
    core = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if component["master"].startswith("RM_IHPSG13"):
            macros += (width + 2 * halo) * (height + 2 * halo)
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cells += width * height
    # The outline was derived at the target from the release 1.0 netlist and then frozen, so a
    # netlist with less area starts below the target in the same core, never above it.
    target = float(settings["floorplan.utilization"])
    utilization = cells / (core - macros) if core > macros else 1.0
    lanes = settings["lanes"]
    frozen_w = int(settings[f"floorplan.core_sites_lanes{lanes}"]) * float(settings["floorplan.site_width"])
    frozen_h = int(settings[f"floorplan.core_rows_lanes{lanes}"]) * row_height
    frozen = abs((x1 - x0) - frozen_w) < 0.01 and abs((y1 - y0) - frozen_h) < 0.01
    check.item("starting_utilization", frozen and utilization <= target + UTILIZATION_TOLERANCE,
               f"{100 * utilization:.1f}% (at most {100 * target:.0f}% + {100 * UTILIZATION_TOLERANCE:.0f}) in "
               f"{'the' if frozen else 'not the'} frozen core of {frozen_w:.2f} x {frozen_h:.2f} um; "
               f"cells {cells:.0f} um2, core {core:.0f} um2, macros with halos {macros:.0f} um2")


def check(design, settings, sizes, check):
    units = design["units"]
    die = [value / units for value in design["die"]]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    macros = {name: c for name, c in components.items() if c["master"].startswith("RM_IHPSG13")}
    cells = {name: c for name, c in components.items() if not c["master"].startswith("RM_IHPSG13")}
    halo = float(settings["floorplan.halo"])

    # Outline
    area = die_w * die_h
    aspect = die_w / die_h
    check.item("outline", area < 7.0e6 and ASPECT[0] <= aspect <= ASPECT[1],
               f"die {die_w:.1f} x {die_h:.1f} um, {area / 1e6:.3f} mm2, aspect {aspect:.3f}")

    # Utilization
    rows = design["rows"]
    row_height = float(settings["floorplan.row_height"])
    row_area = sum((x1 - x0) / units * row_height for x0, _, x1 in rows)
    unknown = sorted({c["master"] for c in cells.values() if c["master"] not in sizes})
    check.item("cell_views", not unknown, "every cell has a LEF size" if not unknown else "no size for " + " ".join(unknown[:5]))
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells.values()
                    if c["master"] in sizes and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    limit = float(settings["floorplan.max_placed_utilization"])
    utilization = cell_area / row_area if row_area else 1.0
    check.item("utilization", 0 < utilization <= limit,
               f"{100 * utilization:.1f}% of the rows (limit {100 * limit:.0f}%), cell area {cell_area:.0f} um2")

    # Macro orientation and halos
    response, bank, store = settings["response_macro"], settings["bank_macro"], settings["store_macro"]
    wanted = {response: "N", bank: "N", store: "FS"}
    counts = defaultdict(int)
    wrong = []
    for name, macro in macros.items():
        counts[macro["master"]] += 1
        if macro["orient"] != wanted.get(macro["master"]) or macro["status"] != "FIXED":
            wrong.append(f"{name} {macro['orient']} {macro['status']}")
    lanes = counts.get(store, 0)
    expected = {response: 2, bank: 2 * lanes, store: lanes}
    check.item("macro_count", dict(counts) == expected and lanes == settings["lanes"],
               ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    check.item("macro_orientation", not wrong and bool(macros),
               "banks and response macros N with pins south, stores FS with pins north" if not wrong else "; ".join(wrong[:4]))

    boxes = {name: box_of(macro, sizes, units) for name, macro in macros.items()}
    intruders = []
    for name, cell in cells.items():
        if cell["x"] is None or cell["master"] not in sizes:
            continue
        box = box_of(cell, sizes, units)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if overlap(box, (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)) > 0:
                intruders.append(f"{name} in the halo of {macro}")
                break
    check.item("halos", not intruders, f"no cell within {halo:g} um of a macro" if not intruders else "; ".join(intruders[:3]))
    row_hits = [macro for macro, (x0, y0, x1, y1) in boxes.items()
                for rx0, ry, rx1 in rows
                if overlap((rx0 / units, ry / units, rx1 / units, ry / units + row_height), (x0 - halo + 0.01, y0 - halo + 0.01, x1 + halo - 0.01, y1 + halo - 0.01)) > 0]
    check.item("halo_rows", not row_hits, "rows are cut around every macro" if not row_hits else "rows under " + row_hits[0])

    # Spine and the write-back room
    middle = (die[0] + die[2]) / 2
    spine = float(settings["floorplan.spine"])
    in_spine = [name for name, (x0, y0, x1, y1) in boxes.items() if x1 > middle - spine / 2 + 0.01 and x0 < middle + spine / 2 - 0.01]
    check.item("spine", not in_spine, f"no macro within the {spine:g} um spine" if not in_spine else "macro in the spine: " + in_spine[0])
    # The strip in front of each store's pin edge is general room: capped, with free area, and no spare
    # cell in it, since the write-back groups of spares stand at the write-back registers.
    spare_prefix = settings["spares.prefix"]
    stores = [boxes[name] for name, macro in macros.items() if macro["master"] == store]
    width = float(settings["floorplan.writeback_width"])
    depth = float(settings["floorplan.writeback_depth"])
    room = []
    for x0, y0, x1, y1 in stores:
        center = (x0 + x1) / 2
        region = (center - width / 2, y1 + halo, center + width / 2, y1 + halo + depth)
        capped = any(abs(b[1] / units - region[0]) < 1 and abs(b[2] / units - region[1]) < 1
                     and b[0] <= float(settings["floorplan.writeback_density"]) for b in design["blockages"])
        used = sum(overlap(box_of(c, sizes, units), region) for c in cells.values() if c["x"] is not None and c["master"] in sizes)
        free = width * depth - used
        spares = sum(1 for name, c in cells.items() if name.startswith(spare_prefix) and c["x"] is not None
                     and c["master"] in sizes and overlap(box_of(c, sizes, units), region) > 0)
        room.append((capped, free, spares))
    need = float(settings["floorplan.writeback_free_area"])
    check.item("writeback_room", bool(room) and all(capped and free >= need and not spares for capped, free, spares in room),
               ", ".join(f"{'capped' if capped else 'uncapped'} {free:.0f} um2 free, {spares} spare cells"
                         for capped, free, spares in room) + f" (need {need:g} um2 free and no spare)")

    # Pass-through corridor
    row_height = float(settings["floorplan.row_height"])
    core = core_box(design, row_height)
    band_top = core[1] + math.ceil(float(settings["floorplan.south_band"]) / row_height - 1e-6) * row_height
    blocking = [name for name, (x0, y0, x1, y1) in boxes.items() if y0 - halo < band_top - 0.01]
    passing = {name: pin for name, pin in design["pins"].items() if name.startswith(("dl_west_", "dl_east_"))}
    strays = [name for name, pin in passing.items() if pin["y"] is None or not die[1] <= pin["y"] / units <= band_top]
    problems = [f"{name} in the south band" for name in blocking[:2]] + [f"{name} outside it" for name in strays[:2]]
    if not passing:
        problems.append("no pass-through pins")
    check.item("corridor", not problems,
               f"{len(passing)} pass-through pins in the south band of {band_top - core[1]:.1f} um, which holds no macro or halo"
               if not problems else "; ".join(problems))

    # Pin sides and layers
    top_layer = ROUTING_LAYERS.index("Metal5")
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / units, pin["y"] / units
        side = "north" if abs(y - die[3]) < 2 else "south" if abs(y - die[1]) < 2 else "west" if abs(x - die[0]) < 2 else "east" if abs(x - die[2]) < 2 else "inside"
        if name.startswith("fe_"):
            want = "north"
        elif name.startswith("dl_west_"):
            want = "west"
        elif name.startswith("dl_east_"):
            want = "east"
        elif name.startswith(SOUTH_PORTS):
            want = "south"
        else:
            want = "?"
        if side != want:
            misplaced.append(f"{name} on {side}, wanted {want}")
        if pin["layer"] not in ROUTING_LAYERS or ROUTING_LAYERS.index(pin["layer"]) > top_layer:
            misplaced.append(f"{name} on {pin['layer']}")
    check.item("pin_sides", not misplaced and bool(design["pins"]),
               f"{len(design['pins'])} signal pins on their edges, Metal5 or below" if not misplaced else "; ".join(misplaced[:4]))

    layers = settings.get("place.signal_layers", "")
    top = layers.split("-")[-1] if "-" in layers else ""
    clock_top = settings.get("place.clock_layers", "").split("-")[-1]
    check.item("routing_layers", top == "Metal5" and clock_top == "Metal5",
               f"signals {layers}, clocks {settings.get('place.clock_layers')}")

    # Scan chains
    pins_of = defaultdict(dict)
    driver = {}
    port_nets = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                port_nets[pin] = net
            else:
                pins_of[component][pin] = net
                if pin in OUTPUT_PINS:
                    driver[net] = (component, pin)
    readers = defaultdict(list)
    repeaters = defaultdict(list)
    for component, pins in pins_of.items():
        for pin, net in pins.items():
            if pin == "SCD":
                readers[net].append(component)
            elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components[component]["master"]):
                repeaters[net].append(component)

    def next_flops(net):
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            found += readers.get(current, [])
            for repeater in repeaters.get(current, []):
                output = pins_of[repeater].get("X", pins_of[repeater].get("Y"))
                if output:
                    frontier.append(output)
        return found, visited

    net_port = {net: pin for pin, net in port_nets.items()}

    def domain(component):
        net = pins_of[component].get("CLK")
        for _ in range(200):
            if net is None:
                return None
            if net in net_port:
                return net_port[net]
            if net not in driver:
                return None
            source, _ = driver[net]
            pins = pins_of[source]
            net = pins.get("CLK", pins.get("A"))
        return None

    plain = [name for name, c in cells.items() if PLAIN_FLOPS.match(c["master"])]
    check.item("scan_swap", not plain, "every flop is a scan flop" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")
    wanted_chains = int(settings["scan.chains"])
    register_chain = int(settings["scan.register_chain"])
    scan_flops = {name for name, c in cells.items() if SCAN_MASTERS.match(c["master"])}
    seen = set()
    problems = []
    lengths = []
    for index in range(wanted_chains):
        net = port_nets.get(f"scan_in[{index}]")
        chain = []
        while net is not None and len(chain) <= len(scan_flops):
            following, reached = next_flops(net)
            if port_nets.get(f"scan_out[{index}]") in reached:
                break
            following = [c for c in following if c in scan_flops]
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flops")
                chain = None
                break
            chain.append(following[0])
            net = pins_of[following[0]].get("Q")
        if not chain:
            if chain is not None:
                problems.append(f"chain {index} is empty")
            continue
        lengths.append(len(chain))
        seen.update(chain)
        domains = {domain(name) for name in chain}
        want = {"clk_reg"} if index == register_chain else {"clk"}
        if domains != want:
            problems.append(f"chain {index} crosses domains {sorted(str(d) for d in domains)}")
        if "sync_first" in chain[-1]:
            problems.append(f"chain {index} ends on {chain[-1]}")
    missing = len(scan_flops - seen)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    check.item("scan_chains", not problems and len(lengths) == wanted_chains,
               f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, one domain each" if not problems else "; ".join(problems[:4]))

    enable_nets = {pins.get("SCE") for pins in pins_of.values() if pins.get("SCE")}
    fanout = max((sum(1 for component, pin in design["nets"][net] if component != "PIN" and pin not in OUTPUT_PINS)
                  for net in enable_nets if net in design["nets"]), default=0)
    limit = int(settings["scan.enable_fanout"])
    check.item("scan_enable_tree", 0 < fanout <= limit, f"largest scan_en fanout {fanout} (limit {limit})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF of the floorplan after the scan swap")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lanes", type=int, choices=(2, 4), required=True, help="the level's lane count")
    arguments = parser.parse_args()
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    settings = read_settings(arguments.settings)
    settings["lanes"] = arguments.lanes
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", settings[key] + ".lef") for key in ("response_macro", "bank_macro", "store_macro")]
    sizes = read_lef_sizes(lefs)
    checker = Checker()
    check_start(read_def(arguments.floorplan_def), settings, sizes, checker)
    check(read_def(arguments.def_file), settings, sizes, checker)
    print(f"{checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
