#!/usr/bin/env python3
"""Copies a flat netlist with one pin of one instance tied to a constant."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", required=True, help="pattern of the instance's name, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    pin = re.compile(rf"\.{arguments.pin}\(\s*(\\\S+|[^()\s]*)\s*\)")
    found = []
    for match in INSTANCE.finditer(text):
        name = match.group(2).lstrip("\\")
        if fnmatch.fnmatchcase(name, arguments.instance) and pin.search(match.group(3)):
            found.append((name, match))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances match {arguments.instance} with a pin {arguments.pin}")
    name, match = found[0]
    body = pin.sub(f".{arguments.pin}({arguments.value})", match.group(3), count=1)
    copy = text[:match.start(3)] + body + text[match.end(3):]
    with open(arguments.copy, "w") as handle:
        handle.write(copy)
    print(f"tied {name}/{arguments.pin} to {arguments.value}")


if __name__ == "__main__":
    main()
