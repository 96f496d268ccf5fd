#!/usr/bin/env python3
"""Clock tree picture: registers coloured by their clock arrival against the
mean, the tree's branch drivers and trunk, over the macros of the floorplan.
One panel a layout, side by side, on one colour scale.

Usage: tree_picture.py OUT_PNG LABEL,DEF,ARRIVALS,TREE [LABEL,DEF,ARRIVALS,TREE ...]

Cells of the tree whose master is none of the tree builder's (BUILDER_CELLS
below: the buffers that the flow gives the builder, and the clock gate of the
RTL, or TREE_BUILDER_CELLS) are marked green: sizes and flavours that the
balance gave them.

ARRIVALS and TREE are the tables of flow/clock_arrivals.tcl (ARRIVAL_FILE and
TREE_FILE) for clk; DEF is the layout they were measured on.
"""
import os
import statistics
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import clock_skew  # noqa: E402
import floorplan_picture as floorplan  # noqa: E402

PANEL_PX = 560
GAP_UM = 12.0
MARGIN_UM = 3.0
# Arrival against the mean, in ps: bins of STEP from -LIMIT to +LIMIT, early
# blue to late red; registers beyond the limit take the end colours
STEP_PS = 4.0
LIMIT_PS = 20.0
COLOURS = [0x08306b, 0x2171b5, 0x6baed6, 0xc6dbef, 0xf7f7f7, 0xfee391, 0xfdae6b, 0xf16913, 0xd94801, 0x7f2704]
REGISTER_UM = 1.0
DRIVER_UM = 2.6
TRUNK_UM = 0.45
BUILDER_CELLS = set(os.environ.get("TREE_BUILDER_CELLS", "").split()) or {
    "BUFx4_ASAP7_75t_R", "BUFx8_ASAP7_75t_R", "BUFx12f_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"}
RESIZED_COLOUR = 0x1a9850
MACRO_FILL = 0xf3efe4
MACRO_FRAME = 0x303030


def fail(message):
    sys.exit(f"tree_picture: {message}")


def read_tsv(path, columns):
    return [row for _, row in clock_skew.read_rows(path, columns, "the columns " + ", ".join(columns), exact=False)]


def colour_bin(offset):
    index = int((offset + LIMIT_PS) // STEP_PS)
    return min(max(index, 0), len(COLOURS) - 1)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    png_path = sys.argv[1]
    panels = []
    for argument in sys.argv[2:]:
        parts = argument.split(",")
        if len(parts) != 4:
            fail(f"{argument}: give LABEL,DEF,ARRIVALS,TREE")
        panels.append(parts)
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set; the kit's LEFs give the macro sizes")
    sizes = floorplan.read_lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tree")
    styles = []
    shapes = {}

    def layer(key, fill, frame=None):
        if key not in shapes:
            number = len(styles) + 1
            styles.append((number, fill, fill if frame is None else frame, 0))
            shapes[key] = top.shapes(layout.layer(number, 0))
        return shapes[key]

    # Layers in drawing order: die, macros, registers by bin, trunk, drivers, text
    layer("die", 0xffffff, 0x000000)
    layer("macros", MACRO_FILL, MACRO_FRAME)
    for index, colour in enumerate(COLOURS):
        layer(("bin", index), colour)
    layer("trunk", 0x000000)
    layer("drivers", 0x000000)
    layer("resized", RESIZED_COLOUR)
    layer("text", 0xffffff)

    offset_x = 0.0
    frame = None
    char_um = line_um = scale = None
    summaries = []
    for label, def_path, arrivals_path, tree_path in panels:
        die, components = floorplan.read_components(def_path)
        shift = db.DVector(offset_x - die.left, -die.bottom)
        panel_die = die.moved(shift)
        if char_um is None:
            scale = PANEL_PX / (die.width() + 2 * MARGIN_UM)
            char_um = floorplan.FONT_PX[0] / scale
            line_um = (floorplan.FONT_PX[1] + 4) / scale
        shapes["die"].insert(panel_die)
        for name, master, x, y, orient in components:
            if not name.endswith("u_macro"):
                continue
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            shapes["macros"].insert(db.DBox(x, y, x + width, y + height).moved(shift))

        registers = [row for row in read_tsv(arrivals_path, ["clock", "arrival_ps", "x_um", "y_um"]) if row["clock"] == "clk"]
        if not registers:
            fail(f"{arrivals_path}: no registers of clk")
        times = [float(row["arrival_ps"]) for row in registers]
        mean = statistics.fmean(times)
        for row, time in zip(registers, times):
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x - REGISTER_UM / 2, y - REGISTER_UM / 2, x + REGISTER_UM / 2, y + REGISTER_UM / 2)
            shapes[("bin", colour_bin(time - mean))].insert(box.moved(shift))

        # Branch drivers: cells of the tree that drive other cells of the tree
        cells = {row["cell"]: row for row in read_tsv(tree_path, ["cell", "master", "parent", "x_um", "y_um"])}
        parents = {row["parent"] for row in cells.values()}
        branches = [row for name, row in cells.items() if name in parents]
        for row in branches:
            x, y = float(row["x_um"]), float(row["y_um"])
            parent = cells.get(row["parent"])
            if parent is not None:
                path = db.DPath([db.DPoint(float(parent["x_um"]), float(parent["y_um"])), db.DPoint(x, y)], TRUNK_UM)
                shapes["trunk"].insert(path.moved(shift))
            box = db.DBox(x - DRIVER_UM / 2, y - DRIVER_UM / 2, x + DRIVER_UM / 2, y + DRIVER_UM / 2)
            shapes["drivers"].insert(box.moved(shift))

        resized = [row for row in cells.values() if row["master"] not in BUILDER_CELLS]
        for row in resized:
            x, y = float(row["x_um"]), float(row["y_um"])
            box = db.DBox(x - DRIVER_UM / 2, y - DRIVER_UM / 2, x + DRIVER_UM / 2, y + DRIVER_UM / 2)
            shapes["resized"].insert(box.moved(shift))
        text = f"{label}: skew {max(times) - min(times):.1f} ps, mean {mean:.1f} ps, {len(resized)} resized"
        summaries.append(text)
        title = db.DText(text, db.DTrans(panel_die.left, panel_die.top + 0.8 * line_um))
        title.valign = db.VAlign.VAlignCenter
        shapes["text"].insert(title)
        box = db.DBox(panel_die.left - MARGIN_UM, panel_die.bottom, panel_die.right + MARGIN_UM, panel_die.top + 2 * line_um)
        frame = box if frame is None else frame + box
        offset_x = panel_die.right + GAP_UM

    # Legend under the panels: the colour scale and the drivers
    y = frame.bottom - 1.2 * line_um
    x = frame.left + char_um
    swatch = 1.6 * char_um
    shapes["text"].insert(db.DText("arrival against the mean (ps):", db.DTrans(x, y)))
    x += 32 * char_um
    for index in range(len(COLOURS)):
        low = -LIMIT_PS + index * STEP_PS
        name = f"<{low + STEP_PS:+.0f}" if index == 0 else f">{low:+.0f}" if index == len(COLOURS) - 1 else f"{low:+.0f}"
        shapes[("bin", index)].insert(db.DBox(x, y - 0.35 * line_um, x + swatch, y + 0.35 * line_um))
        shapes["text"].insert(db.DText(name, db.DTrans(x + swatch + 0.5 * char_um, y)))
        x += swatch + (len(name) + 2) * char_um
    y -= 1.3 * line_um
    x = frame.left + char_um
    shapes["drivers"].insert(db.DBox(x, y - 0.35 * line_um, x + swatch, y + 0.35 * line_um))
    shapes["text"].insert(db.DText("branch driver, joined to the cell that drives it", db.DTrans(x + swatch + char_um, y)))
    x += swatch + 52 * char_um
    shapes["resized"].insert(db.DBox(x, y - 0.35 * line_um, x + swatch, y + 0.35 * line_um))
    shapes["text"].insert(db.DText("resized by the balance; macros beige; clk at SS", db.DTrans(x + swatch + char_um, y)))
    for shape in shapes["text"].each():
        if shape.is_text():
            text = shape.dtext
            text.valign = db.VAlign.VAlignCenter
            shape.dtext = text
    frame = db.DBox(frame.left, y - 1.0 * line_um, frame.right, frame.top)
    width_px = round(frame.width() * scale)
    height_px = floorplan.save_picture(layout, styles, frame, png_path, width_px)
    for text in summaries:
        print(f"tree_picture: {text}")
    print(f"tree_picture: {width_px}x{height_px} px to {png_path}")


if __name__ == "__main__":
    main()
