#!/usr/bin/env python3
"""Copies a flat netlist with some output ports turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.match(r"\s*module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{arguments.netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in arguments.port:
        if port not in ports:
            sys.exit(f"{arguments.netlist}: no port {port}")
        ports.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{arguments.netlist}: no output declaration of {port}")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    with open(arguments.copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
