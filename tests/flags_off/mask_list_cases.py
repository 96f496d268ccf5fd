#!/usr/bin/env python3
"""Small GDS pairs written at run time, each run through the mask list with its expected verdict."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db

MASK_LIST = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco", "flags_off", "mask_list.py")
TOP = "caiman_ddc"

# Layers of the kit's table
WELL = (1, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)
M3 = (30, 0)
M4_LABEL = (40, 2)
BOUNDARY = (100, 0)
# A number the table does not name
UNKNOWN = (63, 0)


def box(cell, layer, left, bottom, right, top):
    layout = cell.layout()
    cell.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top))


# The new file creates its cells in another order, so that cell indexes differ
# between the two and only names pair them up.
def build(reverse=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    names = ["INVx1", "VIA12", TOP]
    cells = {name: layout.create_cell(name) for name in (reversed(names) if reverse else names)}

    # Standard cell
    inverter = cells["INVx1"]
    box(inverter, WELL, 0, 0, 864, 540)
    box(inverter, ACTIVE, 100, 100, 764, 440)
    box(inverter, GATE, 400, 0, 464, 1080)
    box(inverter, M1, 200, 200, 272, 880)
    box(inverter, BOUNDARY, 0, 0, 864, 1080)

    # Via
    via = cells["VIA12"]
    box(via, M1, -36, -36, 36, 36)
    box(via, V1, -36, -36, 36, 36)
    box(via, M2, -36, -36, 36, 36)

    # Top level
    top = cells[TOP]
    for index in range(4):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(index * 864, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(236, 540)))
    box(top, M2, 0, 504, 4000, 576)
    box(top, M3, 200, 0, 272, 2000)
    return layout


def add_m3(layout):
    box(layout.cell(TOP), M3, 1000, 0, 1072, 2000)


def add_via(layout):
    layout.cell(TOP).insert(db.CellInstArray(layout.cell("VIA12").cell_index(), db.Trans(1100, 540)))


# A layer the old file does not have at all
def add_m4_label(layout):
    top = layout.cell(TOP)
    top.shapes(layout.layer(*M4_LABEL)).insert(db.Text("spare_net", db.Trans(1000, 1000)))


def add_gate(layout):
    box(layout.cell("INVx1"), GATE, 600, 0, 664, 1080)


def add_inverter(layout):
    layout.cell(TOP).insert(db.CellInstArray(layout.cell("INVx1").cell_index(), db.Trans(4 * 864, 0)))


def move_boundary(layout):
    cell = layout.cell("INVx1")
    cell.shapes(layout.layer(*BOUNDARY)).clear()
    box(cell, BOUNDARY, 0, 0, 864, 1116)


def add_unknown(layout):
    box(layout.cell(TOP), UNKNOWN, 0, 0, 100, 100)


def rename_top(layout):
    layout.cell(TOP).name = "other_top"


# Name, change to the new file, exit code, masks listed (or a text the error
# must name), and a text the report must show
CASES = [
    ("same", None, 0, []),
    ("metal_m3", add_m3, 0, ["M3"]),
    ("metal_via_instance", add_via, 0, ["M1", "M2", "V1"]),
    ("metal_new_label", add_m4_label, 0, ["M4"]),
    ("base_gate_in_cell", add_gate, 1, ["Gate"]),
    ("base_cell_instance", add_inverter, 1, ["well", "Gate", "Active", "M1"]),
    ("boundary_only", move_boundary, 0, [], "no masks: BOUNDARY drawing"),
    ("unknown_layer", add_unknown, 2, "63/0"),
    ("missing_top", rename_top, 2, f"no cell {TOP}"),
    ("missing_file", "missing", 2, "no file"),
    ("unreadable_file", "unreadable", 2, "cannot read"),
]


def masks_listed(output):
    for line in output.splitlines():
        if line.startswith("Masks that differ: "):
            listed = line[len("Masks that differ: "):].split()
            return [] if listed == ["none"] else listed
    return None


def run_case(folder, name, change, expected_exit, expected, shown=None):
    old_path = os.path.join(folder, f"{name}_old.gds")
    new_path = os.path.join(folder, f"{name}_new.gds")
    build().write(old_path)
    if change == "missing":
        new_path = os.path.join(folder, f"{name}_absent.gds")
    elif change == "unreadable":
        with open(new_path, "wb") as garbage:
            garbage.write(b"not a stream file\n" * 64)
    else:
        new = build(reverse=True)
        if change:
            change(new)
        new.write(new_path)

    result = subprocess.run([sys.executable, MASK_LIST, old_path, new_path, "--top", TOP],
                            capture_output=True, text=True, timeout=120)
    problems = []
    if result.returncode != expected_exit:
        problems.append(f"exit {result.returncode}, expected {expected_exit}")
    if expected_exit == 2:
        if expected not in result.stderr:
            problems.append(f"error does not name '{expected}'")
    else:
        listed = masks_listed(result.stdout)
        if listed is None:
            problems.append("no line of masks")
        elif sorted(listed) != sorted(expected):
            problems.append(f"masks {' '.join(listed) or 'none'}, expected {' '.join(expected) or 'none'}")
    if shown and shown not in result.stdout:
        problems.append(f"report does not show '{shown}'")

    if problems:
        print(f"FAIL {name}: " + "; ".join(problems))
        for line in (result.stdout + result.stderr).splitlines()[-8:]:
            print(f"    {line}")
        return False
    listed = expected if expected_exit == 2 else (" ".join(expected) or "none")
    print(f"PASS {name}: exit {result.returncode}, {listed}")
    return True


def main():
    if not os.path.isfile(MASK_LIST):
        print(f"FAIL: no script {MASK_LIST}")
        return 1
    with tempfile.TemporaryDirectory(prefix="mask_list_") as folder:
        results = [run_case(folder, *case) for case in CASES]
    failed = results.count(False)
    print(f"mask_list cases: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
