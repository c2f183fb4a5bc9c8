#!/usr/bin/env python3
# ======================================================================
# power_groups.py   Power of a sign-off run by group and unit
# ======================================================================
"""Usage: power_groups.py INSTANCES_TSV GATING_TSV LIMITS_TOML [LOGIC_MAX_MW]

INSTANCES_TSV is power/instances.tsv of a sign-off run, GATING_TSV the
output of runs/clock_gating.tcl on the same database, and LIMITS_TOML the
limits whose [power] table gives the figure added to each macro. With
LOGIC_MAX_MW the run fails when the logic, the total less the macro
group, draws more."""

import collections
import re
import sys
import tomllib


def group_of(name, cell, registers, macros):
    if name in macros:
        return "macro"
    if re.match(r"(clkbuf_|clkload|clock_trunk_)", name) or name.endswith("_clock"):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gates"
    if name in registers:
        return "registers"
    if re.match(r"(TAPCELL|FILLER|DECAP|PHY_|fill|tap)", name, re.I) or re.match(r"(FILLER|TAPCELL|DECAP)", cell):
        return "fill and taps"
    if name.startswith("spare_"):
        return "spare cells"
    return "combinational"


def unit_of(name):
    head = name.split(".")[0]
    if "." not in name:
        return "repair and port buffers"
    return re.sub(r"\\?\[\d+\\?\]$", "[n]", head)


def flavour(cell):
    for suffix, label in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return label
    return "macro"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    registers = {}
    macros = {}
    with open(sys.argv[2]) as channel:
        header = channel.readline().split("\t")
        if header[0] != "sink":
            sys.exit("power_groups: %s is not a gating table" % sys.argv[2])
        for line in channel:
            sink, kind, unit, gate = line.replace("\\", "").rstrip("\n").split("\t")
            (macros if kind == "macro" else registers)[sink] = gate
    with open(sys.argv[3], "rb") as channel:
        spec_mw = tomllib.load(channel)["power"]["macro_mw"]

    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    register_split = collections.defaultdict(float)
    macro_cells = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(sys.argv[1]) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_groups: unexpected header in %s" % sys.argv[1])
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit("power_groups: unparsed line %r" % line)
            name, cell = fields[0], fields[1]
            internal, switching, leak = (float(value) * 1e3 for value in fields[2:5])
            group = group_of(name, cell, registers, macros)
            for index, value in enumerate((internal, switching, leak)):
                groups[group][index] += value
                if group in ("registers", "combinational"):
                    units[(unit_of(name), group)][index] += value
            leakage[flavour(cell)] += leak
            if group == "registers":
                register_split["gated" if registers[name] != "-" else "free"] += internal + switching + leak
            if group == "macro":
                macro_cells[cell][0] += 1
                macro_cells[cell][1] += internal + switching + leak
            rows += 1
    if rows == 0:
        sys.exit("power_groups: no instance in %s" % sys.argv[1])

    # Every macro of the layout needs its figure from the limits, or its
    # power would go missing from the total.
    unlisted = sorted(cell for cell in macro_cells if cell not in spec_mw)
    if unlisted:
        sys.exit("power_groups: no figure in %s for the macros %s" % (sys.argv[3], ", ".join(unlisted)))
    counted = sum(count for count, _ in macro_cells.values())
    if counted != len(macros):
        sys.exit("power_groups: %d macros in the gating table, %d in the instance table" % (len(macros), counted))

    spec_total = sum(spec_mw.get(cell, 0.0) * count for cell, (count, _) in macro_cells.items())
    total = sum(sum(values) for values in groups.values()) + spec_total
    print("%-26s %9s %9s %9s %9s" % ("group", "internal", "switching", "leakage", "total mW"))
    for group, values in sorted(groups.items(), key=lambda item: -sum(item[1])):
        print("%-26s %9.2f %9.2f %9.2f %9.2f" % (group, *values, sum(values)))
    print("%-26s %39.2f" % ("macro figures added", spec_total))
    print("%-26s %39.2f" % ("total", total))
    logic = total - spec_total - sum(groups["macro"])
    print("%-26s %39.2f" % ("logic, total less macros", logic))
    print()
    print("%-26s %5s %12s %12s" % ("macro views", "count", "mW", "figure mW"))
    for cell, (count, value) in sorted(macro_cells.items()):
        print("%-26s %5d %12.2f %12.2f" % (cell, count, value, spec_mw[cell] * count))
    print("%-26s %5d" % ("macros", counted))
    print()
    print("leakage by flavour: " + ", ".join("%s %.2f mW" % item for item in sorted(leakage.items())))
    print("registers: behind a gate %.2f mW, clocked free %.2f mW" % (register_split["gated"], register_split["free"]))
    print()
    print("%-30s %-14s %9s %9s %9s %9s" % ("unit", "group", "internal", "switching", "leakage", "total mW"))
    for (unit, group), values in sorted(units.items(), key=lambda item: -sum(item[1]))[:30]:
        print("%-30s %-14s %9.2f %9.2f %9.2f %9.2f" % (unit, group, *values, sum(values)))

    print()
    print("FIGURE logic_power_mw %.2f" % logic)
    if len(sys.argv) == 4:
        print("power_groups: reported, no logic power limit given")
    else:
        limit = float(sys.argv[4])
        if logic > limit:
            print("MISS logic_power_mw %.2f over %.2f" % (logic, limit))
            sys.exit(1)
        print("power_groups: passed, logic %.2f mW within %.2f" % (logic, limit))


if __name__ == "__main__":
    main()
