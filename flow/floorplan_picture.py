#!/usr/bin/env python3
"""Floorplan picture for the README: macros, cells coloured by unit and the through-bus band.

Usage: floorplan_picture.py PLACED_DEF OUT_PNG [MARKED_CELLS]

MARKED_CELLS, a file of instance names one a line, draws those cells large and in red, as the cells
that a release adds.
"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH_PX = 640
MARGIN_UM = 3.0
# Glyph cell of KLayout's built-in bitmap font, which keeps its pixel size at any zoom
FONT_PX = (8, 11)

# Unit colours in drawing order
UNITS = [
    ("u_layer1", r"u_layer1", 0xe8873a),
    ("u_layer3", r"u_layer3", 0xa0522d),
    ("u_rq1", r"u_rq1", 0x9ccc65),
    ("u_rq2", r"u_rq2", 0x5d9c3a),
    ("u_rq3", r"u_rq3", 0x2e6b24),
    ("u_scorer", r"u_scorer", 0x8e5cc2),
    ("u_config", r"u_config", 0x26a69a),
    ("u_seq", r"u_seq", 0xe0b400),
    ("u_feat_buf", r"u_feat_buf", 0xe377c2),
    ("u_cov_buf", r"u_cov_buf", 0xad1457),
    ("u_meas_delay", r"u_meas_delay", 0x8d8d1e),
    ("u_weights", r"u_weights", 0x212121),
    ("u_ahb", r"u_ahb", 0xc49a6c),
    ("u_bridge", r"u_bridge", 0x795548),
    ("u_rst_*", r"u_rst_\w+", 0x00e5ff),
    ("u_thru_bus", r"u_thru_bus", 0xe02020),
]
OTHER_UNIT = ("other units", 0x607d8b)
BUFFERS = ("buffers, top level", 0xb8b8b8)
SPARE_GROUP = re.compile(r"spare_(g\d+)_")
SPARES_COLOR = 0xffee00
MAC_SHADES = [0x6f9fd8, 0x2f5f9e]
MAC_COLUMN = re.compile(r"u_mac\.[^.]*?(\d+)[^.]*\.")
BAND_COLOR = 0xe02020
# Stipples, one line a pixel row
BAND_STIPPLE = "\n".join("." * (7 - row) + "*" + "." * row for row in range(8))
HOLLOW = "."

# Macro labels as in the specification
MACRO_CODES = {
    "u_weights": "WB", "u_feat_buf": "FLB", "u_cov_buf": "CLB", "u_scorer": "COEF", "u_meas_delay": "MDL",
}
MACRO_FILL = 0xf3efe4
MACRO_FRAME = 0x303030

PHYSICAL = re.compile(r"(FILLER|TAP|PHY|DECAP)")


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif words[:1] == ["SITE"]:
                    master = None
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_components(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    units = None
    die = None
    text = None
    with handle:
        try:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif words[:1] == ["COMPONENTS"]:
                    body = []
                    for line in lines:
                        if line.split()[:2] == ["END", "COMPONENTS"]:
                            text = "".join(body)
                            break
                        body.append(line)
                    break
        except UnicodeDecodeError:
            fail(f"{path} is not a DEF text file")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA; not a DEF")
    if text is None:
        fail(f"{path} has no complete COMPONENTS section")

    # Components may span lines, so split on the statement ends
    placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)"
                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    components = []
    for statement in text.split(";"):
        match = placement.search(statement)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    if not components:
        fail(f"{path} has no placed components")
    return db.DBox(*[value / units for value in die]), components


def save_picture(layout, styles, frame, png_path, width_px):
    """Draws the layers of styles (number, fill, frame, pattern) in order, later
    over earlier, and saves the frame as a PNG width_px wide; returns its height."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, fill, frame_color, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = fill
        node.frame_color = frame_color
        node.dither_pattern = view.add_stipple("", pattern) if isinstance(pattern, str) else pattern
        view.insert_layer(view.end_layers(), node)
    height_px = round(frame.height() * width_px / frame.width())
    try:
        view.save_image_with_options(png_path, width_px, height_px, 0, 0, 0, frame, False)
    except RuntimeError as error:
        fail(f"cannot write {png_path}: {error}")
    return height_px


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    def_path, png_path = sys.argv[1], sys.argv[2]
    marked_names = set(open(sys.argv[3]).read().split()) if len(sys.argv) == 4 else set()
    marked = []
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set; the kit's LEFs give the cell sizes")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_lef_sizes(lef_dir)
    if not sizes:
        fail(f"no LEF macros found in {lef_dir}")
    die, components = read_components(def_path)

    # Macros, unit cells and buffers
    macros = []
    cells = {}
    spares = {}
    unknown = set()
    for name, master, x, y, orient in components:
        if PHYSICAL.match(name) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in marked_names:
            marked.append(box)
        unit = name.split(".")[0] if "." in name else None
        spare = SPARE_GROUP.match(name)
        if spare:
            group = spares.setdefault(spare.group(1), db.DBox(box))
            spares[spare.group(1)] = group + box
        elif name.endswith("u_macro"):
            macros.append((name, unit, box))
        elif unit is None:
            cells.setdefault(BUFFERS[0], []).append(box)
        elif unit == "u_mac":
            column = MAC_COLUMN.match(name)
            cells.setdefault(("u_mac", int(column.group(1)) if column else None), []).append(box)
        else:
            key = next((label for label, pattern, _ in UNITS if re.fullmatch(pattern, unit)), OTHER_UNIT[0])
            cells.setdefault(key, []).append(box)
    if unknown:
        fail(f"no LEF size for {len(unknown)} masters, e.g. {sorted(unknown)[0]}")
    if not macros:
        fail(f"no macro (instance name ending in u_macro) in {def_path}")

    full_width = die.width() + 2 * MARGIN_UM
    scale = WIDTH_PX / full_width
    char_um = FONT_PX[0] / scale
    line_um = (FONT_PX[1] + 4) / scale

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    styles = []

    def layer(fill, frame=None, pattern=0, boxes=()):
        number = len(styles) + 1
        styles.append((number, fill, fill if frame is None else frame, pattern))
        shapes = top.shapes(layout.layer(number, 0))
        for box in boxes:
            shapes.insert(box)
        return shapes

    layer(0xffffff, 0x000000, boxes=[die])

    # Cells, buffers first so that the units cover them
    buffers = layer(BUFFERS[1], boxes=cells.get(BUFFERS[0], []))
    shades = [layer(color) for color in MAC_SHADES]
    labels = []
    columns = sorted(key[1] for key in cells if isinstance(key, tuple) and key[1] is not None)
    for box in cells.get(("u_mac", None), []):
        shades[0].insert(box)
    for column in columns:
        boxes = cells[("u_mac", column)]
        for box in boxes:
            shades[column % len(shades)].insert(box)
        centre = sorted(box.center().x for box in boxes)[len(boxes) // 2]
        labels.append((str(column), centre, max(box.top for box in boxes) - 0.6 * line_um, True, None))

    legend = []
    if columns:
        legend.append((f"u_mac columns {columns[0]}-{columns[-1]}", [[shade] for shade in shades]))
    elif ("u_mac", None) in cells:
        legend.append(("u_mac", [shades[:1]]))
    for label, _, color in UNITS + [(OTHER_UNIT[0], None, OTHER_UNIT[1])]:
        if label in cells:
            legend.append((label, [[layer(color, boxes=cells[label])]]))
    if BUFFERS[0] in cells:
        legend.append((BUFFERS[0], [[buffers]]))
    if spares:
        groups = [box.enlarged(db.DVector(1.0, 1.0)) for box in spares.values()]
        legend.append((f"spare groups ({len(groups)})", [[layer(SPARES_COLOR, 0x000000, boxes=groups)]]))

    # Through-bus band. The bus runs from stage 1 to stage 2 at the height of
    # the bank row, so the band spans the bus cells west to east and takes its
    # height from the banks, or from the bus cells where there are no banks.
    # The hatch goes under the macros and the outline over them.
    bus = cells.get("u_thru_bus", [])
    band_layers = []
    if bus:
        banks = [box for _, unit, box in macros if unit == "u_weights"] or bus
        band = db.DBox(min(box.left for box in bus), min(box.bottom for box in banks),
                       max(box.right for box in bus), max(box.top for box in banks))
        band_layers.append(layer(BAND_COLOR, BAND_COLOR, BAND_STIPPLE, boxes=[band]))

    # Macros
    macro_shapes = layer(MACRO_FILL, MACRO_FRAME, boxes=[box for _, _, box in macros])
    groups = {}
    for name, unit, box in macros:
        code = MACRO_CODES.get(unit, (unit or "SRAM").removeprefix("u_").upper())
        index = re.search(r"\d+$", name.split(".")[1] if name.count(".") >= 2 else "")
        label = code + (index.group(0) if index else "")
        labels.append((label, box.center().x, box.center().y, True, MACRO_FILL))
        groups[code] = unit
    keys = [(f"{code} {unit or ''}".strip(), [[macro_shapes]]) for code, unit in groups.items()]
    if bus:
        band_layers.append(layer(BAND_COLOR, BAND_COLOR, HOLLOW, boxes=[band]))
        keys.insert(0, ("through-bus band", [band_layers]))

    # Marked cells over everything but the labels
    if marked_names:
        if len(marked) != len(marked_names):
            fail(f"{len(marked_names) - len(marked)} marked cells are not placed in {def_path}")
        boxes = [box.enlarged(db.DVector(1.5, 1.5)) for box in marked]
        keys.insert(0, (f"cells added ({len(marked)})", [[layer(0xff0000, 0x000000, boxes=boxes)]]))

    # Legend under the die
    entries = legend + keys
    swatch_um = 1.6 * char_um
    entry_um = max(len(label) for label, _ in entries) * char_um + swatch_um + 3 * char_um
    per_row = max(1, int(full_width // entry_um))
    entry_um = full_width / per_row
    places = [(count % per_row, count // per_row) for count in range(len(legend))]
    first_row = -(-len(legend) // per_row)
    places += [(count % per_row, first_row + count // per_row) for count in range(len(keys))]
    for (label, slices), (column, row) in zip(entries, places):
        x = die.left - MARGIN_UM + column * entry_um + char_um
        y = die.bottom - (row + 1.2) * line_um
        step = swatch_um / len(slices)
        for part, swatch_layers in enumerate(slices):
            swatch = db.DBox(x + part * step, y - 0.35 * line_um, x + (part + 1) * step, y + 0.35 * line_um)
            for shapes in swatch_layers:
                shapes.insert(swatch)
        labels.append((label, x + swatch_um + char_um, y, False, 0xffffff))
    bottom = die.bottom - (places[-1][1] + 2) * line_um

    # Labels. KLayout marks each text origin with a dot in the layer colour
    # while the text itself takes the text colour, so each label goes on a layer
    # coloured like its background. Labels over cells get a white tag.
    tags = layer(0xffffff)
    text_layers = {}
    for string, x, y, centred, background in labels:
        if background is None:
            half = (len(string) + 1) * char_um / 2
            tags.insert(db.DBox(x - half, y - 0.45 * line_um, x + half, y + 0.45 * line_um))
            background = 0xffffff
        if background not in text_layers:
            text_layers[background] = layer(background)
        label = db.DText(string, db.DTrans(x, y))
        label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        text_layers[background].insert(label)

    frame = db.DBox(die.left - MARGIN_UM, bottom, die.right + MARGIN_UM, die.top + MARGIN_UM)
    height_px = save_picture(layout, styles, frame, png_path, WIDTH_PX)
    print(f"floorplan_picture: {len(macros)} macros, {sum(map(len, cells.values()))} cells, "
          f"{WIDTH_PX}x{height_px} px to {png_path}")


if __name__ == "__main__":
    main()
