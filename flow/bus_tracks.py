#!/usr/bin/env python3
"""Count the M6 tracks over the bank row that the through bus uses, from a routed DEF.

Usage: bus_tracks.py ROUTED_DEF

The bus nets are the outputs of the stage-1 registers and every net behind a repeater on them.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    banks = [(int(m.group(1)), int(m.group(2))) for m in
             re.finditer(r"u_weights\.u_bank\d\.u_macro fakeregfile_64x64 \+ \w+ \(\s*(\d+)\s+(\d+)", text)]
    if len(banks) != 9:
        sys.exit(f"bus_tracks: found {len(banks)} banks, not 9")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    west = min(x for x, _ in banks)
    east = max(x for x, _ in banks) + int(8.36 * units)
    south = min(y for _, y in banks)
    north = south + 28 * units

    # Pins and the M6 tracks over the row, net by net
    pins = {}
    tracks = {}
    for block in re.split(r"\n\s+- ", nets)[1:]:
        name = block.split()[0]
        pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        used = set()
        for wire in re.finditer(r"(?:ROUTED|NEW)\s+M6\s+((?:\([^)]*\)\s*)+)", block):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", wire.group(1))
            if len(points) < 2:
                continue
            x0, y0 = int(points[0][0]), int(points[0][1])
            x1 = x0 if points[1][0] == "*" else int(points[1][0])
            y1 = y0 if points[1][1] == "*" else int(points[1][1])
            if y0 == y1 and south <= y0 <= north and min(x0, x1) < east and max(x0, x1) > west:
                used.add(y0)
        tracks[name] = used

    # Follow the stage-1 outputs through repeaters
    driven = {inst: net for net, conn in pins.items() for inst, pin in conn if pin == "Y"}
    start = [net for net, conn in pins.items()
             if any(inst.startswith("u_thru_bus.stage1_data") and pin == "QN" for inst, pin in conn)]
    if not start:
        sys.exit("bus_tracks: no stage-1 outputs found")
    bus = set(start)
    todo = list(start)
    while todo:
        for inst, pin in pins[todo.pop()]:
            if pin == "A" and inst in driven and not inst.startswith("u_") and driven[inst] not in bus:
                bus.add(driven[inst])
                todo.append(driven[inst])

    bus_tracks = set().union(*(tracks[net] for net in bus))
    all_tracks = set().union(*tracks.values())
    height = (north - south) / units
    print(f"bank row {west / units:.1f} to {east / units:.1f} um wide, {height:.1f} um tall; "
          f"{len(start)} stage-1 outputs, {len(bus)} bus nets")
    print(f"M6 tracks over the bank row: {len(bus_tracks)} used by the bus, {len(all_tracks)} by all signal nets")


if __name__ == "__main__":
    main()
