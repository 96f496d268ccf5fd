"""Plain-text readers for the DEF and LEF files, and the edge of each port."""

import fnmatch
import re
import tkinter

# Edge of each port, by name; the first pattern that matches counts
PORT_SIDES = (
    ("render_*", "north"),
    ("meas_*", "west"),
    ("bus_in_*", "west"),
    ("score_*", "east"),
    ("bus_out_*", "east"),
    ("ahb_*", "south"),
    ("clk", "south"),
    ("hclk", "south"),
    ("rst_n", "south"),
    ("hresetn", "south"),
    ("test_mode", "south"),
    ("scan_*", "south"),
)

SUPPLY_USES = ("POWER", "GROUND")


class ParseError(Exception):
    pass


def wanted_side(name):
    for pattern, side in PORT_SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


def bus_bit(name):
    """('bus_in_data', 3) for bus_in_data[3], (name, None) for a scalar."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def touched_sides(rect, width, height, slack=1e-6):
    """Die edges that a rectangle (x0, y0, x1, y1) in um, die at the origin, touches."""
    x0, y0, x1, y1 = rect
    sides = []
    if x0 <= slack:
        sides.append("west")
    if x1 >= width - slack:
        sides.append("east")
    if y0 <= slack:
        sides.append("south")
    if y1 >= height - slack:
        sides.append("north")
    return sides


def read_settings(path):
    """The flow settings, run by a Tcl interpreter as the flow runs them."""
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return interpreter


# Technology LEF: type and direction of each layer

def read_tech_layers(path):
    layers = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if current is None:
                if words[0] == "LAYER" and len(words) == 2:
                    current = words[1]
                    layers[current] = {"type": None, "direction": None}
                continue
            if words == ["END", current]:
                if layers[current]["type"] is None:
                    raise ParseError(f"{path}:{number}: layer {current} has no TYPE")
                if layers[current]["type"] == "ROUTING" and layers[current]["direction"] is None:
                    raise ParseError(f"{path}:{number}: routing layer {current} has no DIRECTION")
                current = None
            elif words[0] in ("TYPE", "DIRECTION"):
                if len(words) != 3 or words[2] != ";":
                    raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")
                layers[current][words[0].lower()] = words[1]
    if current is not None:
        raise ParseError(f"{path}: layer {current} has no END")
    if not layers:
        raise ParseError(f"{path}: no layers")
    return layers


# LEF abstract of the block

def read_abstract(path):
    """{'name', 'size': (w, h), 'pins': {name: {'direction', 'use', 'shapes':
    [(layer, rect)]}}, 'obstructions': {layer: count}}"""
    macro = None
    state = "top"
    pin = None
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()

            def fail():
                raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")

            def statement(count):
                if len(words) != count or words[-1] != ";":
                    fail()

            if state == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID"):
                    statement(3)
                elif words == ["UNITS"]:
                    state = "units"
                elif words[0] == "MACRO" and len(words) == 2:
                    if macro is not None:
                        raise ParseError(f"{path}:{number}: a second macro {words[1]}")
                    macro = {"name": words[1], "size": None, "pins": {}, "obstructions": {}}
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    fail()
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "top"
                elif words[:2] == ["DATABASE", "MICRONS"]:
                    statement(4)
                else:
                    fail()
            elif state == "macro":
                if words[0] == "FOREIGN" and len(words) in (3, 5) and words[-1] == ";":
                    pass
                elif words[0] in ("CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                    pass
                elif words[0] == "ORIGIN":
                    statement(4)
                    if float(words[1]) != 0 or float(words[2]) != 0:
                        raise ParseError(f"{path}:{number}: origin other than 0 0")
                elif words[0] == "SIZE":
                    statement(5)
                    if words[2] != "BY":
                        fail()
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"direction": None, "use": None, "shapes": []}
                    if words[1] in macro["pins"]:
                        raise ParseError(f"{path}:{number}: pin {words[1]} twice")
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                    state = "pin"
                elif words == ["OBS"]:
                    layer = None
                    state = "obs"
                elif words == ["END", macro["name"]]:
                    state = "top"
                else:
                    fail()
            elif state == "pin":
                if words[0] == "DIRECTION":
                    statement(3)
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    statement(3)
                    pin["use"] = words[1]
                elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                    if words[-1] != ";":
                        fail()
                elif words == ["PORT"]:
                    layer = None
                    state = "port"
                elif words == ["END", pin_name]:
                    state = "macro"
                else:
                    fail()
            elif state in ("port", "obs"):
                if words[0] == "LAYER":
                    if len(words) < 3 or words[-1] != ";":
                        fail()
                    layer = words[1]
                    if state == "obs":
                        macro["obstructions"].setdefault(layer, 0)
                elif words[0] == "RECT":
                    values = words[1:-1]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if words[-1] != ";" or len(values) != 4 or layer is None:
                        fail()
                    try:
                        x0, y0, x1, y1 = (float(value) for value in values)
                    except ValueError:
                        fail()
                    rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                    else:
                        macro["obstructions"][layer] += 1
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    fail()
            else:
                fail()
    if state != "done" or macro is None:
        raise ParseError(f"{path}: ends inside {state} (no END LIBRARY after one macro)")
    if macro["size"] is None:
        raise ParseError(f"{path}: macro {macro['name']} has no SIZE")
    return macro


# DEF: units, die, pins and the layers that wires use

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SINGLE_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "ROW", "TRACKS", "GCELLGRID", "HISTORY")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
                    "BLOCKAGES", "FILLS", "GROUPS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES")
ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def statements(lines, path):
    """Token lists of the statements of a section, each ended by ';'."""
    tokens = []
    start = None
    for number, line in lines:
        for token in line.split():
            if start is None:
                start = number
            if token == ";":
                yield start, tokens
                tokens = []
                start = None
            elif token.endswith(";") and not token.startswith('"'):
                tokens.append(token[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(token)
    if tokens:
        raise ParseError(f"{path}:{start}: statement without ';'")


def parse_point(tokens, index, path, number):
    """Index after a '( x y [ext] )' point; '*' stands for the last value."""
    if tokens[index] != "(":
        raise ParseError(f"{path}:{number}: expected a point, found {tokens[index]}")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
        raise ParseError(f"{path}:{number}: cannot read the point {' '.join(tokens[index:end + 1])}")
    return end + 1


def parse_pin(tokens, path, number, dbu):
    """One statement of PINS: name, net, direction, use and shapes in um."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: cannot read the pin {' '.join(tokens[:4])}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"{path}:{number}: pin {pin['name']}: cannot read {tokens[index]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            shapes = []
            pin["ports"].append(shapes)
        elif keyword == "LAYER":
            if not pin["ports"]:
                shapes = []
                pin["ports"].append(shapes)
            layer = tokens[index]
            index += 1
            if tokens[index] == "MASK":
                index += 2
            values = tokens[index:index + 8]
            if len(values) != 8 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                raise ParseError(f"{path}:{number}: pin {pin['name']}: cannot read its shape on {layer}")
            try:
                x0, y0, x1, y1 = (int(values[i]) for i in (1, 2, 5, 6))
            except ValueError:
                raise ParseError(f"{path}:{number}: pin {pin['name']}: shape corners are no integers")
            shapes.append([layer, (x0, y0, x1, y1), None])
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values = tokens[index:index + 5]
            if len(values) != 5 or values[0] != "(" or values[3] != ")" or values[4] not in ORIENTATIONS:
                raise ParseError(f"{path}:{number}: pin {pin['name']}: cannot read its placement")
            x, y = int(values[1]), int(values[2])
            index += 5
            if not shapes:
                raise ParseError(f"{path}:{number}: pin {pin['name']}: placement without a shape")
            turn = ORIENTATIONS[values[4]]
            for shape in shapes:
                x0, y0, x1, y1 = shape[1]
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                shape[2] = (xs[0] / dbu, ys[0] / dbu, xs[1] / dbu, ys[1] / dbu)
        else:
            raise ParseError(f"{path}:{number}: pin {pin['name']}: cannot read + {keyword}")
    for shapes in pin["ports"]:
        for layer, _, rect in shapes:
            if rect is None:
                raise ParseError(f"{path}:{number}: pin {pin['name']}: shape on {layer} is not placed")
    pin["shapes"] = [(layer, rect) for shapes in pin["ports"] for layer, _, rect in shapes]
    del pin["ports"]
    return pin


def parse_net_layers(tokens, path, number, special, layers):
    """Counts the wires of one net statement by layer."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{path}:{number}: cannot read the net {' '.join(tokens[:4])}")
    index = 2
    routing = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(" and not routing:
            end = tokens.index(")", index)
            if end - index not in (3, 5):
                raise ParseError(f"{path}:{number}: cannot read the connection {' '.join(tokens[index:end + 1])}")
            index = end + 1
        elif token == "+":
            keyword = tokens[index + 1]
            index += 2
            if keyword in ROUTE_STARTS:
                routing = True
                index = parse_route(tokens, index, path, number, special, layers)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "FIXEDBUMP", "FREQUENCY"):
                index += 1
                routing = False
            elif keyword == "SHAPE" and routing:
                index += 1
            elif keyword == "MASK" and routing:
                index += 1
            else:
                raise ParseError(f"{path}:{number}: cannot read + {keyword}")
        elif token == "NEW" and routing:
            index = parse_route(tokens, index + 1, path, number, special, layers)
        elif routing and token == "(":
            index = parse_point(tokens, index, path, number)
        elif routing and token == "RECT":
            values = tokens[index + 1:index + 7]
            if len(values) != 6 or values[0] != "(" or values[5] != ")" or \
                    not all(re.fullmatch(r"-?\d+", value) for value in values[1:5]):
                raise ParseError(f"{path}:{number}: cannot read the patch {' '.join(values)}")
            index += 7
        elif routing and token == "VIRTUAL":
            index = parse_point(tokens, index + 1, path, number)
        elif routing and token == "MASK":
            index += 2
        elif routing and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            index += 1
        else:
            raise ParseError(f"{path}:{number}: cannot read {token}")


def parse_route(tokens, index, path, number, special, layers):
    """Index after the layer, width and options that open a wire."""
    layer = tokens[index]
    layers[layer] = layers.get(layer, 0) + 1
    index += 1
    if special:
        if not re.fullmatch(r"\d+", tokens[index]):
            raise ParseError(f"{path}:{number}: special wire on {layer} without a width")
        index += 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
        if tokens[index] == "TAPER":
            index += 1
        elif tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "MASK"):
            index += 3
        elif tokens[index] == "+":
            break
        else:
            index += 2
    return index


def read_def(path, wires=True):
    """{'dbu', 'die': (x0, y0, x1, y1) in um, 'pins': [pin], 'wire_layers':
    {layer: count}, 'track_layers': set}. Without wires, NETS and SPECIALNETS
    are skipped unread."""
    design = {"dbu": None, "die": None, "pins": [], "wire_layers": {}, "track_layers": set()}
    section = None
    section_lines = []
    ended = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None:
                if words == ["END", section]:
                    if section == "PINS":
                        for start, tokens in statements(section_lines, path):
                            design["pins"].append(parse_pin(tokens, path, start, design["dbu"]))
                    elif section in ("NETS", "SPECIALNETS") and wires:
                        for start, tokens in statements(section_lines, path):
                            parse_net_layers(tokens, path, start, section == "SPECIALNETS", design["wire_layers"])
                    section = None
                    section_lines = []
                elif section == "PINS" or (section in ("NETS", "SPECIALNETS") and wires):
                    section_lines.append((number, line))
                continue
            if words[0] == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5:
                    raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                values = words[1:]
                if len(values) != 9 or values[0] != "(" or values[3] != ")" or values[4] != "(" or values[7] != ")":
                    raise ParseError(f"{path}:{number}: only a rectangular DIEAREA is read: {line.strip()}")
                if design["dbu"] is None:
                    raise ParseError(f"{path}:{number}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(values[i]) / design["dbu"] for i in (1, 2, 5, 6))
                design["die"] = (x0, y0, x1, y1)
            elif words[0] == "TRACKS":
                if "LAYER" not in words:
                    raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")
                design["track_layers"].update(words[words.index("LAYER") + 1:-1])
            elif words[0] in SINGLE_STATEMENTS:
                pass
            elif words[0] in SKIPPED_SECTIONS + ("PINS", "NETS", "SPECIALNETS"):
                if words[0] == "PINS" and design["dbu"] is None:
                    raise ParseError(f"{path}:{number}: PINS before UNITS")
                section = words[0]
            elif words == ["END", "DESIGN"]:
                ended = True
            else:
                raise ParseError(f"{path}:{number}: cannot read: {line.strip()}")
    if section is not None or not ended:
        raise ParseError(f"{path}: ends inside {section or 'the design'}")
    if design["die"] is None:
        raise ParseError(f"{path}: no DIEAREA")
    if not design["pins"]:
        raise ParseError(f"{path}: no PINS")
    return design
