#!/usr/bin/env python3
"""Spare groups of a placed or routed DEF: reach, group radius, ties and open outputs.

Usage: check_spares.py DEF --settings eco/spares/settings.tcl --lef LEF... [--used PLAN] [--report FILE]

Spares that a metal-only fix has taken are named by the "pin" lines of its plan
(--used); their pins are the fix's, and the reach is also given for what is left.
"""

import argparse
import collections
import re
import sys
import traceback

SPARE_PREFIX = "spare_g"
SPARE_NAME = re.compile(r"spare_g(\d{2,})_(\S+)\Z")
TIE_MASTERS = ("TIELO", "TIEHI")
FLOP_MASTERS = ("SDF", "DFF")
PHYSICAL_MASTERS = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_CORE_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL")
# The block's fanout limit (max_broadcast_fanout in flow/settings.tcl)
TIE_LOAD_LIMIT = 24
SHOWN = 10
EPSILON = 1e-6
SWAPPED_ORIENTS = ("E", "W", "FE", "FW")


class ReadError(Exception):
    """An input that cannot be read: the check fails with it."""


class Macro:
    __slots__ = ("name", "width", "height", "cls", "pins")

    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.cls = "CORE"
        self.pins = {}  # pin name -> [direction, use]

    def signal_pins(self):
        return [(pin, d) for pin, (d, use) in self.pins.items() if use not in ("POWER", "GROUND")]


def read_lef(path, macros):
    macro = None
    pin = None
    in_properties = False
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as err:
        raise ReadError(f"cannot read LEF {path}: {err.strerror}")
    for raw in lines:
        line = raw.split("#", 1)[0]
        tok = line.replace(";", " ").split()
        if not tok:
            continue
        key = tok[0]
        if in_properties:
            in_properties = not (key == "END" and tok[1:2] == ["PROPERTYDEFINITIONS"])
            continue
        if macro is None:
            if key == "PROPERTYDEFINITIONS":
                in_properties = True
            elif key == "MACRO" and len(tok) > 1:
                macro = Macro(tok[1])
            continue
        if pin is not None:
            if key == "END" and len(tok) > 1 and tok[1] == pin:
                pin = None
            elif key == "DIRECTION" and len(tok) > 1:
                macro.pins[pin][0] = tok[1]
            elif key == "USE" and len(tok) > 1:
                macro.pins[pin][1] = tok[1]
            continue
        if key == "PIN" and len(tok) > 1:
            pin = tok[1]
            macro.pins[pin] = ["", "SIGNAL"]
        elif key == "CLASS":
            macro.cls = " ".join(tok[1:])
        elif key == "SIZE" and len(tok) > 3:
            try:
                macro.width, macro.height = float(tok[1]), float(tok[3])
            except ValueError:
                raise ReadError(f"{path}: bad SIZE of MACRO {macro.name}: {line.strip()}")
        elif key == "END" and len(tok) > 1 and tok[1] == macro.name:
            macros[macro.name] = macro
            macro = None
    if macro is not None:
        raise ReadError(f"{path}: MACRO {macro.name} has no END")


def read_settings(path):
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as err:
        raise ReadError(f"cannot read settings {path}: {err.strerror}")
    values = {}
    for name in ("spare_reach", "spare_group_radius"):
        found = re.findall(r"^\s*set\s+" + name + r"\s+[\"{]?\s*([-+0-9.eE]+)\s*[\"}]?\s*(?:;.*)?$", text, re.M)
        if not found:
            raise ReadError(f"settings {path} set no {name}")
        try:
            value = float(found[-1])
        except ValueError:
            raise ReadError(f"settings {path}: {name} is no number: {found[-1]}")
        if not value > 0:
            raise ReadError(f"settings {path}: {name} must be above 0, not {found[-1]}")
        values[name] = value
    return values["spare_reach"], values["spare_group_radius"]


def section(text, name, path):
    """The text of a DEF section between its header line and its END line."""
    head = re.compile(r"^[ \t]*" + name + r"[ \t]+\d+[ \t]*;", re.M).search(text)
    if not head:
        raise ReadError(f"{path}: no {name} section")
    end = re.compile(r"^[ \t]*END[ \t]+" + name + r"\b", re.M).search(text, head.end())
    if not end:
        raise ReadError(f"{path}: {name} section has no END {name}")
    body = text[head.end():end.start()]
    if "#" in body:
        body = re.sub(r"#[^\n]*", "", body)
    return body


# The connections of a net come before its first "+ KEYWORD" other than + SYNTHESIZED
NET_HEAD_END = re.compile(r"\s\+\s+(?!SYNTHESIZED\b)[A-Z]")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def read_def(path):
    """Units, die box, components {name: (master, x, y, orient) or (master,)} and
    the nets that touch a spare: {net: [(comp or 'PIN', pin)]}, and the net count."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as err:
        raise ReadError(f"cannot read DEF {path}: {err.strerror}")
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)[ \t]*;", text, re.M)
    if not units or int(units.group(1)) <= 0:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    die = re.search(r"^[ \t]*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not die:
        raise ReadError(f"{path}: no DIEAREA")
    points = [int(v) for v in re.findall(r"-?\d+", die.group(1))]
    xs, ys = points[0::2], points[1::2]
    die = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)

    components = {}
    for stmt in section(text, "COMPONENTS", path).split(";"):
        tok = stmt.split()
        if not tok:
            continue
        if tok[0] != "-" or len(tok) < 3:
            raise ReadError(f"{path}: cannot read component entry: {' '.join(tok)[:120]}")
        entry = (tok[2],)
        for i, word in enumerate(tok):
            if word in ("PLACED", "FIXED", "COVER") and i + 5 < len(tok) and tok[i + 1] == "(":
                try:
                    entry = (tok[2], int(tok[i + 2]), int(tok[i + 3]), tok[i + 5])
                except ValueError:
                    raise ReadError(f"{path}: bad placement of component {tok[1]}")
                break
        components[tok[1]] = entry

    nets = {}
    net_count = 0
    for stmt in section(text, "NETS", path).split(";"):
        end = NET_HEAD_END.search(stmt)
        head = stmt[:end.start()] if end else stmt
        tok = head.split(None, 2)
        if not tok:
            if stmt.strip():
                raise ReadError(f"{path}: cannot read net entry: {stmt.strip()[:120]}")
            continue
        if len(tok) < 2 or tok[0] != "-":
            raise ReadError(f"{path}: cannot read net entry: {head.strip()[:120]}")
        net_count += 1
        if SPARE_PREFIX not in head:
            continue
        nets[tok[1]] = NET_PIN.findall(head)
    return units, die, components, nets, net_count


def centre(macro, entry, units):
    width, height = macro.width, macro.height
    if entry[3] in SWAPPED_ORIENTS:
        width, height = height, width
    return entry[1] / units + width / 2, entry[2] / units + height / 2


def is_physical(master, macro):
    if master.startswith(PHYSICAL_MASTERS):
        return True
    cls = macro.cls.split()
    if not cls:
        return False
    if cls[0] != "CORE":
        return True  # BLOCK (macros), ENDCAP, PAD, COVER, RING
    return len(cls) > 1 and cls[1] in PHYSICAL_CORE_CLASSES


def read_used(path):
    """Spares named on the "pin" lines of a fix's plan."""
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as err:
        raise ReadError(f"cannot read plan {path}: {err.strerror}")
    used = set()
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words or words[0] == "net":
            continue
        if words[0] != "pin" or len(words) != 4:
            raise ReadError(f"{path}: plan line not understood: {line.strip()}")
        if words[1].startswith(SPARE_PREFIX):
            used.add(words[1])
    if not used:
        raise ReadError(f"{path}: the plan takes no spare")
    return used


def group_sort_key(group):
    return (int(group[1:]), group)


def nearest_groups(cells, groups, tile):
    """For each (x, y, ...) cell, (distance, group) of its nearest group centre in
    Manhattan distance; groups is [(name, x, y)] in name order, ties to the first."""
    buckets = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        buckets[(int(cell[0] // tile), int(cell[1] // tile))].append(index)
    result = [None] * len(cells)
    for (tx, ty), members in buckets.items():
        x0, y0, x1, y1 = tx * tile, ty * tile, (tx + 1) * tile, (ty + 1) * tile
        bound = min(max(abs(gx - x0), abs(gx - x1)) + max(abs(gy - y0), abs(gy - y1)) for _, gx, gy in groups)
        candidates = [g for g in groups
                      if max(0.0, x0 - g[1], g[1] - x1) + max(0.0, y0 - g[2], g[2] - y1) <= bound + EPSILON]
        for index in members:
            x, y = cells[index][0], cells[index][1]
            best = None
            for name, gx, gy in candidates:
                distance = abs(x - gx) + abs(y - gy)
                if best is None or distance < best[0]:
                    best = (distance, name)
            result[index] = best
    return result


def check(args, out):
    failures = collections.OrderedDict()

    def fail(check_name, line):
        failures.setdefault(check_name, 0)
        failures[check_name] += 1
        out(f"FAIL: {check_name}: {line}")

    out(f"check_spares: {args.def_file}")
    reach_limit, radius_limit = read_settings(args.settings)
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    units, die, components, nets, net_count = read_def(args.def_file)
    out(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(components)} components, {net_count} nets; "
        f"spare_reach {reach_limit:g} um, spare_group_radius {radius_limit:g} um ({args.settings})")

    unknown = collections.Counter(entry[0] for entry in components.values() if entry[0] not in macros)
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(SHOWN))
        raise ReadError(f"{sum(unknown.values())} components have a master in no LEF: {listed}")
    no_size = sorted({entry[0] for entry in components.values() if macros[entry[0]].width is None})
    if no_size:
        raise ReadError(f"masters without SIZE in the LEFs: {', '.join(no_size[:SHOWN])}")

    # Spares, by group, and the cells judged for reach
    groups = collections.defaultdict(list)  # group -> [component]
    misnamed = []
    judged = []  # (x, y, name, master)
    unplaced = []
    for name, entry in components.items():
        master = entry[0]
        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if match:
                groups["g" + match.group(1)].append(name)
            else:
                misnamed.append(name)
            continue
        if is_physical(master, macros[master]):
            continue
        if len(entry) == 1:
            unplaced.append(name)
            continue
        x, y = centre(macros[master], entry, units)
        judged.append((x, y, name, master))
    group_names = sorted(groups, key=group_sort_key)
    spares = {name: group for group in group_names for name in groups[group]}
    ties = {name for name in spares if components[name][0].startswith(TIE_MASTERS)}
    used = read_used(args.used) if args.used else set()
    unknown_used = sorted(used - set(spares))
    if unknown_used:
        raise ReadError(f"the plan takes cells that are no spares: {', '.join(unknown_used[:SHOWN])}")
    if used & ties:
        raise ReadError(f"the plan takes tie cells: {', '.join(sorted(used & ties))}")

    centres = {}  # spare -> (x, y)
    group_centre = {}  # group -> (x, y)
    unplaced_spares = []
    for group in group_names:
        points = []
        for name in groups[group]:
            entry = components[name]
            if len(entry) == 1:
                unplaced_spares.append(name)
                continue
            centres[name] = centre(macros[entry[0]], entry, units)
            points.append(centres[name])
        if points:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            group_centre[group] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if unplaced:
        out(f"note: {len(unplaced)} unplaced cells are not judged for reach, e.g. {', '.join(sorted(unplaced)[:3])}")

    # 1. reach
    worst = None
    beyond_half = 0
    spread = collections.Counter()
    placed_groups = [(g, group_centre[g][0], group_centre[g][1]) for g in group_names if g in group_centre]
    if not placed_groups:
        out("reach: not judged, no placed spare group")
    elif not judged:
        out("reach: no cells to judge")
    else:
        nearest = nearest_groups(judged, placed_groups, max(1.0, reach_limit / 4))
        far = []
        for cell, (distance, group) in zip(judged, nearest):
            spread[group] += 1
            if distance > reach_limit / 2 + EPSILON:
                beyond_half += 1
            if distance > reach_limit + EPSILON:
                far.append((distance, cell, group))
            if worst is None or distance > worst[0]:
                worst = (distance, cell, group)
        distance, cell, group = worst
        out(f"reach: {len(judged)} cells judged; largest {distance:.3f} um (limit {reach_limit:g}): "
            f"{cell[2]} ({cell[3]}) at ({cell[0]:.3f}, {cell[1]:.3f}), nearest group {group} "
            f"at ({group_centre[group][0]:.3f}, {group_centre[group][1]:.3f})")
        out(f"reach: {beyond_half} cells beyond D/2 = {reach_limit / 2:g} um")
        counts = [f"{g} {spread[g]}" for g in group_names if g in group_centre]
        out(f"reach: spread (cells nearest each group), least {min(spread[g] for g, _, _ in placed_groups)}, "
            f"most {max(spread[g] for g, _, _ in placed_groups)}:")
        for start in range(0, len(counts), 10):
            out("    " + ", ".join(counts[start:start + 10]))
        if far:
            far.sort(key=lambda item: (-item[0], item[1][2]))
            fail("reach", f"{len(far)} cells are further than spare_reach {reach_limit:g} um from their nearest "
                 f"spare group; largest {far[0][0]:.3f} um")
            for distance, cell, group in far[:SHOWN]:
                out(f"FAIL: reach:   {distance:.3f} um  {cell[2]} ({cell[3]}) at ({cell[0]:.3f}, {cell[1]:.3f}), "
                    f"nearest {group} at ({group_centre[group][0]:.3f}, {group_centre[group][1]:.3f})")

    # 2. group radius
    radii = []  # (radius, group, cell)
    for group in group_names:
        if group not in group_centre:
            continue
        gx, gy = group_centre[group]
        radius, cell = max((abs(centres[n][0] - gx) + abs(centres[n][1] - gy), n) for n in groups[group] if n in centres)
        radii.append((radius, group, cell))
    if radii:
        largest = max(radii)
        out(f"radius: largest {largest[0]:.3f} um (limit {radius_limit:g}): {largest[2]} in {largest[1]}")
        wide = sorted((item for item in radii if item[0] > radius_limit + EPSILON), key=lambda item: (-item[0], item[1]))
        if wide:
            fail("radius", f"{len(wide)} groups have a cell further than spare_group_radius {radius_limit:g} um "
                 f"from the group centre")
            for radius, group, cell in wide[:SHOWN]:
                entry = components[cell]
                out(f"FAIL: radius:   {group}: {cell} ({entry[0]}) {radius:.3f} um from the centre "
                    f"({group_centre[group][0]:.3f}, {group_centre[group][1]:.3f})")

    # 3. tie-off
    pin_net = {}
    issues = []  # (kind order, sort key text, text)
    for net, pins in sorted(nets.items()):
        for pin in pins:
            if pin in pin_net and pin[0] != "PIN":
                issues.append((0, net, f"pin {pin[0]}/{pin[1]} is on two nets, {pin_net[pin]} and {net}"))
            pin_net[pin] = net

    def direction(comp, pin):
        entry = components.get(comp)
        if entry is None:
            return None
        pin_info = macros[entry[0]].pins.get(pin)
        return pin_info[0] if pin_info else None

    for net, pins in sorted(nets.items()):
        for comp, pin in pins:
            if comp != "PIN" and comp not in components:
                issues.append((0, net, f"net {net} names component {comp}, which is not in COMPONENTS"))
            elif comp in spares and pin not in macros[components[comp][0]].pins:
                issues.append((0, net, f"net {net} names pin {pin} of {comp}, which its master "
                               f"{components[comp][0]} has not"))
    tie_loads = []
    for name in sorted(spares):
        if name in used:
            continue
        group = spares[name]
        macro = macros[components[name][0]]
        if name in ties:
            outputs = [pin for pin, d in macro.signal_pins() if d.startswith("OUTPUT")]
            if not outputs:
                issues.append((1, name, f"tie cell {name} ({macro.name}) has no output pin in the LEF"))
            for pin in outputs:
                net = pin_net.get((name, pin))
                if net is None:
                    issues.append((2, name, f"tie cell {name} ({macro.name}) drives no net"))
                    continue
                loads = sum(1 for item in nets[net] if item != (name, pin))
                tie_loads.append((loads, name, net))
                if loads == 0:
                    issues.append((2, name, f"tie cell {name} ({macro.name}) drives net {net} with no load"))
                elif loads > TIE_LOAD_LIMIT:
                    issues.append((3, f"{1000000 - loads:07d} {name}",
                                   f"tie cell {name} drives {loads} loads on {net} (limit {TIE_LOAD_LIMIT})"))
            continue
        for pin, d in sorted(macro.signal_pins()):
            net = pin_net.get((name, pin))
            if d.startswith("OUTPUT"):
                if net is not None:
                    others = len(nets[net]) - 1
                    issues.append((4, name, f"output {name}/{pin} ({macro.name}) is on net {net} "
                                            f"with {others} other pins"))
                continue
            if net is None:
                issues.append((5, name, f"input {name}/{pin} ({macro.name}) is on no net"))
                continue
            drivers = [(comp, p) for comp, p in nets[net]
                       if comp == "PIN" or (direction(comp, p) or "").startswith("OUTPUT")]
            good = [(comp, p) for comp, p in drivers if comp in ties and spares[comp] == group]
            if len(drivers) == 1 and good:
                continue
            if not drivers:
                what = "nothing drives it"
            else:
                what = "driven by " + ", ".join(
                    ("port " + p) if comp == "PIN" else
                    f"{comp}/{p} ({components[comp][0]}{', group ' + spares[comp] if comp in spares else ''})"
                    for comp, p in drivers[:3]) + (" and more" if len(drivers) > 3 else "")
            issues.append((6, name, f"input {name}/{pin} ({macro.name}) is on net {net}, {what}; "
                                    f"it needs one tie cell of {group}"))
    if tie_loads:
        most = max(tie_loads)
        out(f"tieoff: {len(tie_loads)} tie nets, most loads {most[0]} (limit {TIE_LOAD_LIMIT}) on {most[2]}")
    if issues:
        kinds = collections.Counter(kind for kind, _, _ in issues)
        labels = {0: "bad net entries", 1: "tie cells without output", 2: "tie cells driving nothing",
                  3: "tie nets over the load limit", 4: "outputs on a net", 5: "floating inputs",
                  6: "inputs not tied by their group"}
        fail("tieoff", f"{len(issues)} exceptions: " + ", ".join(f"{kinds[k]} {labels[k]}" for k in sorted(kinds)))
        for _, _, text in sorted(issues)[:SHOWN]:
            out(f"FAIL: tieoff:   {text}")

    # 5. what the used spares leave: for each master, the reach of the groups
    # that still hold an unused one
    if used:
        out(f"used: {len(used)} spares taken by the fix")
        for name in sorted(used, key=lambda n: (group_sort_key(spares[n]), n)):
            out(f"used:   {name} ({components[name][0]})")
        if judged:
            for master in sorted({components[n][0] for n in spares if n not in ties}):
                left = [(g, group_centre[g][0], group_centre[g][1]) for g in group_names if g in group_centre
                        and any(components[n][0] == master and n not in used for n in groups[g])]
                if not left:
                    out(f"note: left: no unused {master} remains")
                    continue
                nearest = nearest_groups(judged, left, max(1.0, reach_limit / 4))
                distance, group = max(nearest)
                verdict = "within" if distance <= reach_limit + EPSILON else "note: beyond"
                out(f"left: {master}: {len(left)} groups, largest reach {distance:.3f} um ({verdict} "
                    f"spare_reach {reach_limit:g})")

    # 4. sanity
    if not groups:
        fail("sanity", f"no spare groups: no component is named {SPARE_PREFIX}<digits>_<role>")
    if misnamed:
        fail("sanity", f"{len(misnamed)} components are named like spares but not spare_g<two or more digits>_<role>: "
             + ", ".join(sorted(misnamed)[:SHOWN]))
    if unplaced_spares:
        fail("sanity", f"{len(unplaced_spares)} spare cells are not placed: " + ", ".join(sorted(unplaced_spares)[:SHOWN]))
    no_flop = [g for g in group_names if not any(components[n][0].startswith(FLOP_MASTERS) for n in groups[g])]
    no_tie = [g for g in group_names if not any(n in ties for n in groups[g])]
    if no_flop:
        fail("sanity", f"{len(no_flop)} groups have no flip-flop (SDF*, DFF*): " + ", ".join(no_flop[:SHOWN]))
    if no_tie:
        fail("sanity", f"{len(no_tie)} groups have no tie cell (TIELO*, TIEHI*): " + ", ".join(no_tie[:SHOWN]))

    # Summary
    mix = collections.Counter(components[name][0] for name in spares)
    out(f"summary: {len(groups)} spare groups, {len(spares)} spare cells of which {len(ties)} tie cells")
    if mix:
        out("summary: mix " + ", ".join(f"{master} {count}" for master, count in sorted(mix.items())))
    share = len(spares) / len(judged) if judged else 0.0
    out(f"summary: spare share {len(spares)} / {len(judged)} judged cells = {100 * share:.2f} %")
    if worst:
        out(f"summary: largest reach {worst[0]:.3f} um at {worst[1][2]} ({worst[1][3]}), nearest {worst[2]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", required=True, help="Tcl file that sets spare_reach and spare_group_radius")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--used", metavar="PLAN", help="plan of a metal-only fix, whose pin lines name the spares it takes")
    parser.add_argument("--report", help="also write the output to this file")
    args = parser.parse_args()
    lines = []

    def out(line):
        print(line, flush=True)
        lines.append(line)

    try:
        failures = check(args, out)
    except ReadError as err:
        out(f"FAIL: read: {err}")
        failures = {"read": 1}
    except Exception as err:  # a DEF or LEF this reader did not foresee
        traceback.print_exc()
        out(f"FAIL: read: {type(err).__name__}: {err}")
        failures = {"read": 1}
    if failures:
        out("check_spares: FAILED (" + ", ".join(failures) + ")")
    else:
        out("check_spares: pass")
    if args.report:
        try:
            with open(args.report, "w", encoding="utf-8") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as err:
            print(f"FAIL: read: cannot write report {args.report}: {err.strerror}")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
