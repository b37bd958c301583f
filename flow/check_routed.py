#!/usr/bin/env python3
"""Judges the reports of flow/check_routed.tcl and the router's DRC report, with signoff/pending."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter


class Judge:
    def __init__(self, pending):
        self.failures = 0
        self.pending = pending

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def listed(self, key):
        """The pending key that lists NAME:CHECK:ITEM, or None."""
        name, check, item = key.split(":", 2)
        for row in self.pending:
            parts = row.split(":")
            if not fnmatch.fnmatchcase(name, parts[0]) or parts[1] != check:
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
                return row
        return None

    def misses(self, name, misses, detail_ok):
        """Fails for each miss {key: detail} that pending does not list."""
        open_misses = []
        for key, detail in sorted(misses.items()):
            row = self.listed(key)
            if row:
                print(f"LISTED {name}: {detail} (pending {row})")
            else:
                open_misses.append(detail)
        self.item(name, not open_misses, "; ".join(open_misses[:6]) if open_misses else detail_ok)


def read_pending(path):
    """Keys of signoff/pending: NAME:CHECK or NAME:CHECK:ITEM, and the project's own keys without a colon."""
    keys, bad = [], []
    if not os.path.exists(path):
        return keys, bad
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" not in key:
                continue
            parts = key.split(":")
            if len(parts) in (2, 3) and parts[0] and re.fullmatch(r"[a-z_]+", parts[1]) and all(parts):
                keys.append(key)
            else:
                bad.append(f"{path}:{number}: {text}")
    return keys, bad


def lines_of(path, unparsed):
    if not os.path.exists(path):
        unparsed.append(f"{path} is missing")
        return None
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="folder of the reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", required=True)
    arguments = parser.parse_args()

    unparsed = []
    pending, bad_rows = read_pending(arguments.pending)
    unparsed += bad_rows
    judge = Judge(pending)
    design = arguments.design

    def report(name):
        return lines_of(os.path.join(arguments.checks, name), unparsed)

    # Constraints
    warnings = []
    unconstrained = []
    for mode in arguments.modes:
        lines = report(f"{mode}.sdc.txt")
        warnings += [f"{mode}: {line.strip()}" for line in lines or [] if line.strip()]
        unread = {line.strip() for line in report(f"{mode}.unread.txt") or [] if line.strip()}
        lines = report(f"{mode}.setup.txt")
        warnings_of_mode = []
        for number, line in enumerate(lines or [], 1):
            if line.startswith("Warning: "):
                warnings_of_mode.append([line[9:], []])
            elif line.startswith("  ") and warnings_of_mode:
                warnings_of_mode[-1][1].append(line.strip())
            elif line.strip():
                unparsed.append(f"{mode}.setup.txt:{number}: {line}")
        for text, names in warnings_of_mode:
            if "unconstrained endpoints" in text:
                names = [name for name in names if name not in unread]
                if not names:
                    continue
            message = f"{mode}: {text} {' '.join(names)}".strip()
            unconstrained.append(message[:200])
    judge.item("sdc", not warnings, "; ".join(warnings[:6]) if warnings else "read without warnings in " + ", ".join(arguments.modes))
    judge.item("constrained", not unconstrained, "; ".join(unconstrained[:6]) if unconstrained else "every endpoint constrained, every register clocked")

    # Extraction, opens and slack
    slack_misses = {}
    slacks = []
    extraction = []
    opens = []
    for mode in arguments.modes:
        found = {}
        for number, line in enumerate(report(f"{mode}.timing.txt") or [], 1):
            words = line.split()
            if words[:2] == ["extraction", "pass"]:
                continue
            if words[:2] == ["extraction", "fail"]:
                extraction.append(f"{mode}: {' '.join(words[2:])}, the session's log names the faults")
                continue
            match = re.fullmatch(r"slack (setup|hold) (\w+) (-?[\d.]+(?:e[-+]?\d+)?)", line.strip())
            if not match:
                unparsed.append(f"{mode}.timing.txt:{number}: {line}")
                continue
            check, corner, value = match.group(1), match.group(2), float(match.group(3))
            found[(check, corner)] = value
            slacks.append(f"{check} {mode}/{corner} {value:+.3f}")
            if value < 0:
                slack_misses[f"{design}:slack:{check}/{mode}/{corner}"] = f"{check} {mode}/{corner} {value:.3f} ns"
        if any(mode in text for text in extraction):
            continue
        for check in ("setup", "hold"):
            for corner in arguments.corners:
                if (check, corner) not in found:
                    unparsed.append(f"{mode}.timing.txt has no {check} slack at {corner}")
        counts = {}
        for number, line in enumerate(report(f"{mode}.parasitics.txt") or [], 1):
            match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif not line.startswith(" "):
                unparsed.append(f"{mode}.parasitics.txt:{number}: {line}")
        if len(counts) != 2:
            unparsed.append(f"{mode}.parasitics.txt lacks its counts")
        elif counts["partially unannotated"]:
            opens.append(f"{mode}: {counts['partially unannotated']} drivers reach only part of their loads")
    judge.item("extraction", not extraction, "; ".join(extraction) if extraction else "parasitics extracted in " + ", ".join(arguments.modes))
    judge.item("opens", not opens, "; ".join(opens) if opens else "every driver's parasitics reach all its loads")
    judge.misses("slack", slack_misses, ", ".join(slacks))

    # Layout
    layout = report("layout.txt")
    if layout is not None:
        seen = Counter()
        faults = {"placement": [], "macros": [], "supply": [], "grid": [], "unrouted": []}
        figures = {}
        for number, line in enumerate(layout, 1):
            words = line.split()
            kind = words[0] if words else ""
            seen[kind] += 1
            if kind == "placement" and len(words) >= 2 and words[1] in ("pass", "fail"):
                if words[1] == "fail":
                    faults["placement"].append(" ".join(words[2:]) + ", see placement.rpt")
            elif kind in ("macros", "supply_pins", "signal_nets") and len(words) == 2 and words[1].isdigit():
                figures[kind] = int(words[1])
            elif kind == "macro_fault" and len(words) >= 3:
                faults["macros"].append(" ".join(words[1:]))
            elif kind == "supply_unconnected" and len(words) == 3:
                faults["supply"].append(f"{words[1]}/{words[2]} on no net")
            elif kind == "power_grid" and len(words) >= 3 and words[2] in ("pass", "fail"):
                if words[2] == "fail":
                    faults["grid"].append(f"{words[1]} {' '.join(words[3:])}")
            elif kind == "unrouted" and len(words) == 2:
                faults["unrouted"].append(words[1])
            else:
                unparsed.append(f"layout.txt:{number}: {line}")
        for kind in ("placement", "macros", "supply_pins", "power_grid", "signal_nets"):
            if not seen[kind]:
                unparsed.append(f"layout.txt has no {kind} line")
        judge.item("placement", not faults["placement"], "; ".join(faults["placement"]) or "legal")
        judge.item("macros", not faults["macros"] and figures.get("macros", 0) > 0,
                   "; ".join(faults["macros"][:6]) or f"{figures.get('macros', 0)} macros inside the core, on grid, apart")
        judge.item("supply", not faults["supply"] and not faults["grid"],
                   "; ".join((faults["supply"] + faults["grid"])[:6])
                   or f"{figures.get('supply_pins', 0)} supply pins connected, {seen['power_grid']} supply nets in one piece")
        judge.item("unrouted", not faults["unrouted"],
                   f"{len(faults['unrouted'])} nets without wires: " + " ".join(faults["unrouted"][:6]) if faults["unrouted"]
                   else f"{figures.get('signal_nets', 0)} nets of two or more pins have wires")

    # Router DRC
    markers = Counter()
    lines = lines_of(arguments.drc, unparsed)
    marker_type = None
    for number, line in enumerate(lines or [], 1):
        text = line.strip()
        if text.startswith("violation type:"):
            marker_type = re.sub(r"\W+", "_", text.split(":", 1)[1].strip())
        elif text.startswith("srcs:") and marker_type:
            continue
        elif text.startswith("bbox =") and marker_type:
            match = re.search(r"on Layer (\S+)$", text)
            if not match:
                unparsed.append(f"{arguments.drc}:{number}: {line}")
                continue
            markers[(marker_type, match.group(1))] += 1
            marker_type = None
        elif text:
            unparsed.append(f"{arguments.drc}:{number}: {line}")
    drc_misses = {f"{design}:routing:rules/{rule}/{layer}": f"{count} {rule} on {layer}" for (rule, layer), count in markers.items()}
    judge.misses("drc", drc_misses, "no router violation")

    judge.item("reports", not unparsed, "; ".join(unparsed[:6]) if unparsed else "every report present and read")
    print(f"{judge.failures} failed")
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
