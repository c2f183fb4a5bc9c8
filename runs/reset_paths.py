#!/usr/bin/env python3
# ======================================================================
# reset_paths.py   Tables of the reset tree and port paths
# ======================================================================
"""Usage: reset_paths.py TABLES_DIR VIEWS_DIR

TABLES_DIR holds the output of runs/reset_paths.tcl for every mode at SS
and FF, and VIEWS_DIR the hand-off timing models of the same layout."""

import collections
import csv
import importlib.util
import re
import sys
from pathlib import Path

DIE = (286.2, 143.1)
MODES = ("func", "bist", "shift")


def rows(path):
    with open(path) as channel:
        return list(csv.DictReader(channel, delimiter="\t"))


def unit_of(name):
    if "." not in name and "/" not in name:
        return "ports"
    head = re.split(r"[./]", name.replace("\\", ""))[0]
    return re.sub(r"\[\d+\]$", "", head)


# Reset regions by the centre of a unit's endpoints: the north third,
# the east third, the west third, and the centre between them.
def region_of(x, y):
    width, height = DIE
    if y > height * 2 / 3:
        return "north"
    if x > width * 2 / 3:
        return "east"
    if x < width / 3:
        return "southwest"
    return "centre"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def span(values):
    low = min(values, key=float)
    high = max(values, key=float)
    return low if low == high else f"{low} to {high}"


def table(title, header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(item).ljust(width) for item, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    print(rule)


def tree(tables):
    nets = rows(tables / "tree_nets.tsv")
    sinks = rows(tables / "tree_sinks.tsv")
    cells = collections.Counter(net["driver_cell"] for net in nets if net["driver_cell"] != "port")
    inverters = sum(count for cell, count in cells.items() if cell.startswith("INV"))
    leaves = [int(net["sinks"]) for net in nets if int(net["sinks"]) > 0]
    farthest = max(sinks, key=lambda sink: float(sink["port_distance_um"]))
    longest = max(sinks, key=lambda sink: float(sink["path_length_um"]))
    xs = [float(sink["x_um"]) for sink in sinks]
    ys = [float(sink["y_um"]) for sink in sinks]
    lines = [
        ("nets", len(nets)),
        ("buffers and inverters", f"{sum(cells.values())} ({inverters} inverters)"),
        ("levels below the port", max(int(net["level"]) for net in nets)),
        ("sink pins", len(sinks)),
        ("nets with sinks", f"{len(leaves)}, {min(leaves)} to {max(leaves)} sinks each"),
        ("routed wire, all nets", f"{sum(float(net['length_um']) for net in nets):.1f} um"),
        ("farthest sink from the port", f"{farthest['port_distance_um']} um, {farthest['instance']}"),
        ("most wire above a sink", f"{longest['path_length_um']} um, {longest['instance']}"),
        ("sink spread", f"x {min(xs):.1f} to {max(xs):.1f}, y {min(ys):.1f} to {max(ys):.1f} um"),
    ]
    table("Reset tree from rst_n (wire above a sink: whole nets from the port down)",
          ("figure", "value"), lines)
    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", sink["cell"]) for sink in sinks)
    table("Sink pins of the reset tree by cell", ("cell", "sinks"), kinds.most_common())
    table("Nets of the reset tree", ("net", "level", "driver", "loads", "buffers", "sinks", "wire um"),
          [(net["net"], net["level"], re.sub(r"_ASAP7_75t_", "_", net["driver_cell"]), net["loads"],
            net["buffers"], net["sinks"], net["length_um"]) for net in nets])


def groups(tables):
    port = rows(tables / "tree_port.tsv")[0]
    port_x = float(port["x_um"])
    port_y = float(port["y_um"])
    units = {}
    for corner, side in (("SS", "setup"), ("FF", "hold")):
        for row in rows(tables / f"reset_ends_func_{corner}.tsv"):
            entry = units.setdefault(unit_of(row["endpoint"]), {"ends": {}, "setup": None, "hold": None})
            entry["ends"][row["endpoint"]] = (float(row["x_um"]), float(row["y_um"]))
            slack = float(row["slack_ps"])
            if entry[side] is None or slack < entry[side]:
                entry[side] = slack
    lines = []
    for unit, entry in sorted(units.items(), key=lambda item: -len(item[1]["ends"])):
        points = list(entry["ends"].values())
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        box = (min(point[0] for point in points), min(point[1] for point in points),
               max(point[0] for point in points), max(point[1] for point in points))
        farthest = max(abs(point[0] - port_x) + abs(point[1] - port_y) for point in points)
        lines.append((unit, len(points), f"{entry['setup']:+.1f}", f"{entry['hold']:+.1f}",
                      f"{x:.1f}, {y:.1f}", "{:.0f},{:.0f} to {:.0f},{:.0f}".format(*box),
                      f"{farthest:.0f}", region_of(x, y) if unit != "ports" else "-"))
    total = sum(line[1] for line in lines)
    table(f"Endpoints of rst_n by unit ({total} in all), func, setup at SS and hold at FF, in ps and um",
          ("unit", "ends", "setup", "hold", "centre x, y", "box", "from port", "region"), lines)
    print(f"\nThe rst_n pin is at {port_x:.1f}, {port_y:.1f} um; 'from port' is the farthest endpoint, Manhattan.")

    # Case analysis differs by mode
    counts = {}
    for mode in MODES:
        for row in rows(tables / f"reset_ends_{mode}_SS.tsv"):
            counts.setdefault(unit_of(row["endpoint"]), collections.Counter())[mode] += 1
    table("Endpoints of rst_n by unit and mode, at SS", ("unit",) + MODES,
          [(unit,) + tuple(count[mode] for mode in MODES)
           for unit, count in sorted(counts.items(), key=lambda item: -item[1]["func"])])


def port_paths(tables):
    lines = []
    for mode in MODES:
        found = {}
        for corner in ("SS", "FF"):
            for row in rows(tables / f"port_paths_{mode}_{corner}.tsv"):
                found.setdefault((row["start"], row["end"]), {})[(corner, row["side"])] = row
        for (start, end), sides in sorted(found.items(), key=lambda item: natural(" ".join(item[0]))):
            def delay(corner, side):
                row = sides.get((corner, side))
                return row["delay_ps"] if row else "-"

            def slack(corner, side):
                row = sides.get((corner, side))
                return row["slack_ps"] if row else "-"
            lines.append((mode, start, end, delay("SS", "max"), delay("FF", "min"),
                          slack("SS", "max"), slack("FF", "min")))
    table("Paths from an input port to an output port, delay inside the block and slack, in ps",
          ("mode", "start", "end", "SS late", "FF early", "SS setup", "FF hold"), lines)


def liberty_arcs(views):
    spec = importlib.util.spec_from_file_location("check_port_arcs",
                                                  Path(__file__).resolve().parent.parent / "flow/check_port_arcs.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    lines = []
    for path in sorted(views.glob("*.lib")):
        arcs, _ = module.port_arcs(path)
        merged = collections.OrderedDict()
        for view, source, pin, kind, which, rise, fall in arcs:
            merged.setdefault((source, re.sub(r"\[\d+\]$", "[n]", pin), kind, which), []).append((rise, fall))
        for (source, pin, kind, which), values in merged.items():
            rise = span([value[0] for value in values])
            fall = span([value[1] for value in values])
            lines.append((path.name, source, pin, f"{kind} ({which})", len(values), rise, fall))
    table("Arcs from an input to an output in the timing models, middle of the tables, in ps",
          ("view", "from", "to", "type", "arcs", "rise", "fall"), lines)


def stages(tables):
    setup = rows(tables / "stage_ends_func_SS.tsv")
    hold = rows(tables / "stage_ends_func_FF.tsv")
    if not setup:
        print("\nNo reset register in this layout.")
        return
    worst_hold = collections.defaultdict(list)
    for row in hold:
        worst_hold[row["register"]].append(float(row["slack_ps"]))
    by_register = collections.defaultdict(list)
    for row in setup:
        by_register[row["register"]].append(row)
    lines = []
    for register in sorted(by_register, key=natural):
        ends = by_register[register]
        units = collections.Counter(unit_of(row["endpoint"]) for row in ends)
        farthest = max(ends, key=lambda row: float(row["distance_um"]))
        lines.append((register, len(ends), f"{min(float(row['slack_ps']) for row in ends):+.1f}",
                      f"{min(worst_hold[register]):+.1f}" if worst_hold[register] else "-",
                      f"{float(farthest['distance_um']):.1f}", unit_of(farthest["endpoint"]),
                      ", ".join(f"{unit} {count}" for unit, count in units.most_common(4))))
    table("Endpoints of the reset registers, func, setup at SS and hold at FF, in ps and um",
          ("register", "ends", "setup", "hold", "farthest", "farthest in", "units"), lines)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    tables = Path(sys.argv[1])
    tree(tables)
    groups(tables)
    port_paths(tables)
    stages(tables)
    liberty_arcs(Path(sys.argv[2]))


if __name__ == "__main__":
    main()
