#!/usr/bin/env python3
"""Delay that a wire of a given length adds behind a spare at SS, from the kit's Liberty.

Usage: reach_cost.py LIB_DIR [LENGTH_UM...]
"""
import gzip
import re
import sys

# Signal wire of the layout's estimate, per um
WIRE_OHM = 32.3
WIRE_FF = 0.173
INPUT_SLEW_PS = 20.0
PERIOD_PS = 680.0
DRIVERS = {"INVx1_ASAP7_75t_R": "INVBUF", "NAND2x1_ASAP7_75t_R": "SIMPLE", "BUFx2_ASAP7_75t_R": "INVBUF"}


def table(lib, cell, kind):
    start = lib.index(f"cell ({cell})")
    block = lib[start:lib.index("\n  cell (", start + 10)]
    match = re.search(kind + r"\s*\(\w+\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                      r"\s*values\s*\(([^;]+)\);", block)
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    pin = float(re.search(r"pin \(A\)[^}]*?capacitance : ([\d.]+)", block).group(1))
    return slews, loads, rows, pin


def interpolate(xs, x):
    for i in range(len(xs) - 1):
        if x <= xs[i + 1] or i == len(xs) - 2:
            return i, (x - xs[i]) / (xs[i + 1] - xs[i])


def delay(tables, load):
    slews, loads, rows, _ = tables
    i, a = interpolate(slews, INPUT_SLEW_PS)
    j, b = interpolate(loads, load)
    top = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * b
    bottom = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * b
    return top + (bottom - top) * a


def main():
    lib_dir = sys.argv[1]
    lengths = [float(v) for v in sys.argv[2:]] or [5, 10, 15, 20, 25, 30, 40, 50]
    print(f"{'driver':22s} " + " ".join(f"{length:6.0f}" for length in lengths) + "   um of wire")
    for cell, family in DRIVERS.items():
        lib = gzip.open(f"{lib_dir}/asap7sc7p5t_{family}_RVT_SS_nldm_{'220122' if family == 'INVBUF' else '211120'}.lib.gz", "rt").read()
        rise, fall = table(lib, cell, "cell_rise"), table(lib, cell, "cell_fall")
        pin = rise[3]
        costs = []
        for length in lengths:
            wire = 0.5 * WIRE_OHM * WIRE_FF * length ** 2 * 1e-3 + WIRE_OHM * length * pin * 1e-3
            added = max(delay(rise, pin + WIRE_FF * length) - delay(rise, pin),
                        delay(fall, pin + WIRE_FF * length) - delay(fall, pin)) + wire
            costs.append(added)
        print(f"{cell:22s} " + " ".join(f"{cost:6.1f}" for cost in costs) + "   ps added at SS")
    print(f"5% of the {PERIOD_PS:.0f} ps period is {0.05 * PERIOD_PS:.0f} ps")


main()
