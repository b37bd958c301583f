"""Cells of a flat synthesized netlist, with their library areas and the scan twins of the layout."""

import os
import re


class Unreadable(Exception):
    pass


DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;$")
CELL = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"\s*\.(\w+)\((.*)\),?$")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*;$")
TOKEN = re.compile(r"\\\S+(?: \[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bhdo][0-9a-fA-FxXzZ_]+|[{},]")
CONSTANT = re.compile(r"\d*'")


def pin_nets(expression, where):
    tokens = TOKEN.findall(expression)
    if "".join(tokens) != "".join(expression.split()):
        raise Unreadable(f"{where}: cannot read the connection ({expression.strip()[:80]})")
    return [token for token in tokens if token not in "{},"
            and not CONSTANT.match(token)]


def read_netlist(path, connections=False):
    """Cells of the netlist's one module as (master, name, nets), and the nets that assign joins."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such netlist")
    cells = []
    aliases = []
    modules = 0
    header = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            text = line.strip()
            if current is not None:
                if text == ");":
                    cells.append(current)
                    current = None
                    continue
                match = PIN.match(line)
                if not match:
                    raise Unreadable(f"{where}: cannot read the pin line ({text[:80]})")
                if connections:
                    current[2].extend(pin_nets(match.group(2), where))
                continue
            if header:
                header = not text.endswith(");")
                continue
            if not text or (text.startswith("/*") and text.endswith("*/")) or text.startswith("//"):
                continue
            if text.startswith("module "):
                modules += 1
                header = not text.endswith(");")
                continue
            if text == "endmodule" or DECLARATION.match(line):
                continue
            match = ASSIGN.match(line)
            if match:
                aliases.append((match.group(1), match.group(2)))
                continue
            match = CELL.match(line)
            if match:
                current = (match.group(1), match.group(2).lstrip("\\"), [])
                continue
            raise Unreadable(f"{where}: cannot read the line ({text[:80]})")
    if current is not None or header:
        raise Unreadable(f"{path}: ends inside a cell or the module header")
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    if not cells:
        raise Unreadable(f"{path}: no cells")
    return cells, aliases


def read_liberty(path):
    """Area of every cell and whether it is a flip-flop."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such Liberty file")
    with open(path) as handle:
        text = handle.read()
    library = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk)
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)\s*;", chunk)
        if not name or not area:
            raise Unreadable(f"{path}: a cell without a name or an area")
        library[name.group(1)] = (float(area.group(1)), re.search(r"\bff\s*\(", chunk) is not None)
    if not library:
        raise Unreadable(f"{path}: no cells")
    return library


def read_lef_sizes(paths):
    """Width and height of every macro, standard cells included, and the names of class BLOCK."""
    sizes = {}
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"{path}: no such LEF file")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_scan_twins(settings):
    """The flop to scan flop pairs of the layout settings (scan(twins))."""
    if not os.path.isfile(settings):
        raise Unreadable(f"{settings}: no such settings file")
    with open(settings) as handle:
        text = handle.read()
    match = re.search(r"^set scan\(twins\) \{(.*?)\}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{settings}: no scan(twins)")
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise Unreadable(f"{settings}: scan(twins) is not a list of pairs")
    return dict(zip(words[0::2], words[1::2]))


def read_settings(settings):
    """The floorplan's plain values (floorplan(name) value)."""
    values = {}
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\((\w+)\)\s+([-\d.]+)\s*$", line)
            if match:
                values[f"{match.group(1)}.{match.group(2)}"] = float(match.group(3))
    return values
