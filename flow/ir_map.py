#!/usr/bin/env python3
"""Draw the static drop of one supply net as a PNG map from sign-off's voltage table.

Usage: ir_map.py VOLTAGE_CSV NET_VOLTS SUPPLY_VOLTS OUT_PNG [BIN_UM]

NET_VOLTS is the net's own level (the supply for VDD, 0 for VSS).
"""
import csv
import struct
import sys
import zlib


def color(fraction):
    # Blue through green and yellow to red as the drop grows
    stops = [(0.0, (20, 40, 160)), (0.33, (30, 170, 80)), (0.66, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (x0, c0), (x1, c1) in zip(stops, stops[1:]):
        if fraction <= x1:
            t = (fraction - x0) / (x1 - x0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    table, level, supply, target = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    bin_um = float(sys.argv[5]) if len(sys.argv) > 5 else 1.0
    points = []
    with open(table) as handle:
        for row in csv.DictReader(handle):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
    if not points:
        sys.exit(f"ir_map: no points in {table}")

    # Worst drop in each bin, the largest drop sets the scale
    width = int(max(p[0] for p in points) / bin_um) + 1
    height = int(max(p[1] for p in points) / bin_um) + 1
    worst = {}
    for x, y, volts in points:
        key = (int(x / bin_um), int(y / bin_um))
        drop = abs(level - volts)
        worst[key] = max(worst.get(key, 0.0), drop)
    scale = max(worst.values()) or 1.0

    rows = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            drop = worst.get((column, row))
            line.extend(color(drop / scale) if drop is not None else (0, 0, 0))
        rows.append(line)
    write_png(target, width, height, rows)
    print(f"ir_map: {len(points)} points, worst drop {scale * 1000:.1f} mV "
          f"({100 * scale / supply:.2f}% of {supply} V), {width} x {height} bins of {bin_um} um")


if __name__ == "__main__":
    main()
