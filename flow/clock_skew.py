#!/usr/bin/env python3
"""Clock insertion delay and skew at the registers, the registers at ports and the SRAMs' clock pins."""

import argparse
import re
import sys
from collections import defaultdict

# Sign-off holds the registers at ports of a block with macros to 3% of the period or 500 ps of the
# mean arrival of all registers, at every corner.
PORT_SHARE = 0.03
PORT_LIMIT_NS = 0.5
RISE = re.compile(r"\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)")


class Unreadable(Exception):
    pass


def read_table(path):
    periods = {}
    arrivals = defaultdict(dict)
    ports = defaultdict(set)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 3:
                    periods[fields[1]] = float(fields[2])
                elif fields[0] == "arrival" and len(fields) == 6:
                    corner, clock, kind, pin, report = fields[1:]
                    rise = RISE.search(report)
                    if not rise or rise.group(1) != clock:
                        raise ValueError(f"no rising arrival of {clock}")
                    arrivals[corner, clock, kind][pin] = (float(rise.group(2)) + float(rise.group(3))) / 2
                elif fields[0] == "port" and len(fields) == 4:
                    ports[fields[1]].add(fields[2])
                else:
                    raise ValueError("unknown line")
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}: {line.strip()[:120]}")
    return periods, arrivals, ports


def report(periods, arrivals, ports, corners):
    missing = []
    for clock in periods:
        if not ports[clock]:
            missing.append(f"registers at ports of {clock}")
        for corner in corners:
            if not arrivals.get((corner, clock, "register")):
                missing.append(f"registers of {clock} at {corner}")
    for corner in corners:
        if not any(kind == "sram" and found == corner for found, _, kind in arrivals):
            missing.append(f"SRAM clock pins at {corner}")
    if not periods or missing:
        raise Unreadable("missing: " + ", ".join(missing or ["clocks"]))

    lines = ["Registers and registers at ports (ns, midway between early and late arrival)", "",
             f"{'corner':8} {'clock':8} {'registers':>9} {'insertion min mean max':>22} {'skew':>6} {'at ports':>8} "
             f"{'off the mean':>15} {'3%':>6}  worst register at a port"]
    outside = []
    beyond_share = []
    for corner in corners:
        for clock, period in periods.items():
            times = arrivals[corner, clock, "register"]
            mean = sum(times.values()) / len(times)
            unknown = sorted(ports[clock] - times.keys())
            if unknown:
                raise Unreadable(f"no arrival at {corner} for the port register {unknown[0]}")
            offsets = {pin: times[pin] - mean for pin in ports[clock]}
            worst = max(offsets, key=lambda pin: abs(offsets[pin]))
            share = PORT_SHARE * period
            if abs(offsets[worst]) > share:
                beyond_share.append(f"{clock} at {corner}")
            if abs(offsets[worst]) > max(share, PORT_LIMIT_NS):
                outside.append(f"{worst} at {corner}")
            lines.append(f"{corner:8} {clock:8} {len(times):9d} {min(times.values()):10.3f} {mean:5.3f} {max(times.values()):5.3f} "
                         f"{max(times.values()) - min(times.values()):6.3f} {len(ports[clock]):8d} "
                         f"{min(offsets.values()):+7.3f} {max(offsets.values()):+7.3f} {share:6.3f}  {worst.rsplit('/', 1)[0]}")

    lines += ["", "SRAM clock pins against the registers of their clock (ns)", "",
              f"{'corner':8} {'clock':8} {'pins':>4} {'insertion min mean max':>22} {'skew':>6} {'ahead of the mean':>17}"]
    for corner in corners:
        for clock in periods:
            times = arrivals.get((corner, clock, "sram"))
            if not times:
                continue
            registers = arrivals[corner, clock, "register"]
            mean = sum(registers.values()) / len(registers)
            values = list(times.values())
            lines.append(f"{corner:8} {clock:8} {len(values):4d} {min(values):10.3f} {sum(values) / len(values):5.3f} {max(values):5.3f} "
                         f"{max(values) - min(values):6.3f} {mean - max(values):7.3f} to {mean - min(values):5.3f}")
    for corner in corners:
        for clock in periods:
            for pin, time in sorted(arrivals.get((corner, clock, "sram"), {}).items()):
                lines.append(f"  {corner:6} {pin} {time:.3f}")

    if outside:
        verdict = f"outside {100 * PORT_SHARE:g}% of the period and {1000 * PORT_LIMIT_NS:g} ps: " + ", ".join(outside)
    elif beyond_share:
        verdict = f"within {1000 * PORT_LIMIT_NS:g} ps, not within {100 * PORT_SHARE:g}% of the period for " + ", ".join(beyond_share)
    else:
        verdict = f"within {100 * PORT_SHARE:g}% of the period, and so within {1000 * PORT_LIMIT_NS:g} ps"
    lines += ["", "registers at ports: " + verdict]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="clock_arrivals.tsv from flow/clock_arrivals.tcl")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()
    try:
        print(report(*read_table(arguments.table), arguments.corners))
    except (OSError, Unreadable) as error:
        print(f"clock_skew: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
