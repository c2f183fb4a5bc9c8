#!/usr/bin/env python3
# ======================================================================
# check_port_arcs.py   No input-to-output arc in the timing models
# ======================================================================
"""Usage: check_port_arcs.py LIBERTY...

Fails on every arc of an output pin whose related pin is an input other
than a clock and whose timing type is not a clock edge. Each arc is
given with the middle entry of its delay tables, in the library's time
unit. A file that is missing, a line that does not parse, or a cell
without pins also fails."""

import re
import sys
from pathlib import Path

CLOCK_EDGES = {"rising_edge", "falling_edge"}
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\s*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, name):
    line = 1
    at = 0
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise LibertyError(f"{name}:{line}: unreadable text {text[at:at + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word.startswith("//") or word.startswith("\\")):
            yield word, line
        line += word.count("\n")
        at = match.end()


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    stream = list(tokens(path.read_text(), path.name))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise LibertyError(f"{path.name}: text ends inside a group")
        word, line = stream[at]
        if expected is not None and word != expected:
            raise LibertyError(f"{path.name}:{line}: expected {expected!r}, found {word!r}")
        at += 1
        return word, line

    def statements(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if not re.match(r"^[A-Za-z_][\w.]*$", word):
                raise LibertyError(f"{path.name}:{line}: unparsed statement at {word!r}")
            following, _ = take()
            if following == ":":
                value = []
                while True:
                    item, item_line = take()
                    if item == ";":
                        break
                    if item in "{}()" or item_line != line:
                        raise LibertyError(f"{path.name}:{line}: unparsed attribute {word}")
                    value.append(unquote(item))
                group.attributes[word] = " ".join(value)
            elif following == "(":
                args = []
                while True:
                    item, _ = take()
                    if item == ")":
                        break
                    if item in "{};":
                        raise LibertyError(f"{path.name}:{line}: unparsed arguments of {word}")
                    if item != ",":
                        args.append(unquote(item))
                if at < len(stream) and stream[at][0] == "{":
                    take("{")
                    child = Group(word, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    if at < len(stream) and stream[at][0] == ";":
                        take(";")
                    group.complex.append((word, args))
            else:
                raise LibertyError(f"{path.name}:{line}: unparsed statement {word} {following}")

    word, line = take()
    if word != "library":
        raise LibertyError(f"{path.name}:{line}: no library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    statements(library)
    if at != len(stream):
        raise LibertyError(f"{path.name}:{stream[at][1]}: text after the library group")
    return library


def middle(group):
    """Middle entry of a table, or '-' without one."""
    values = [args for kind, args in group.complex if kind == "values"]
    if not values:
        return "-"
    rows = [[float(item) for item in row.split(",")] for row in values[0]]
    row = rows[len(rows) // 2]
    return f"{row[len(row) // 2]:.2f}"


def pins_of(cell):
    """Pins and bus bits by name, with direction and timing groups."""
    pins = {}
    for holder in cell.children("pin") + cell.children("bus"):
        direction = holder.attribute("direction")
        if holder.kind == "pin" or holder.children("timing") or not holder.children("pin"):
            for name in holder.args:
                pins[name] = (direction, holder.children("timing"), holder.attribute("clock") == "true")
        for pin in holder.children("pin"):
            for name in pin.args:
                pins[name] = (pin.attribute("direction", direction), pin.children("timing"),
                              pin.attribute("clock") == "true")
    return pins


def port_arcs(path):
    library = parse(path)
    cells = library.children("cell")
    if not cells:
        raise LibertyError(f"{path.name}: no cell")
    arcs = []
    count = 0
    for cell in cells:
        pins = pins_of(cell)
        if not pins:
            raise LibertyError(f"{path.name}: cell {cell.args[0]} has no pins")
        count += len(pins)
        for name, (direction, timings, _) in pins.items():
            if direction is None:
                raise LibertyError(f"{path.name}: pin {name} has no direction")
        inputs = {re.sub(r"\[\d+\]$", "", name) for name, (direction, _, clock) in pins.items()
                  if direction in ("input", "inout") and not clock and name != "clk"}
        for name, (direction, timings, _) in pins.items():
            if direction not in ("output", "inout"):
                continue
            for timing in timings:
                related = timing.attribute("related_pin")
                if related is None:
                    raise LibertyError(f"{path.name}:{timing.line}: timing group of {name} without related_pin")
                kind = timing.attribute("timing_type", "combinational")
                if kind in CLOCK_EDGES:
                    continue
                for source in related.split():
                    if re.sub(r"\[\d+\]$", "", source) not in inputs:
                        continue
                    tables = {table.kind: middle(table) for table in timing.groups}
                    arcs.append((path.name, source, name, kind,
                                 "early" if timing.attribute("sdf_cond") else "late",
                                 tables.get("cell_rise", "-"), tables.get("cell_fall", "-")))
    return arcs, count


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    arcs = []
    faults = []
    for name in sys.argv[1:]:
        path = Path(name)
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
            continue
        try:
            found, count = port_arcs(path)
        except (LibertyError, ValueError, IndexError) as error:
            faults.append(str(error))
            continue
        print(f"check_port_arcs: {path.name}: {count} pins, {len(found)} arcs from an input to an output")
        arcs.extend(found)
    for view, source, pin, kind, which, rise, fall in arcs:
        print(f"check_port_arcs: FAIL {view}: {source} -> {pin}, {kind} ({which}), "
              f"rise {rise} fall {fall} at the tables' middle")
    for fault in faults:
        print(f"check_port_arcs: FAIL {fault}")
    if arcs or faults:
        print(f"check_port_arcs: FAIL {len(arcs)} arcs, {len(faults)} unreadable views")
        sys.exit(1)
    print(f"check_port_arcs: PASS {len(sys.argv) - 1} views, no arc from an input to an output")


if __name__ == "__main__":
    main()
