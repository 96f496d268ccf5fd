#!/usr/bin/env python3
"""Masks that differ between two merged GDS files of the block, for a fix in metal and vias alone."""

import argparse
import collections
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
# Drawn in the table but never made into a mask
MARKERS = ("BOUNDARY", "TEXT", "SRAMDRC")
# M1 to M9 and the vias between them. V9 (M9 to the pad layer) is back end too.
METAL = re.compile(r"[MV][1-9]\Z")
NO_MASK = "none"


class CannotRun(Exception):
    """An input that cannot be read or a layer that cannot be classified."""


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer table {path}: {error}")


def read_layer_names(platform):
    names = {}

    # Layer properties
    for entry in read_xml(os.path.join(platform, "asap7.lyp")).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name

    # Technology layer maps, for numbers the properties leave unnamed (235/0)
    for mapping in read_xml(os.path.join(platform, "asap7.lyt")).iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name.replace(".", " "))

    if not names:
        raise CannotRun(f"no layer names in the layer table of {platform}")
    return names


def split_name(name):
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return name, ""


# The table names each layer "LAYER purpose". A layer is a mask if the table
# draws it (purpose "drawing") and it is no marker; its pin, label and net
# purposes belong to the same mask. Blockages, and names without a drawing
# (P_SUB pin, Die Area, DIEAREA), are no masks.
def classify(names):
    drawn = {split_name(name)[0].upper() for name in names.values() if split_name(name)[1] == "drawing"}
    classes = {}
    for number, name in names.items():
        layer, purpose = split_name(name)
        if purpose == "blockage" or layer.upper() not in drawn or layer.upper() in MARKERS:
            classes[number] = (layer, NO_MASK)
        elif METAL.match(layer.upper()):
            classes[number] = (layer, "metal")
        else:
            classes[number] = (layer, "base")
    return classes


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"no cell {top_name} in {path}")
    return layout, top


def layer_numbers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


class Difference:
    def __init__(self, old, new, top_name):
        self.layouts = {"old": old, "new": new}
        self.top_name = top_name
        self.shapes = collections.defaultdict(collections.Counter)
        self.instances = collections.defaultdict(collections.Counter)
        self.cells = collections.defaultdict(set)
        self.layer_cache = {}
        self.cell_name = None
        self.layer = None
        self.errors = []

    # KLayout turns an exception in a callback into a warning and goes on, so
    # every callback keeps its errors for run() to raise. The lambdas below
    # spell out their arguments because KLayout passes as many as the
    # callable declares.
    def guard(self, callback, *values):
        try:
            callback(*values)
        except Exception as error:
            self.errors.append(f"{type(error).__name__}: {error}")

    def used_layers(self, side, cell_index):
        key = (side, cell_index)
        if key not in self.layer_cache:
            layout = self.layouts[side]
            cell = layout.cell(cell_index)
            used = set()
            for index in layout.layer_indexes():
                if not cell.begin_shapes_rec(index).at_end():
                    info = layout.get_info(index)
                    used.add((info.layer, info.datatype))
            self.layer_cache[key] = used
        return self.layer_cache[key]

    def begin_cell(self, cell_old, cell_new):
        self.cell_name = cell_old.name

    def begin_layer(self, info):
        self.layer = (info.layer, info.datatype)

    def count_shape(self, side):
        self.shapes[self.layer][side] += 1
        if self.cell_name != self.top_name:
            self.cells[self.layer].add(self.cell_name)

    # An instance only in one file changes every layer its cell draws on
    def count_instance(self, side, array):
        for layer in self.used_layers(side, array.cell_index):
            self.instances[layer][side] += array.size()
            if self.cell_name != self.top_name:
                self.cells[layer].add(self.cell_name)

    def run(self, top_old, top_new):
        diff = db.LayoutDiff()
        diff.on_begin_cell(lambda old, new: self.guard(self.begin_cell, old, new))
        diff.on_begin_layer(lambda info, old, new: self.guard(self.begin_layer, info))
        for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only")(lambda item, property_id: self.guard(self.count_shape, "old"))
            getattr(diff, f"on_{kind}_in_b_only")(lambda item, property_id: self.guard(self.count_shape, "new"))
        diff.on_instance_in_a_only(lambda array, property_id: self.guard(self.count_instance, "old", array))
        diff.on_instance_in_b_only(lambda array, property_id: self.guard(self.count_instance, "new", array))

        # Cells pair up by name. Boxes and paths compare as polygons, and
        # properties (instance and net names) are left out because no mask
        # carries them.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
                 | db.LayoutDiff.DontSummarizeMissingLayers)
        diff.compare(top_old, top_new, flags)
        if self.errors:
            raise CannotRun(f"{len(self.errors)} errors in the comparison, first {self.errors[0]}")

    def differs(self, layer):
        return bool(self.shapes[layer] or self.instances[layer] or self.cells[layer])


def report_lines(args, numbers, names, masks, difference):
    lines = [f"Cell {args.top}, old {args.old}, new {args.new}", ""]
    header = ("Layer", "Name", "Class", "Shapes old", "Shapes new", "Inst old", "Inst new", "Cells")
    rows = []
    for number in sorted(numbers):
        shapes = difference.shapes[number]
        instances = difference.instances[number]
        rows.append((f"{number[0]}/{number[1]}", names[number], masks[number][1],
                     shapes["old"], shapes["new"], instances["old"], instances["new"],
                     len(difference.cells[number])))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) if column < 3 else str(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())

    # Masks and verdict
    changed = [number for number in sorted(numbers) if difference.differs(number)]
    listed = {"metal": [], "base": [], NO_MASK: []}
    for number in changed:
        layer, mask_class = masks[number]
        entry = names[number] if mask_class == NO_MASK else layer
        if entry not in listed[mask_class]:
            listed[mask_class].append(entry)
    lines.append("")
    if listed[NO_MASK]:
        lines.append("Layers that differ but are no masks: " + ", ".join(listed[NO_MASK]))
    lines.append("Masks that differ: " + (" ".join(listed["base"] + listed["metal"]) or "none"))
    if listed["base"]:
        lines.append("FAIL: base masks differ (" + " ".join(listed["base"]) + "), so the change is not metal-only")
    elif listed["metal"]:
        lines.append(f"PASS: metal-only change on {len(listed['metal'])} metal and via masks")
    else:
        lines.append("PASS: no mask differs")
    return lines, bool(listed["base"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the release the fix starts from")
    parser.add_argument("new", help="GDS of the fixed release")
    parser.add_argument("--top", default="caiman_ddc")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CannotRun("FLOW_HOME is not set, so the kit's layer table cannot be found")
        names = read_layer_names(os.path.join(flow_home, "platforms", "asap7", "KLayout"))
        masks = classify(names)

        old, top_old = read_layout(args.old, args.top)
        new, top_new = read_layout(args.new, args.top)
        if abs(old.dbu - new.dbu) > 1e-9 * old.dbu:
            raise CannotRun(f"database units differ: {old.dbu} and {new.dbu} um")

        # Every layer named
        numbers = layer_numbers(old) | layer_numbers(new)
        unknown = sorted(number for number in numbers if number not in names)
        if unknown:
            raise CannotRun("layers the kit's layer table does not name: "
                            + " ".join(f"{layer}/{datatype}" for layer, datatype in unknown))

        difference = Difference(old, new, args.top)
        difference.run(top_old, top_new)
        lines, base_differs = report_lines(args, numbers, names, masks, difference)
    except CannotRun as error:
        print(f"ERROR: {error}", file=sys.stderr)
        print("mask_list: cannot run", file=sys.stderr)
        return 2
    except Exception:
        # A crash is no verdict
        traceback.print_exc()
        print("mask_list: cannot run", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            with open(args.out, "w", encoding="utf-8") as report:
                report.write(text)
        except OSError as error:
            print(f"ERROR: cannot write {args.out}: {error.strerror}", file=sys.stderr)
            return 2
    return 1 if base_differs else 0


if __name__ == "__main__":
    sys.exit(main())
