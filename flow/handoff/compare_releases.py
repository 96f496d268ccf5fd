"""Hand-off views of two releases side by side: what the chip team sees change."""

import argparse
import bisect
import os
import re
import sys
from collections import Counter

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CAPACITANCES = ("capacitance", "rise_capacitance", "fall_capacitance",
                "rise_capacitance_range", "fall_capacitance_range")
LIMITS = ("max_transition", "max_capacitance")


class ParseError(Exception):
    pass


# LEF abstract

def read_lef(path):
    """{'macro', 'size', 'pins': {name: {'direction', 'use', 'shapes'}}, 'obstructions': {layer: [rect]}}"""
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": {}}
    state = "top"
    pin = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0]
            closed = words[-1] == ";"

            def fail():
                raise ParseError(f"{path}:{number}: cannot parse: {line.strip()}")

            def number_of(word):
                try:
                    return float(word)
                except ValueError:
                    fail()

            if state == "top":
                if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID") and closed:
                    pass
                elif words == ["UNITS"]:
                    state = "units"
                elif key == "MACRO" and len(words) == 2 and lef["macro"] is None:
                    lef["macro"] = words[1]
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    fail()
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "top"
                elif not closed:
                    fail()
            elif state == "macro":
                if key in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and closed:
                    pass
                elif key == "ORIGIN" and len(words) == 4 and closed:
                    if [number_of(value) for value in words[1:3]] != [0, 0]:
                        raise ParseError(f"{path}:{number}: origin other than 0 0")
                elif key == "SIZE" and len(words) == 5 and words[2] == "BY" and closed:
                    lef["size"] = (number_of(words[1]), number_of(words[3]))
                elif key == "PIN" and len(words) == 2 and words[1] not in lef["pins"]:
                    pin = words[1]
                    lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
                    state = "pin"
                elif words == ["OBS"]:
                    layer = None
                    state = "obs"
                elif words == ["END", lef["macro"]]:
                    state = "top"
                else:
                    fail()
            elif state == "pin":
                if key in ("DIRECTION", "USE") and len(words) == 3 and closed:
                    lef["pins"][pin][key.lower()] = words[1]
                elif (key == "SHAPE" or key.startswith("ANTENNA")) and closed:
                    pass
                elif words == ["PORT"]:
                    layer = None
                    state = "port"
                elif words == ["END", pin]:
                    state = "macro"
                else:
                    fail()
            elif state in ("port", "obs"):
                if key == "LAYER" and len(words) >= 3 and closed:
                    layer = words[1]
                    if state == "obs":
                        lef["obstructions"].setdefault(layer, [])
                elif key == "RECT" and len(words) == 6 and closed and layer:
                    x0, y0, x1, y1 = (number_of(value) for value in words[1:5])
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if state == "port":
                        lef["pins"][pin]["shapes"].append((layer, rect))
                    else:
                        lef["obstructions"][layer].append(rect)
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    fail()
            else:
                fail()
    if state != "done" or lef["size"] is None:
        raise ParseError(f"{path}: incomplete abstract (ends in {state}, size {lef['size']})")
    return lef


def covered_area(rects):
    """Area of the union of the rectangles, in bands across their short side."""
    if sum(x1 - x0 < y1 - y0 for x0, y0, x1, y1 in rects) > len(rects) / 2:
        rects = [(y0, x0, y1, x1) for x0, y0, x1, y1 in rects]
    edges = sorted({y for rect in rects for y in (rect[1], rect[3])})
    bands = [[] for _ in edges]
    for x0, y0, x1, y1 in rects:
        for band in range(bisect.bisect_left(edges, y0), bisect.bisect_left(edges, y1)):
            bands[band].append((x0, x1))
    area = 0.0
    for band, spans in enumerate(bands):
        if not spans:
            continue
        length = 0.0
        start, end = None, None
        for x0, x1 in sorted(spans):
            if end is None or x0 > end:
                if end is not None:
                    length += end - start
                start, end = x0, x1
            else:
                end = max(end, x1)
        length += end - start
        area += length * (edges[band + 1] - edges[band])
    return area


def pin_text(pin):
    layers = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
    return f"{pin['direction']} {pin['use']} {layers}"


def bounding_box(shapes):
    rects = [rect for _, rect in shapes]
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def pin_change(name, old, new):
    if (old["direction"], old["use"]) != (new["direction"], new["use"]):
        return f"pin {name} changed from {old['direction']} {old['use']} to {new['direction']} {new['use']}"
    old_layers = sorted({layer for layer, _ in old["shapes"]})
    new_layers = sorted({layer for layer, _ in new["shapes"]})
    if old_layers != new_layers:
        return f"pin {name} moved from layer {'/'.join(old_layers)} to {'/'.join(new_layers)}"
    if sorted(old["shapes"]) == sorted(new["shapes"]):
        return None
    if not old["shapes"] or not new["shapes"]:
        return f"pin {name} has {len(old['shapes'])} rectangles, then {len(new['shapes'])}"
    before, after = bounding_box(old["shapes"]), bounding_box(new["shapes"])
    shift = (after[0] - before[0], after[1] - before[1])
    moved = sorted((layer, tuple(round(value + shift[axis % 2], 4) for axis, value in enumerate(rect)))
                   for layer, rect in old["shapes"])
    if moved == sorted((layer, tuple(round(value, 4) for value in rect)) for layer, rect in new["shapes"]):
        return f"pin {name} moved by ({shift[0]:+.3f}, {shift[1]:+.3f}) um"
    return f"pin {name} rectangles changed, bounding box {format_rect(before)} then {format_rect(after)}"


def format_rect(rect):
    return "({:g} {:g}) ({:g} {:g})".format(*rect)


def compare_lef(old, new, fail):
    print(f"  macro {new['macro']}")
    if old["macro"] != new["macro"]:
        fail(f"LEF macro name {old['macro']} became {new['macro']}")
    size = "{:g} x {:g} um".format(*new["size"])
    if old["size"] == new["size"]:
        print(f"  die: {size}, equal")
    else:
        print("  die: {:g} x {:g} um, then {}".format(*old["size"], size))
        fail("LEF die size differs")

    changes = []
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            changes.append(f"pin {name} removed ({pin_text(old['pins'][name])})")
        elif name not in old["pins"]:
            changes.append(f"pin {name} added ({pin_text(new['pins'][name])})")
        else:
            change = pin_change(name, old["pins"][name], new["pins"][name])
            if change:
                changes.append(change)
    if changes:
        print(f"  pins: {len(old['pins'])} old, {len(new['pins'])} new, {len(changes)} differ")
        for change in changes:
            fail(f"LEF {change}")
    else:
        print(f"  pins: {len(new['pins'])}, equal (direction, use, layer and rectangles)")

    print("  obstructions: layer, rectangles old new, covered area old new (um2), rectangles removed added")
    for layer in sorted(set(old["obstructions"]) | set(new["obstructions"]), key=layer_order):
        before = old["obstructions"].get(layer, [])
        after = new["obstructions"].get(layer, [])
        removed = sum((Counter(before) - Counter(after)).values())
        added = sum((Counter(after) - Counter(before)).values())
        print(f"    {layer:<6} {len(before):>6} {len(after):>6}   {covered_area(before):>10.3f} "
              f"{covered_area(after):>10.3f}   {removed:>4} {added:>4}")


def layer_order(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return (1, int(match.group(1)), "") if match else (0, 0, layer)


# Liberty

LIBERTY_TOKEN = re.compile(r'(\s+|/\*.*?\*/|\\[ \t]*\r?\n)|"([^"]*)"|([^\s"(){}:;,\\]+)|([(){}:;,])', re.S)


def read_liberty(path):
    """The library group, as {'type', 'args', 'line', 'attributes', 'complex', 'groups'}."""
    with open(path) as source:
        text = source.read()

    # Tokens as (text, line, punctuation or None)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot parse: {text[position:].splitlines()[0][:60]}")
        if match.group(1) is None:
            word = match.group(2) if match.group(2) is not None else match.group(3) or match.group(4)
            tokens.append((word, line, match.group(4)))
        line += match.group(0).count("\n")
        position = match.end()
    index = 0

    def fail(message):
        raise ParseError(f"{path}:{tokens[min(index, len(tokens) - 1)][1] if tokens else 1}: {message}")

    def following():
        return tokens[index][2] if index < len(tokens) else None

    def take(symbol=None):
        nonlocal index
        if index >= len(tokens):
            fail("ends inside a group")
        word, _, punctuation = tokens[index]
        if punctuation != symbol:
            fail(f"'{symbol or 'a name'}' expected, not '{word}'")
        index += 1
        return word

    def statement(group):
        start = index
        name = take()
        if following() == ":":
            take(":")
            group["attributes"][name] = take()
            take(";")
            return
        take("(")
        arguments = []
        while following() != ")":
            arguments.append(take())
            if following() == ",":
                take(",")
        take(")")
        if following() == "{":
            take("{")
            child = {"type": name, "args": arguments, "line": tokens[start][1], "attributes": {}, "complex": {},
                     "groups": []}
            while following() != "}":
                statement(child)
            take("}")
            group["groups"].append(child)
        else:
            take(";")
            group["complex"].setdefault(name, []).append(arguments)

    top = {"type": None, "args": [], "line": 1, "attributes": {}, "complex": {}, "groups": []}
    while index < len(tokens):
        statement(top)
    if top["attributes"] or top["complex"] or [group["type"] for group in top["groups"]] != ["library"]:
        raise ParseError(f"{path}: not one library group")
    return top["groups"][0]


def numbers(arguments, where):
    try:
        return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{where}: not a number: {' '.join(arguments)[:60]}")


def liberty_model(path):
    """Cell name, area, units, pins {name: {direction, capacitances, limits}} and
    arcs {key: {table: (index points, values)}}."""
    library = read_liberty(path)
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]
    if "area" not in cell["attributes"]:
        raise ParseError(f"{path}: cell has no area")
    model = {
        "cell": cell["args"][0],
        "area": numbers([cell["attributes"]["area"]], f"{path}:{cell['line']}: cell area")[0],
        "time": library["attributes"].get("time_unit", "1ns").lstrip("0123456789."),
        "load": (library["complex"].get("capacitive_load_unit") or [["1", "pF"]])[0][-1],
        "pins": {},
        "arcs": {},
    }
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    for bus in (group for group in cell["groups"] if group["type"] == "bus"):
        pins += [group for group in bus["groups"] if group["type"] == "pin"]
    for pin in pins:
        name = pin["args"][0]
        where = f"{path}:{pin['line']}: pin {name}"
        values = {}
        for attribute in CAPACITANCES + LIMITS:
            if attribute in pin["attributes"]:
                values[attribute] = numbers([pin["attributes"][attribute]], where)
            elif attribute in pin["complex"]:
                values[attribute] = numbers(pin["complex"][attribute][0], where)
        model["pins"][name] = {"direction": pin["attributes"].get("direction"), "values": values}
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            attributes = timing["attributes"]
            key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   attributes.get("timing_sense", ""), attributes.get("sdf_cond", attributes.get("when", "")))
            base, repeat = key, 1
            while key in model["arcs"]:
                key, repeat = base + (repeat,), repeat + 1
            tables = {}
            for table in timing["groups"]:
                where = f"{path}:{table['line']}: pin {name} {table['type']}"
                template_name = table["args"][0] if table["args"] else "scalar"
                if template_name not in templates and template_name != "scalar":
                    raise ParseError(f"{where}: no template {template_name}")
                template = templates.get(template_name, {"complex": {}})
                index = [numbers((table["complex"].get(axis) or template["complex"].get(axis) or [[]])[0], where)
                         for axis in ("index_1", "index_2", "index_3")]
                if "values" not in table["complex"]:
                    raise ParseError(f"{where}: no values")
                tables[table["type"]] = (index, numbers(table["complex"]["values"][0], where))
            model["arcs"][key] = tables
    return model


def arc_text(key):
    pin, related, kind, sense, condition = key[:5]
    text = f"{pin} {kind}" + (f" from {related}" if related else "") + (f" {sense}" if sense else "")
    text += f" [{condition}]" if condition else ""
    return text + (f" #{key[5] + 1}" if len(key) > 5 else "")


def arc_class(kind, table):
    if table.endswith("_transition"):
        return "output transition"
    if table.endswith("_constraint"):
        if kind.startswith(("setup", "recovery")):
            return "input setup"
        if kind.startswith(("hold", "removal")):
            return "input hold"
        if kind in ("min_pulse_width", "minimum_period"):
            return "clock pulse and period"
        return "other constraints"
    if kind in ("rising_edge", "falling_edge"):
        return "clock to output"
    if kind.endswith("clock_tree_path"):
        return "clock insertion"
    if kind.startswith("combinational"):
        return "combinational delay"
    return "other tables"


def table_points(index, values):
    """((x, y), value) at each point of a scalar, one- or two-axis table."""
    axes = [axis for axis in index if axis]
    if not axes:
        return [((), values[0])]
    if len(axes) == 1:
        return [((x,), value) for x, value in zip(axes[0], values)]
    width = len(axes[1])
    return [((x, y), values[row * width + column])
            for row, x in enumerate(axes[0]) for column, y in enumerate(axes[1])]


def interpolate(axis, x):
    """Index of the segment of an axis that holds x, and the share of the way along it; beyond
    the ends the nearest segment extends."""
    if len(axis) == 1:
        return 0, 0.0
    segment = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return segment, (x - axis[segment]) / (axis[segment + 1] - axis[segment])


def table_value(index, values, point):
    axes = [axis for axis in index if axis]
    if not axes:
        return values[0]
    if len(axes) != len(point):
        raise ParseError("tables of different dimensions")
    if len(axes) == 1:
        segment, share = interpolate(axes[0], point[0])
        if len(axes[0]) == 1:
            return values[0]
        return values[segment] + share * (values[segment + 1] - values[segment])
    width = len(axes[1])
    row, row_share = interpolate(axes[0], point[0])
    column, column_share = interpolate(axes[1], point[1])
    rows = [row] if len(axes[0]) == 1 else [row, row + 1]
    columns = [column] if width == 1 else [column, column + 1]

    def at(r, c):
        return values[r * width + c]

    along = [at(r, columns[0]) + (column_share * (at(r, columns[1]) - at(r, columns[0])) if width > 1 else 0.0)
             for r in rows]
    return along[0] + (row_share * (along[1] - along[0]) if len(rows) > 1 else 0.0)


def largest_pin_difference(old, new, attributes):
    """(difference, pin, attribute) of the largest one, over the pins in both."""
    worst = (0.0, None, None)
    for name in sorted(set(old) & set(new)):
        for attribute in attributes:
            before = old[name]["values"].get(attribute)
            after = new[name]["values"].get(attribute)
            if before is None or after is None or len(before) != len(after):
                continue
            difference = max(abs(a - b) for a, b in zip(before, after))
            if difference > worst[0]:
                worst = (difference, name, attribute)
    return worst


def compare_liberty(corner, old, new, fail):
    if old["cell"] != new["cell"]:
        fail(f"Liberty {corner}: cell {old['cell']} became {new['cell']}")

    pin_changes = []
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        before, after = old["pins"].get(name), new["pins"].get(name)
        if before is None or after is None:
            pin_changes.append(f"pin {name} {'added' if before is None else 'removed'}")
        elif before["direction"] != after["direction"]:
            pin_changes.append(f"pin {name} direction {before['direction']} became {after['direction']}")
    for change in pin_changes:
        fail(f"Liberty {corner}: {change}")

    arc_changes = []
    worst = {}
    index_worst = (0.0, None)
    reshaped = 0
    for key in sorted(set(old["arcs"]) | set(new["arcs"])):
        before, after = old["arcs"].get(key), new["arcs"].get(key)
        if before is None or after is None:
            arc_changes.append(f"arc {'added' if before is None else 'removed'}: {arc_text(key)}")
            continue
        if sorted(before) != sorted(after):
            arc_changes.append(f"arc tables {','.join(sorted(before))} became {','.join(sorted(after))}: "
                               f"{arc_text(key)}")
            continue
        for table in sorted(before):
            (old_index, old_values), (new_index, new_values) = before[table], after[table]
            group = arc_class(key[2], table)
            if [len(axis) for axis in old_index] != [len(axis) for axis in new_index] \
                    or len(old_values) != len(new_values):
                # A table sampled at other points is compared at the old points
                reshaped += 1
                difference = max(abs(value - table_value(new_index, new_values, point))
                                 for point, value in table_points(old_index, old_values))
            else:
                for old_axis, new_axis in zip(old_index, new_index):
                    for a, b in zip(old_axis, new_axis):
                        if abs(a - b) > index_worst[0]:
                            index_worst = (abs(a - b), f"{arc_text(key)}, {table}")
                difference = max((abs(a - b) for a, b in zip(old_values, new_values)), default=0.0)
            if group not in worst or difference > worst[group][0]:
                worst[group] = (difference, f"{arc_text(key)}, {table}")
    for change in arc_changes:
        fail(f"Liberty {corner}: {change}")

    state = "equal" if not arc_changes and not pin_changes else f"{len(arc_changes) + len(pin_changes)} differ"
    print(f"  pins {len(new['pins'])}, arcs {len(new['arcs'])}: {state}; capacitance in {new['load']}")
    print(f"  largest table difference ({new['time']}):")
    for group in sorted(worst):
        difference, where = worst[group]
        print(f"    {group:<24} {difference:8.3f}" + (f"  {where}" if difference else ""))
    difference, where = index_worst
    print(f"    {'table index points':<24} {difference:8.3f}" + (f"  {where}" if difference else ""))
    if reshaped:
        print(f"  tables sampled at other points: {reshaped}, compared at the old points")
    for label, attributes in (("pin capacitance", CAPACITANCES), ("pin limits", LIMITS)):
        difference, name, attribute = largest_pin_difference(old["pins"], new["pins"], attributes)
        print(f"  {label}: largest difference {difference:g}" + (f"  {name} {attribute}" if name else ""))
    print(f"  cell area: {old['area']:.3f} then {new['area']:.3f} um2 ({new['area'] - old['area']:+.3f})")


# Constraints

def constraint_lines(path):
    """Command lines; comments, such as the writer's header, and blank lines do not count."""
    with open(path) as source:
        return [line.rstrip() for line in source if line.strip() and not line.lstrip().startswith("#")]


REFERENCE_PIN = re.compile(r"-reference_pin \[get_pins \{[^}]*\}\]")


def without_reference_pins(lines):
    """The lines with each port budget's reference register left out. A new clock tree puts another
    register nearest the mean arrival, which moves no budget."""
    return [REFERENCE_PIN.sub("-reference_pin REGISTER", line) for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_build")
    parser.add_argument("new_build")
    parser.add_argument("--top", help="design name, by default the old build's folder name")
    parser.add_argument("--other-grade", action="store_true",
                        help="the new build is another speed grade, whose constraints differ by its period: "
                             "the lines that differ are listed and do not fail")
    parser.add_argument("--allow", action="append", default=[], metavar="REGEX",
                        help="a difference that the release makes on purpose: one whose message matches is "
                             "listed and does not fail; each must match at least one difference")
    arguments = parser.parse_args()
    top = arguments.top or os.path.basename(os.path.normpath(arguments.old_build))
    old_final = os.path.join(arguments.old_build, "final")
    new_final = os.path.join(arguments.new_build, "final")
    differences = []
    unreadable = []
    grade_lines = []

    allowed = [re.compile(pattern) for pattern in arguments.allow]
    used = set()

    def fail(message):
        for pattern in allowed:
            if pattern.search(message):
                used.add(pattern.pattern)
                print(f"LISTED: {message}")
                return
        differences.append(message)
        print(f"FAIL: {message}")

    def read(reader, name):
        """Both releases' view, or None when either cannot be read."""
        views = []
        for folder in (old_final, new_final):
            path = os.path.join(folder, name)
            try:
                views.append(reader(path))
            except OSError as error:
                unreadable.append(path)
                print(f"FAIL: cannot read {path}: {error.strerror}")
            except ParseError as error:
                unreadable.append(path)
                print(f"FAIL: {error}")
            except (UnicodeDecodeError, ValueError, IndexError) as error:
                unreadable.append(path)
                print(f"FAIL: {path}: cannot parse: {error}")
        return views if len(views) == 2 else None

    print(f"Hand-off views of {arguments.old_build} (old) against {arguments.new_build} (new)")

    print(f"\nLEF {top}.lef")
    views = read(read_lef, f"{top}.lef")
    if views:
        compare_lef(*views, fail)

    for corner in CORNERS:
        print(f"\nLiberty {corner} {top}_{corner}.lib")
        views = read(liberty_model, f"{top}_{corner}.lib")
        if views:
            compare_liberty(corner, *views, fail)

    print("\nSDC")
    for mode in MODES:
        views = read(constraint_lines, f"{top}_{mode}.sdc")
        if views:
            if views[0] == views[1]:
                print(f"  {mode}: equal")
            elif without_reference_pins(views[0]) == without_reference_pins(views[1]):
                moved = sum(old != new for old, new in zip(*views))
                print(f"  {mode}: equal but for the reference register of the port budgets ({moved} lines)")
            elif arguments.other_grade and len(views[0]) == len(views[1]):
                changed = [(old, new) for old, new in zip(*map(without_reference_pins, views)) if old != new]
                grade_lines.append(mode)
                print(f"  {mode}: {len(changed)} of {len(views[1])} lines differ, with the other grade's period and layout:")
                for old, new in changed:
                    print(f"    old: {old}\n    new: {new}")
            else:
                old_lines, new_lines = map(without_reference_pins, views)
                for line in sorted(set(old_lines) - set(new_lines)):
                    print(f"    old only: {line}")
                for line in sorted(set(new_lines) - set(old_lines)):
                    print(f"    new only: {line}")
                fail(f"SDC {mode}: {top}_{mode}.sdc differs")

    print("\nView files")
    listings = []
    for folder in (old_final, new_final):
        try:
            listings.append(set(os.listdir(folder)))
        except OSError as error:
            unreadable.append(folder)
            print(f"FAIL: cannot list {folder}: {error.strerror}")
            listings.append(set())
    print(f"  only in new: {' '.join(sorted(listings[1] - listings[0])) or 'none'}")
    print(f"  only in old: {' '.join(sorted(listings[0] - listings[1])) or 'none'}")

    for pattern in arguments.allow:
        if pattern not in used:
            fail(f"--allow {pattern} matches no difference")
    if unreadable:
        print(f"\ncompare_releases: FAILED, cannot read {' '.join(sorted(set(unreadable)))}")
        return 2
    if differences:
        print(f"\ncompare_releases: FAILED, {len(differences)} differences in pins, die, arcs or constraints")
        return 1
    if grade_lines:
        print(f"\ncompare_releases: passed, pins, die and Liberty arcs equal; constraints of {' and '.join(grade_lines)} "
              "differ with the other grade's period and layout")
        return 0
    if used:
        print(f"\ncompare_releases: passed, with the differences listed above that the release makes on purpose")
        return 0
    print("\ncompare_releases: passed, pins, die, Liberty arcs and constraints equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
