#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_map.py   Static drop map from sign-off's voltage report
# ----------------------------------------------------------------------

# Usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT.png [FULL_SCALE_MV]
# Each pixel is half a micron of the 2:1 die and shows the worst drop of
# the instance pins inside it, from blue at no drop to red at full scale
# (by default the largest drop). Macros
# are drawn as squares of 2 um at their reported pin.

import csv
import struct
import sys
import zlib

SCALE = 2


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 40, 160)), (0.35, (0, 170, 200)), (0.6, (90, 200, 60)),
             (0.8, (240, 200, 0)), (1.0, (220, 20, 20))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS OUT.png [FULL_SCALE_MV]")
    path, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    die_w, die_h = 286.2, 143.1
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop,
                           row["Instance"].endswith("u_macro")))
    if not points:
        sys.exit(f"ir_map: no instance voltage in {path}")
    worst = max(point[2] for point in points)
    full_scale = float(sys.argv[4]) / 1000 if len(sys.argv) == 5 else worst
    width, height = round(die_w * SCALE), round(die_h * SCALE)
    grid = [[None] * width for _ in range(height)]
    for x, y, drop, macro in points:
        reach = 2 * SCALE if macro else 0
        for dy in range(-reach, reach + 1):
            for dx in range(-reach, reach + 1):
                column = min(width - 1, max(0, round(x * SCALE) + dx))
                row = min(height - 1, max(0, height - 1 - round(y * SCALE) - dy))
                if grid[row][column] is None or drop > grid[row][column]:
                    grid[row][column] = drop
    pixels = [[(0, 0, 0) if value is None else colour(value / full_scale) for value in row] for row in grid]
    write_png(out, width, height, pixels)
    print(f"ir_map: {len(points)} pins, worst drop {1000 * worst:.2f} mV ({100 * worst / abs(supply or 0.63):.2f}%), {out}")


if __name__ == "__main__":
    main()
