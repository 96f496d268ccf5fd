#!/usr/bin/env python3
"""Static drop on the follow-pin rail ends past their last strap stack, by a ladder of M1 and M2 linked at every V1 cut."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# One BLAS thread: the ladders are small, and more threads only spin on them
# (3 minutes of wall time on 15 cores against 5 s on one)
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy  # noqa: E402


class InputError(Exception):
    pass


# DEF
def read_def(path, nets):
    """Rails, V1 arrays and M2-M3 vias of the supply nets, in database units."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    vias_section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not special:
        raise InputError(f"{path} has no UNITS or SPECIALNETS")

    vias = {}
    for statement in (vias_section.group(1) if vias_section else "").split(";"):
        if statement.strip():
            vias.update([read_via(statement, path)])

    rails = defaultdict(list)
    cuts = defaultdict(list)
    feeds = defaultdict(list)
    ground = set()
    found = set()
    for statement in special.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            if statement.strip():
                raise InputError(f"{path}: cannot read special net text '{statement.strip()[:60]}'")
            continue
        net = head.group(1)
        if net not in nets:
            continue
        found.add(net)
        if re.search(r"\+ USE GROUND\b", statement):
            ground.add(net)
        for element in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", statement)[1:]:
            read_element(element.strip(), net, vias, rails, cuts, feeds, path)
    if missing := set(nets) - found:
        raise InputError(f"{path} has no special net {', '.join(sorted(missing))}")
    return int(units.group(1)), rails, cuts, feeds, ground


def read_via(statement, path):
    """(name, via) where via holds its layers and, for a rule via, its cut offsets in x."""
    name = re.match(r"\s*-\s+(\S+)", statement)
    if not name:
        raise InputError(f"{path}: cannot read via '{statement.strip()[:60]}'")
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
    if layers:
        size = re.search(r"\+ CUTSIZE (\d+) (\d+)", statement)
        spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", statement)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", statement)
        if not size or not spacing:
            raise InputError(f"{path}: via {name.group(1)} has no CUTSIZE or CUTSPACING")
        columns = int(rowcol.group(2)) if rowcol else 1
        pitch = int(size.group(1)) + int(spacing.group(1))
        shift = int(origin.group(1)) if origin else 0
        offsets = [shift + (2 * index - (columns - 1)) * pitch / 2 for index in range(columns)]
        return name.group(1), {"layers": set(layers.groups()), "cuts": offsets}
    rects = re.findall(r"\+ RECT (\S+) ", statement)
    if not rects:
        raise InputError(f"{path}: via {name.group(1)} has neither LAYERS nor RECT")
    return name.group(1), {"layers": set(rects), "cuts": None}


def read_element(element, net, vias, rails, cuts, feeds, path):
    match = re.match(r"(\w+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) ((?:\( [^)]* \) ?)+)(\S+)?\s*(.*)$", element, re.S)
    if not match:
        raise InputError(f"{path}: cannot read the {net} element '{element[:80]}'")
    layer, width, options, points, via, rest = match.groups()
    if rest.strip() and not rest.strip().startswith("+ USE"):
        raise InputError(f"{path}: cannot read the {net} element '{element[:80]}'")
    coordinates = []
    for point in re.findall(r"\( ([^)]*) \)", points):
        values = point.split()
        previous = coordinates[-1] if coordinates else (None, None)
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        coordinates.append((x, y))
    followpin = "FOLLOWPIN" in options

    if via:
        if len(coordinates) != 1:
            raise InputError(f"{path}: the {net} via {via} has more than one point")
        x, y = coordinates[0]
        known = vias.get(via)
        layers = known["layers"] if known else {layer}
        if "V1" in layers and followpin:
            if not known or known["cuts"] is None:
                raise InputError(f"{path}: the V1 array {via} is not a rule via of the DEF")
            cuts[(net, y)].extend(x + offset for offset in known["cuts"])
        elif "V2" in layers or (not known and layer == "M2"):
            feeds[(net, y)].append(x)
        return

    if followpin and layer in ("M1", "M2"):
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            if y0 != y1:
                raise InputError(f"{path}: the {net} follow-pin wire at x = {x0} is not horizontal")
            rails[(net, y0)].append((layer, min(x0, x1), max(x0, x1), int(width)))


# Sign-off run
def read_run(folder, nets):
    """Resistances, supply, per-instance watts and each net's pin voltages."""
    folder = Path(folder)
    resistances, volts = None, None
    pins = {}
    for net in nets:
        script = folder / "ir" / f"{net}.tcl"
        try:
            with open(script) as stream:
                head = stream.read(1 << 16)
        except OSError as error:
            raise InputError(f"cannot read {script}: {error.strerror}")
        supply = re.search(r'^set ::so::volts "([\d.eE+-]+)"', head, re.M)
        if not supply:
            raise InputError(f"{script} gives no supply voltage")
        volts = float(supply.group(1))
        pins[net] = read_voltages(folder / "ir" / f"{net}.voltage.csv")
        if resistances is None:
            resistances = read_ohms(script)
    watts = read_power(folder / "power" / "instances.tsv")
    return resistances, volts, watts, pins


def read_ohms(script):
    with open(script) as stream:
        for line in stream:
            if line.startswith("set ::so::ohms [list "):
                values = re.findall(r'"([^"]*)"', line)
                table = dict(zip(values[::2], values[1::2]))
                try:
                    return {layer: float(table[layer]) for layer in ("M1", "M2", "V1")}
                except (KeyError, ValueError):
                    break
    raise InputError(f"{script} gives no resistance for M1, M2 and V1")


def read_voltages(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    pins = []
    for number, row in enumerate(rows, start=2):
        try:
            pins.append((row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path} line {number} cannot be read")
    if not pins:
        raise InputError(f"{path} holds no pin")
    return pins


def read_power(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0][:1] != ["instance"] or "total_w" not in rows[0]:
        raise InputError(f"{path} has no instance and total_w columns")
    column = rows[0].index("total_w")
    watts = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            watts[row[0].replace("\\", "")] = float(row[column])
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number} cannot be read")
    return watts


# Ladder
def ladder(strap, end, rails, cuts, loads, ohms, units):
    """Rise in volts at each load's M1 node over the strap, which holds M2 at its place."""
    low, high = min(strap, end), max(strap, end)
    layers = {layer: (x0, x1, width) for layer, x0, x1, width in rails}
    inside = sorted({x for x in cuts if low <= x <= high})
    places = {"M1": set(inside) | {x for x, _ in loads}, "M2": set(inside) | {strap}}
    nodes = {}
    for layer in ("M1", "M2"):
        x0, x1, _ = layers[layer]
        for x in sorted(places[layer]):
            if x0 <= x <= x1:
                nodes[(layer, x)] = len(nodes)
    ground = nodes[("M2", strap)]
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    current = numpy.zeros(size)

    def join(a, b, ohm):
        i, j = nodes[a], nodes[b]
        conductance[i, i] += 1 / ohm
        conductance[j, j] += 1 / ohm
        conductance[i, j] -= 1 / ohm
        conductance[j, i] -= 1 / ohm

    for layer in ("M1", "M2"):
        width = layers[layer][2]
        line = sorted(x for on, x in nodes if on == layer)
        for a, b in zip(line, line[1:]):
            join((layer, a), (layer, b), ohms[layer] * (b - a) / width)
    for x in inside:
        if ("M1", x) in nodes and ("M2", x) in nodes:
            join(("M1", x), ("M2", x), ohms["V1"])
    for x, amperes in loads:
        if ("M1", x) not in nodes:
            raise InputError(f"a pin at x = {x / units} um lies off the M1 rail")
        current[nodes[("M1", x)]] += amperes

    keep = [index for index in range(size) if index != ground]
    solved = numpy.linalg.solve(conductance[numpy.ix_(keep, keep)], current[keep])
    rise = numpy.zeros(size)
    rise[keep] = solved
    return {x: rise[nodes[("M1", x)]] for x, _ in loads}


def pieces(net, y, segments, feeds):
    """(strap, end) of each rail end past its outer strap stack, for each rail pair on this line."""
    found = []
    for layer, x0, x1, width in segments:
        if layer != "M2":
            continue
        m1 = [segment for segment in segments if segment[0] == "M1" and segment[1] < x1 and segment[2] > x0]
        if len(m1) != 1:
            raise InputError(f"the {net} M2 rail at y = {y} from x = {x0} has {len(m1)} M1 rails under it")
        straps = sorted(x for x in feeds if x0 <= x <= x1)
        if not straps:
            raise InputError(f"the {net} rail at y = {y} from x = {x0} to {x1} has no strap stack")
        pair = [(layer, x0, x1, width), m1[0]]
        for strap, end in ((straps[0], min(x0, m1[0][1])), (straps[-1], max(x1, m1[0][2]))):
            if strap != end:
                found.append((strap, end, pair))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the release")
    parser.add_argument("run", metavar="RUN", help="sign-off output folder of the release (ir/ and power/)")
    parser.add_argument("--limit", type=float, default=1.5, help="worst drop allowed, %% of the supply")
    parser.add_argument("--nets", nargs="+", default=["VSS", "VDD"])
    parser.add_argument("--m1", type=float, help="M1 ohm/sq, else the run's")
    parser.add_argument("--m2", type=float, help="M2 ohm/sq, else the run's")
    parser.add_argument("--v1", type=float, help="V1 ohm a cut, else the run's")
    parser.add_argument("--show", type=int, default=10, help="pieces listed, worst first")
    parser.add_argument("--report", help="file for every piece")
    args = parser.parse_args()

    try:
        units, rails, cuts, feeds, ground = read_def(args.def_file, args.nets)
        ohms, volts, watts, pins = read_run(args.run, args.nets)
        ohms.update({layer: value for layer, value in (("M1", args.m1), ("M2", args.m2), ("V1", args.v1)) if value})

        # Loads and solver voltages by rail line
        by_line = defaultdict(list)
        for net in args.nets:
            for name, x, y, voltage in pins[net]:
                by_line[(net, round(y * units))].append((name, round(x * units), voltage))

        results = []
        for (net, y), segments in sorted(rails.items()):
            for strap, end, pair in pieces(net, y, segments, feeds[(net, y)]):
                low, high = min(strap, end), max(strap, end)
                on_piece = [pin for pin in by_line[(net, y)] if low <= pin[1] <= high]
                loads = [(x, watts.get(name, 0.0) / volts) for name, x, _ in on_piece if watts.get(name, 0.0) > 0]
                if not loads:
                    continue
                # The solver gives voltages at pins only, so the pin nearest the strap stands for it
                base_name, base_x, base_voltage = min(on_piece, key=lambda pin: abs(pin[1] - strap))
                rise = ladder(strap, end, pair, cuts[(net, y)], loads + [(base_x, 0.0)], ohms, units)
                base_drop = base_voltage if net in ground else volts - base_voltage
                worst = max((pin for pin in on_piece if watts.get(pin[0], 0.0) > 0), key=lambda pin: rise[pin[1]])
                drop = base_drop + rise[worst[1]] - rise[base_x]
                results.append({"net": net, "y": y / units, "strap": strap / units, "end": end / units,
                                "amperes": sum(amperes for _, amperes in loads), "base_x": base_x / units,
                                "base_mv": 1e3 * base_drop, "worst": worst[0], "worst_x": worst[1] / units,
                                "solver_mv": 1e3 * (worst[2] if net in ground else volts - worst[2]),
                                "mv": 1e3 * drop, "pct": 100 * drop / volts})
        if not results:
            raise InputError("no rail end past a strap carries any current")
    except InputError as error:
        print(f"rail_drop: cannot run: {error}")
        return 2

    # Report
    results.sort(key=lambda row: -row["pct"])
    header = f"{'net':4} {'y um':>7} {'strap':>8} {'end':>8} {'uA':>7} {'base x':>8} {'base mV':>8} {'worst x':>8} {'solver mV':>9} {'model mV':>8} {'%':>7}  cell"
    lines = [f"{row['net']:4} {row['y']:7.3f} {row['strap']:8.3f} {row['end']:8.3f} {1e6 * row['amperes']:7.2f} "
             f"{row['base_x']:8.3f} {row['base_mv']:8.3f} {row['worst_x']:8.3f} {row['solver_mv']:9.3f} {row['mv']:8.3f} "
             f"{row['pct']:7.4f}  {row['worst']}" for row in results]
    if args.report:
        Path(args.report).write_text("\n".join([header] + lines) + "\n")
    print(f"resistances: M1 {ohms['M1']} and M2 {ohms['M2']} ohm/sq, V1 {ohms['V1']} ohm a cut; supply {volts} V")
    print(f"{len(results)} rail ends with current past their outer strap ({', '.join(args.nets)})")
    print(header)
    print("\n".join(lines[:args.show]))
    for net in args.nets:
        rows = [row for row in results if row["net"] == net]
        if rows:
            print(f"worst {net}: {rows[0]['pct']:.4f}% ({rows[0]['mv']:.3f} mV) at {rows[0]['worst']} "
                  f"({rows[0]['worst_x']:g}, {rows[0]['y']:g})")
    worst = results[0]
    if worst["pct"] > args.limit:
        print(f"rail_drop: FAILED, {worst['net']} {worst['pct']:.4f}% over {args.limit}%")
        return 1
    print(f"rail_drop: pass, worst {worst['pct']:.4f}% within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
