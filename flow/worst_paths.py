#!/usr/bin/env python3
"""Summary table of the worst path of each group from the reports of flow/worst_paths.tcl."""

import argparse
import os
import re
import sys

# Groups that flow/worst_paths.tcl must report, with their checks. Hold is not checked between clk and
# clk_reg, and scan_en is reported unconstrained.
BOTH = ("setup", "hold")
GROUPS = {
    "base": [
        ("correlator_multiply", BOTH),
        ("sram_read_response", BOTH), ("sram_write_response", BOTH),
        ("sram_read_bank", BOTH), ("sram_write_bank", BOTH),
        ("sram_read_store", BOTH), ("sram_write_store", BOTH),
        ("lane_mac", BOTH), ("writeback", BOTH), ("writeback_iterate", BOTH), ("writeback_active", BOTH),
        ("coefficient_bus", BOTH), ("coefficient_ready", BOTH), ("matched_filter_bus", BOTH), ("matched_filter_ready", BOTH),
        ("passthrough_in", BOTH), ("passthrough_stages", BOTH), ("passthrough_out", BOTH),
        ("reg_port", BOTH), ("reg_to_core", ("setup",)), ("core_to_reg", ("setup",)),
    ],
    "shift": [
        ("scan_in", BOTH), ("scan_out", BOTH), ("scan_shift", BOTH), ("scan_en", ("latest", "earliest")),
    ],
    "revb": [("revb_iterate", BOTH), ("revb_active", BOTH)],
}
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

# The timer here and sign-off's differ by a few picoseconds on a path of cells, and by 11 ps on the
# four-lane SRAM read path of commit 01c3e55, where the macro's output slew came out 0.124 ns here
# against sign-off's 0.096 ns on the same 26 fF net.
SIGNOFF_TOLERANCE = 0.015
# Three decimals in every column, so a sum of two may be off by one in the last place.
ROUNDING = 0.0015

# The response buffer leaves the top eight bits of its outputs unused, and their nets have no wire.
UNUSED_OUTPUT = re.compile(r"u_macro/[AB]_DOUT\[\d+\]$")

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(\S.*?)\s*$")
PIN = re.compile(r"^([\^v]) (\S+) \((\S+)\)$")
EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_TIME = re.compile(r"^(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time)$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
HEADER = ["Cap", "Slew", "Delay", "Time", "Description"]


class Fault(Exception):
    def __init__(self, kind, detail):
        super().__init__(detail)
        self.kind = kind


def numbers_of(text):
    return [float(value) for value in text.split()]


class Path:
    def __init__(self, start, where):
        self.start = start
        self.where = where
        self.end = None
        self.kind = None
        self.edge = {}
        self.latency = {}
        self.external = 0.0
        self.cells = 0.0
        self.wires = 0.0
        self.cell_count = 0
        self.check_time = 0.0
        self.uncertainty = 0.0
        self.pessimism = 0.0
        self.limit = None
        self.arrival = None
        self.required = None
        self.slack = None
        self.done = False

    def skew(self):
        if "launch" in self.latency and "capture" in self.latency:
            return self.latency["capture"] - self.latency["launch"]
        return None


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_rows(path, rows, where):
    """Fills the path from its table rows [(line number, numbers, description)]."""
    section = None
    time = 0.0
    clock_time = None
    for number, values, text in rows:
        spot = f"{where}:{number}"

        def expect(count):
            if len(values) != count:
                raise Fault("unparsed", f"{spot}: {len(values)} numbers, {count} expected: {text}")

        def step(delay, at):
            if abs(time + delay - at) > ROUNDING:
                raise Fault("unparsed", f"{spot}: {time:.3f} + {delay:.3f} is not {at:.3f}")

        edge = EDGE.match(text)
        pin = PIN.match(text)
        if edge:
            expect(2)
            section = "launch" if section is None else "capture"
            path.edge[section] = values[1]
            time = values[1]
            clock_time = time
            continue
        if text in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"):
            expect(2)
            step(*values)
            time = values[1]
            clock_time = time
            continue
        if pin:
            name, cell = pin.group(2), pin.group(3)
            if len(values) not in (3, 4):
                raise Fault("unparsed", f"{spot}: {len(values)} numbers on a pin row: {text}")
            delay, at = values[-2:]
            if section is None:
                # A delay limit that ignores the clock starts at the startpoint's clock pin.
                section = "data"
                time = at - delay
            step(delay, at)
            time = at
            if section in ("launch", "capture"):
                clock_time = at
                mine = path.start if section == "launch" else path.end
                if len(values) == 3 and owner(name) == mine:
                    path.latency[section] = at - path.edge[section]
                    if section == "launch":
                        section = "data"
            elif section == "data":
                if cell == "in":
                    path.external += delay
                elif len(values) == 4:
                    path.cells += delay
                    path.cell_count += 1
                else:
                    path.wires += delay
            continue
        if re.fullmatch(r"(?:[\^v] )?input external delay", text):
            expect(2)
            if section == "launch":
                path.latency["launch"] = clock_time - path.edge["launch"]
            elif section is None:
                time = 0.0
            section = "data"
            step(*values)
            path.external += values[0]
            time = values[1]
            continue
        if text == "data arrival time" and section == "data":
            expect(1)
            if abs(values[0] - time) > ROUNDING:
                raise Fault("unparsed", f"{spot}: arrival {values[0]:.3f} after rows ending at {time:.3f}")
            path.arrival = values[0]
            section = "required"
            continue
        if text in ("max_delay", "min_delay") and section == "required":
            expect(2)
            path.limit = values[1]
            time = values[1]
            continue
        if section in ("capture", "required") and (text in ("clock uncertainty", "clock reconvergence pessimism",
                                                             "output external delay") or CHECK_TIME.match(text)):
            expect(2)
            if section == "capture":
                if "capture" not in path.latency:
                    path.latency["capture"] = clock_time - path.edge["capture"]
                section = "required"
            step(*values)
            time = values[1]
            if text == "clock uncertainty":
                path.uncertainty += values[0]
            elif text == "clock reconvergence pessimism":
                path.pessimism += values[0]
            else:
                path.check_time += values[0]
            continue
        if text == "data required time" and section == "required":
            expect(1)
            if path.required is None:
                if abs(values[0] - time) > ROUNDING:
                    raise Fault("unparsed", f"{spot}: required {values[0]:.3f} after rows ending at {time:.3f}")
                path.required = values[0]
            elif abs(values[0] - path.required) > ROUNDING:
                raise Fault("unparsed", f"{spot}: required time given twice apart")
            continue
        if text == "data arrival time" and section == "required":
            expect(1)
            if abs(abs(values[0]) - path.arrival) > ROUNDING:
                raise Fault("unparsed", f"{spot}: arrival time given twice apart")
            continue
        if re.fullmatch(r"slack \((MET|VIOLATED)\)", text) and path.required is not None:
            expect(1)
            path.slack = values[0]
            margin = path.required - path.arrival if path.kind == "max" else path.arrival - path.required
            if abs(margin - path.slack) > 2 * ROUNDING:
                raise Fault("unparsed", f"{spot}: slack {path.slack:.3f} against {margin:.3f}")
            path.done = True
            continue
        if text == "(Path is unconstrained)" and path.arrival is not None:
            path.done = True
            continue
        raise Fault("unparsed", f"{spot}: unknown row: {text}")


def read_report(filename):
    """Every path of one report, each checked row by row."""
    if not os.path.exists(filename):
        raise Fault("missing", f"{filename} does not exist")
    with open(filename) as handle:
        lines = handle.read().split("\n")
    blocks = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("Startpoint:"):
            blocks.append([])
        if blocks:
            blocks[-1].append((number, line))
        elif stripped and stripped != "No paths found.":
            raise Fault("unparsed", f"{filename}:{number}: text before the first path: {stripped}")
    if not blocks:
        raise Fault("empty", f"{filename} holds no path")

    paths = []
    for block in blocks:
        first, line = block[0]
        path = Path(line.split()[1], f"{filename}:{first}")
        rows = []
        for number, line in block[1:]:
            stripped = line.strip()
            if stripped.startswith("Endpoint:"):
                path.end = stripped.split()[1]
            elif stripped.startswith("Path Type:"):
                path.kind = stripped.split(":", 1)[1].strip()
            elif stripped.startswith("(") and not rows and path.kind is None or stripped.startswith("Path Group:"):
                pass
            elif not stripped or set(stripped) == {"-"} or stripped.split() == HEADER:
                pass
            else:
                match = ROW.match(line)
                if not match:
                    raise Fault("unparsed", f"{filename}:{number}: {stripped}")
                rows.append((number, numbers_of(match.group(1)), match.group(2)))
        if path.end is None or path.kind not in ("max", "min"):
            raise Fault("truncated", f"{path.where}: a path without its endpoint or type")
        parse_rows(path, rows, filename)
        if not path.done:
            raise Fault("truncated", f"{path.where}: a path without its slack")
        paths.append(path)
    return paths


def worst(paths, check):
    if check == "latest":
        return max(paths, key=lambda path: path.arrival)
    if check == "earliest":
        return min(paths, key=lambda path: path.arrival)
    return min(paths, key=lambda path: path.slack)


def read_annotation(folder):
    filename = os.path.join(folder, "annotation.txt")
    if not os.path.exists(filename):
        raise Fault("missing", f"{filename} does not exist")
    with open(filename) as handle:
        text = handle.read()
    counts = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)
    if [kind for _, kind in counts] != ["unannotated", "partially unannotated"]:
        raise Fault("unparsed", f"{filename}: no driver counts")
    listed = [line.strip() for line in text.splitlines() if line.startswith(" ")]
    # Drivers with no load carry no parasitics: unused macro read ports and spare cells, the tie cells
    # whose spares rev B took, and unread input ports (unloaded.txt, written by the same session)
    unloaded_file = os.path.join(folder, "unloaded.txt")
    if not os.path.exists(unloaded_file):
        raise Fault("missing", f"{unloaded_file} does not exist")
    with open(unloaded_file) as handle:
        unloaded = {line.strip().replace("\\", "") for line in handle if line.strip()}
    foreign = [pin for pin in listed
               if not UNUSED_OUTPUT.search(pin.replace("\\", "")) and pin.replace("\\", "") not in unloaded]
    if int(counts[1][0]) or foreign or len(listed) != int(counts[0][0]) + int(counts[1][0]):
        raise Fault("annotation", f"{filename}: drivers without parasitics, such as "
                    f"{(foreign or listed or ['(unlisted)'])[0]}")
    return int(counts[0][0])


def read_worst(folder):
    filename = os.path.join(folder, "worst.txt")
    if not os.path.exists(filename):
        raise Fault("missing", f"{filename} does not exist")
    with open(filename) as handle:
        found = dict(re.findall(r"^worst (setup|hold) (-?\d+\.\d+)$", handle.read(), re.M))
    if set(found) != {"setup", "hold"}:
        raise Fault("unparsed", f"{filename}: no worst setup and hold slack")
    return {check: float(value) for check, value in found.items()}


def read_signoff(signoff, mode, corner):
    filename = os.path.join(signoff, "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
    if not os.path.exists(filename):
        raise Fault("signoff", f"{filename} does not exist")
    found = {}
    with open(filename) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                found[{"max": "setup", "min": "hold"}[fields[1]]] = float(fields[2])
    if set(found) != {"setup", "hold"}:
        raise Fault("signoff", f"{filename}: no worst slack")
    return found


def short(name):
    return SUFFIX.sub("", name or "")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def number(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder of the reports, one subfolder per mode and corner")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the base revision")
    parser.add_argument("--revb-corners", nargs="*", default=[])
    parser.add_argument("--revb-signoff", help="sign-off run folder of rev B")
    arguments = parser.parse_args()

    sessions = [("base", mode, corner, arguments.signoff) for mode in arguments.modes for corner in arguments.corners]
    sessions += [("revb", "func", corner, arguments.revb_signoff) for corner in arguments.revb_corners]
    rows = []
    notes = []
    faults = []
    for revision, mode, corner, signoff in sessions:
        folder = os.path.join(arguments.reports, *(["revb"] if revision == "revb" else []), mode, corner)
        session = f"{revision} {mode} {corner}"
        try:
            unannotated = read_annotation(folder)
            ours = read_worst(folder)
            theirs = read_signoff(signoff, mode, corner)
            for check in ("setup", "hold"):
                if abs(ours[check] - theirs[check]) > SIGNOFF_TOLERANCE:
                    raise Fault("signoff", f"{session}: worst {check} slack {ours[check]:.4f} ns, sign-off's "
                                f"{theirs[check]:.4f} ns")
            notes.append(f"{session}: worst setup {ours['setup']:.4f} ns (sign-off {theirs['setup']:.4f}), worst hold "
                         f"{ours['hold']:.4f} ns (sign-off {theirs['hold']:.4f}), {unannotated} unloaded drivers "
                         "without parasitics")
        except Fault as fault:
            faults.append(fault)

        groups = GROUPS["revb"] if revision == "revb" else GROUPS["base"] + (GROUPS["shift"] if mode == "shift" else [])
        for group, checks in groups:
            for check in checks:
                try:
                    path = worst(read_report(os.path.join(folder, f"{group}.{check}.rpt")), check)
                except Fault as fault:
                    faults.append(fault)
                    continue
                rows.append([revision, group, mode, corner, check, short(path.start), short(path.end),
                             number(path.latency.get("launch")), number(path.latency.get("capture")),
                             number(path.skew()), number(path.cells), str(path.cell_count), number(path.wires),
                             number(path.external), number(path.check_time),
                             number(path.uncertainty + path.pessimism), number(path.limit),
                             number(path.arrival), number(path.slack)])

    header = ["rev", "group", "mode", "corner", "check", "start", "end", "launch", "capture", "skew", "cells", "n",
              "wires", "external", "end", "margin", "limit", "arrival", "slack"]
    print("Worst path of each group, in ns. launch, capture: clock arrival at the start and the end, or at the")
    print("register that a port's budget refers to; skew: capture less launch; cells, n, wires: data path delay")
    print("in n cells and in the wires; external: input budget and port driver; end, margin: setup or hold time")
    print("of the end (or its output budget) and clock uncertainty with reconvergence pessimism, as added to the")
    print("required time; limit: a set_max_delay that replaces the clocks.")
    print()
    for line in table(rows, header):
        print(line)
    print()
    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAIL {fault.kind}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
