#!/usr/bin/env python3
"""Places the spare groups of release 1.3 on free sites of a routed DEF.

Usage: plan.py DEF PLAN --settings TCL... --lef LEF...

Writes PLAN, a table of the groups and of every spare with its site, which the
layout stage reads.
"""
import argparse
import bisect
import re
import sys


def fail(message):
    sys.exit(f"plan: {message}")


def read_settings(paths):
    text = "\n".join(open(path).read() for path in paths)
    path = " and ".join(paths)
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    for key in ("spare_mix", "spare_ties", "spare_low_roles", "spare_share", "spare_min_unit_share",
                "spare_reach", "spare_group_radius", "spare_m3_weight", "spare_padding",
                "macro_halo"):
        if key not in settings:
            fail(f"{path} sets no {key}")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": None, "pins": {}, "obs": []}
            elif not name:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "M1": [], "M2": []}
                masters[name]["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                pin = None
                layer = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer in ("M1", "M2"):
                rect = tuple(float(value) for value in words[1:5])
                if pin is not None:
                    pin[layer].append(rect)
                elif layer == "M2":
                    masters[name]["obs"].append(rect)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in masters[name]["pins"]:
                pin = None
            elif words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path, masters, placed_only=False):
    units = None
    rows = []
    components = []
    shapes = {"M2": [], "M3": []}
    section = None
    statement = ""
    net_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                if master not in masters or masters[master]["size"] is None:
                    fail(f"no LEF size for {master}")
                components.append((name, master, int(x), int(y), orient))
        elif section == "NETS":
            # Metal and via shapes of the routing on M2 and M3
            for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) ([^N+;]*)", line):
                layer, rest = match.groups()
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
                via = re.search(r"\) (VIA(\d)(\d)\S*)", rest)
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
                coordinates = []
                for px, py in points:
                    x = coordinates[-1][0] if px == "*" else int(px)
                    y = coordinates[-1][1] if py == "*" else int(py)
                    coordinates.append((x, y))
                if not coordinates:
                    continue
                if rect:
                    x, y = coordinates[0]
                    dx0, dy0, dx1, dy1 = map(int, rect.groups())
                    if layer in shapes:
                        shapes[layer].append((x + dx0, y + dy0, x + dx1, y + dy1))
                    continue
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    if layer in shapes:
                        shapes[layer].append((min(x0, x1) - 9, min(y0, y1) - 9, max(x0, x1) + 9, max(y0, y1) + 9))
                if via:
                    x, y = coordinates[-1]
                    for level in (via.group(2), via.group(3)):
                        if f"M{level}" in shapes:
                            shapes[f"M{level}"].append((x - 40, y - 20, x + 40, y + 20))
    if units is None or not rows or not components:
        fail(f"{path} has no UNITS, ROW or COMPONENTS")
    if not shapes["M2"] and not placed_only:
        fail(f"{path} has no routing on M2")
    if shapes["M2"] and placed_only:
        fail(f"{path} is routed, but --placed was given")
    return units, rows, components, shapes


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def inside(point, rects):
    return any(r[0] <= point[0] < r[2] and r[1] <= point[1] < r[3] for r in rects)


def overlaps(box, rects):
    return any(box[2] > r[0] and box[0] < r[2] and box[3] > r[1] and box[1] < r[3] for r in rects)


def main():
    parser = argparse.ArgumentParser(description="Places spare groups on free sites of a routed DEF.")
    parser.add_argument("def_path")
    parser.add_argument("plan_path")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed", action="store_true",
                        help="the DEF is placed and not yet routed, so no wire is kept clear")
    args = parser.parse_args()
    def_path, plan_path = args.def_path, args.plan_path
    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    units, rows, components, shapes = read_def(def_path, masters, args.placed)
    um = lambda value: round(float(value) * units)

    # Cells a fix may touch, macros and the bus band
    judged = []
    unit_cells = {}
    registers = {}
    macros = []
    banks = []
    bus = []
    boxes = []
    for name, master, x, y, orient in components:
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + um(width), y + um(height))
        boxes.append(box)
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros.append(box)
            if name.startswith("u_weights."):
                banks.append(box)
            continue
        if kind != "CORE" or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        center = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        unit = name.split(".")[0] if "." in name else ""
        judged.append(center)
        unit_cells.setdefault(unit, []).append(center)
        if re.match(r"(SDF|DFF)", master):
            registers[unit] = registers.get(unit, 0) + 1
        if unit == "u_thru_bus":
            bus.append(box)
    if not banks or not bus:
        fail("no bank macros or bus cells to find the bus band by")
    halo = um(settings["macro_halo"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]
    band = (min(b[0] for b in bus), min(b[1] for b in banks), max(b[2] for b in bus), max(b[3] for b in banks))

    # Share of groups by registers
    mix = list(zip(settings["spare_mix"][0::2], settings["spare_mix"][1::2]))
    ties = list(zip(settings["spare_ties"][0::2], settings["spare_ties"][1::2]))
    group_size = len(mix) + len(ties)
    total = round(float(settings["spare_share"]) * len(judged) / group_size)
    total_registers = sum(registers.values())
    quotas = {unit: total * count / total_registers for unit, count in registers.items() if unit}
    quotas = {unit: quota for unit, quota in quotas.items() if quota >= float(settings["spare_min_unit_share"])}
    scale = total / sum(quotas.values())
    allocation = {unit: int(quota * scale) for unit, quota in quotas.items()}
    remainders = sorted(quotas, key=lambda unit: (-(quotas[unit] * scale - allocation[unit]), unit))
    for unit in remainders[: total - sum(allocation.values())]:
        allocation[unit] += 1

    radius = um(settings["spare_group_radius"])

    def nearest_eligible(points, target, limit=float("inf")):
        best = None
        for blocked in (keepouts + [band], keepouts):
            candidates = [p for p in points if not inside(p, blocked)]
            if candidates:
                best = min(candidates, key=lambda p: (manhattan(p, target), p))
                if manhattan(best, target) <= limit:
                    break
        return best

    def cluster(points, count):
        middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        centers = [nearest_eligible(points, middle)]
        distances = [manhattan(p, centers[0]) for p in points]
        while len(centers) < count:
            index = max(range(len(points)), key=lambda i: (distances[i], -i))
            centers.append(points[index])
            distances = [min(d, manhattan(p, points[index])) for d, p in zip(distances, points)]
        for _ in range(15):
            sums = [[0, 0, 0] for _ in centers]
            for p in points:
                index = min(range(len(centers)), key=lambda i: manhattan(p, centers[i]))
                sums[index][0] += p[0]
                sums[index][1] += p[1]
                sums[index][2] += 1
            moved = [(round(sx / n), round(sy / n)) if n else c for (sx, sy, n), c in zip(sums, centers)]
            if moved == centers:
                break
            centers = moved
        return [nearest_eligible(points, c, radius) for c in centers]

    # Rows, the cells on them and the wires over them
    row_height = None
    segments = {}
    for x, y, orient, count, step in rows:
        segments.setdefault(y, []).append((x, x + count * step, orient, step))
    site_width = rows[0][4]
    row_height = min(b - a for a, b in zip(sorted(segments), sorted(segments)[1:]))
    occupied = {y: [] for y in segments}
    for box in boxes:
        for y in range(box[1], box[3], row_height):
            if y in occupied:
                occupied[y].append((box[0], box[2]))
    for y in occupied:
        occupied[y].sort()
    m3_weight = float(settings["spare_m3_weight"])
    padding = int(settings["spare_padding"]) * site_width
    row_ys = sorted(segments)
    wires = {layer: {y: [] for y in segments} for layer in shapes}
    for layer, rects in shapes.items():
        for rect in rects:
            first = bisect.bisect_right(row_ys, rect[1] - row_height)
            for y in row_ys[first:]:
                if y >= rect[3]:
                    break
                wires[layer][y].append(rect)
    starts = {}
    longest = {}
    for layer in wires:
        for y in wires[layer]:
            wires[layer][y].sort()
            starts[layer, y] = [rect[0] for rect in wires[layer][y]]
            longest[layer, y] = max((rect[2] - rect[0] for rect in wires[layer][y]), default=0)

    def wires_in(layer, y, box):
        first = bisect.bisect_left(starts[layer, y], box[0] - longest[layer, y])
        for rect in wires[layer][y][first:]:
            if rect[0] >= box[2]:
                break
            if rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]:
                yield rect

    # M2 of a spare's own pins and obstructions, and M1 pins that a tie reaches
    # from M2, in DEF units from the cell's origin
    spacing = 18
    tracks = [45, 81, 117, 153, 189, 225]
    footprints = {}
    for _, master in mix + ties:
        cell = masters[master]
        height = um(cell["size"][1])
        own = [rect for pin in cell["pins"].values() for rect in pin["M2"]] + cell["obs"]
        wanted = "OUTPUT" if master.startswith("TIE") else "INPUT"
        reached = [pin["M1"] for pin in cell["pins"].values()
                   if pin["direction"] == wanted and pin["use"] not in ("POWER", "GROUND") and not pin["M2"]]
        footprint = {}
        for orient in ("N", "FS"):
            def place(rect):
                x0, y0, x1, y1 = (um(value) for value in rect)
                return (x0, y0, x1, y1) if orient == "N" else (x0, height - y1, x1, height - y0)
            footprint[orient] = ([place(rect) for rect in own], [[place(rect) for rect in rects] for rects in reached])
        footprints[master] = footprint

    def pins_free(master, x, y, orient):
        own, reached = footprints[master][orient]
        for x0, y0, x1, y1 in own:
            box = (x + x0 - spacing, y + y0 - spacing, x + x1 + spacing, y + y1 + spacing)
            if next(wires_in("M2", y, box), None):
                return False
        for rects in reached:
            reachable = False
            for x0, y0, x1, y1 in rects:
                middle = x + (x0 + x1) // 2
                for track in tracks:
                    if y0 <= track <= y1 and not next(wires_in("M2", y, (middle - 45, y + track - 27, middle + 45, y + track + 27)), None):
                        reachable = True
            if not reachable:
                return False
        return True

    def free_place(center, master, radius, padding):
        width = widths[master]
        blocked = keepouts + ([] if inside(center, [band]) else [band])
        best = None
        for y, row_segments in segments.items():
            dy = abs(y + row_height // 2 - center[1])
            if dy >= radius:
                continue
            for s0, s1, orient, _ in row_segments:
                start, limit = max(s0, center[0] - radius), min(s1, center[0] + radius)
                if start >= limit:
                    continue
                gaps = []
                for i0, i1 in occupied[y]:
                    if i1 <= start:
                        continue
                    if i0 >= limit:
                        break
                    if i0 > start:
                        gaps.append((start, i0))
                    start = max(start, i1)
                if start < limit:
                    gaps.append((start, limit))
                for g0, g1 in gaps:
                    first = s0 + -(-(g0 + padding - s0) // site_width) * site_width
                    last = s0 + ((g1 - padding - width - s0) // site_width) * site_width
                    for x in range(first, last + 1, site_width):
                        distance = abs(x + width // 2 - center[0]) + dy
                        if distance >= radius or overlaps((x, y, x + width, y + row_height), blocked):
                            continue
                        # No M2 wire of release 1.2 may touch the spare's own M2,
                        # and each pin that a tie reaches needs a free M2 track;
                        # M3 over the cell counts as distance
                        if not pins_free(master, x, y, orient):
                            continue
                        over = sum(min(r[2], x + width + padding) - max(r[0], x - padding)
                                   for r in wires_in("M3", y, (x - padding, y, x + width + padding, y + row_height)))
                        cost = distance + m3_weight * over
                        if best is None or (cost, distance, y, x) < best[0]:
                            best = ((cost, distance, y, x), x, y, orient)
        return best

    planned = []
    for unit in sorted(allocation):
        if allocation[unit]:
            planned += [(unit, "share", c) for c in cluster(unit_cells[unit], allocation[unit])]

    widths = {master: um(masters[master]["size"][0]) for _, master in mix + ties}
    reach = um(settings["spare_reach"]) - um(0.5)
    placement_radius = radius * 2 // 3
    missing = {}

    def place_group(name, target, limit):
        """Places a group at the eligible cell nearest the target from which all
        its members fit within two thirds of the group radius, or returns None"""
        members = [(f"{name}_tie{level}", master) for level, master in ties]
        members = sorted(members + [(f"{name}_{role}", master) for role, master in mix],
                         key=lambda m: (-widths[m[1]], m[0]))
        candidates = sorted((p for p in judged if manhattan(p, target) <= limit and not inside(p, keepouts)),
                            key=lambda p: (inside(p, [band]), manhattan(p, target), p))
        attempts = [(pad, center) for pad in (padding, 0) for center in candidates[:400:4]]
        missing.clear()
        for pad, center in attempts:
            placed = []
            for member, master in members:
                place = free_place(center, master, placement_radius, pad)
                if place is None:
                    missing[master] = missing.get(master, 0) + 1
                    break
                _, x, y, orient = place
                bisect.insort(occupied[y], (x, x + widths[master]))
                placed.append((member, master, x, y, orient))
            if len(placed) == len(members):
                centers = [(x + widths[master] // 2, y + row_height // 2) for _, master, x, y, _ in placed]
                middle = ((min(c[0] for c in centers) + max(c[0] for c in centers)) // 2,
                          (min(c[1] for c in centers) + max(c[1] for c in centers)) // 2)
                return middle, placed
            for member, master, x, y, orient in placed:
                occupied[y].remove((x, x + widths[master]))
        return None

    # Groups by registers at their unit's cluster centres, then groups for reach
    # at the uncovered cells furthest from every group
    groups = []
    for unit, reason, target in planned:
        result = place_group(f"spare_g{len(groups) + 1:02d}", target, 3 * radius)
        if result is None:
            fail(f"no room for a group of {unit} near {target[0] / units:.2f} {target[1] / units:.2f} um "
                 f"(attempts that found no site, by cell: {missing})")
        groups.append((unit, reason) + result)
    shared = len(groups)
    # Reach is judged at every cell; with spare_judge_pitch set (um), also at
    # points of that pitch on every fourth row outside the macros' keep-outs,
    # where cells that later steps add may stand
    reached = list(judged)
    pitch = um(settings.get("spare_judge_pitch", 0))
    if pitch > 0:
        for y in row_ys[::4]:
            for left, right, _, _ in segments[y]:
                for x in range(left, right, pitch):
                    point = (x, y + row_height // 2)
                    if not inside(point, keepouts):
                        reached.append(point)
    nearest = [min(manhattan(p, group[2]) for group in groups) for p in reached]
    while True:
        far = max(range(len(reached)), key=lambda i: (nearest[i], -i))
        if nearest[far] <= reach:
            break
        origin = reached[far]
        around = [p for p, d in zip(reached, nearest) if d > reach and manhattan(p, origin) <= reach]
        middle = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        target = nearest_eligible(judged, middle, reach - radius - manhattan(middle, origin))
        result = place_group(f"spare_g{len(groups) + 1:02d}", target, radius)
        if result is None or manhattan(result[0], origin) > reach:
            fail(f"no place within reach of the cell at {origin[0] / units:.2f} {origin[1] / units:.2f} um")
        groups.append(("-", "reach") + result)
        nearest = [min(d, manhattan(p, result[0])) for p, d in zip(reached, nearest)]

    # Groups are numbered south to north, then west to east
    groups.sort(key=lambda group: (group[2][1], group[2][0]))
    lines = ["# group unit reason x y, then spare master x y orient, in DEF units"]
    cells = 0
    for index, (unit, reason, center, placed) in enumerate(groups, 1):
        group = f"spare_g{index:02d}"
        lines.append(f"group {group} {unit or '-'} {reason} {center[0]} {center[1]}")
        for member, master, x, y, orient in placed:
            role = member.split("_", 2)[2]
            lines.append(f"spare {group}_{role} {master} {x} {y} {'R0' if orient == 'N' else 'MX'}")
            cells += 1
    open(plan_path, "w").write("\n".join(lines) + "\n")
    print(f"{len(groups)} groups, {cells} cells: {shared} by registers "
          f"({', '.join(f'{u} {n}' for u, n in sorted(allocation.items()))}), {len(groups) - shared} for reach; "
          f"largest reach {max(nearest) / units:.2f} um")


main()
