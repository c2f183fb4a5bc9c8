#!/usr/bin/env python3
# ======================================================================
# abstract_diff.py   Outline, pins and macro places of two releases
# ======================================================================

"""Compares the abstracts and final DEFs of two releases: the outline,
every pin's layer and shape, the supply pins, and the place and
orientation of every macro. Prints a table for the run record and
exits with 1 on any difference.
Usage: abstract_diff.py OLD.lef OLD.def NEW.lef NEW.def"""

import re
import sys

MACRO_MASTERS = ("fakeram",)


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"abstract_diff: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.\s]+);", line)
            if found:
                shapes.append((layer, tuple(round(float(v), 3) for v in found.group(1).split())))
        pins[name] = sorted(shapes)
    if not pins:
        sys.exit(f"abstract_diff: no PIN in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def read_macros(path):
    text = open(path).read()
    macros = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if master.startswith(MACRO_MASTERS):
            macros[name] = (master, int(x), int(y), orient)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not macros or not die or not units:
        sys.exit(f"abstract_diff: no macros, DIEAREA or UNITS in {path}")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
    return f"{x0:g},{y0:g} to {x1:g},{y1:g}", macros


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    old_size, old_pins = read_lef(sys.argv[1])
    old_die, old_macros = read_macros(sys.argv[2])
    new_size, new_pins = read_lef(sys.argv[3])
    new_die, new_macros = read_macros(sys.argv[4])

    rows = []
    rows.append(("outline (abstract)", f"{old_size[0]} x {old_size[1]}", f"{new_size[0]} x {new_size[1]}",
                 old_size == new_size))
    rows.append(("die (DEF)", old_die, new_die, old_die == new_die))
    signals = sorted(name for name in old_pins if name not in ("VDD", "VSS"))
    moved = [name for name in signals if old_pins.get(name) != new_pins.get(name)]
    extra = sorted(set(new_pins) - set(old_pins))
    rows.append(("signal pins, same layer and shape", f"{len(signals)}", f"{len(signals) - len(moved)}",
                 not moved and not extra))
    for supply in ("VDD", "VSS"):
        rows.append((f"{supply} pin shapes", f"{len(old_pins.get(supply, []))}", f"{len(new_pins.get(supply, []))}",
                     old_pins.get(supply) == new_pins.get(supply)))
    changed = [name for name in old_macros if old_macros[name] != new_macros.get(name)]
    rows.append(("macros, same place and orientation", f"{len(old_macros)}", f"{len(old_macros) - len(changed)}",
                 not changed and len(new_macros) == len(old_macros)))

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  {'=' * 22}  {'=' * 22}  ====="
    print(rule)
    print(f"{'Item':<{width}}  {'Old':<22}  {'New':<22}  Equal")
    print(rule)
    for item, old, new, equal in rows:
        print(f"{item:<{width}}  {old:<22}  {new:<22}  {'yes' if equal else 'NO'}")
    print(rule)
    for name in moved[:10] + extra[:10]:
        print(f"abstract_diff: pin {name} differs")
    for name in changed:
        print(f"abstract_diff: macro {name} {old_macros[name]} -> {new_macros.get(name)}")
    sys.exit(0 if all(row[3] for row in rows) else 1)


if __name__ == "__main__":
    main()
