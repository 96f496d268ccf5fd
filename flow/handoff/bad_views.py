"""Views with one planted fault each, for the self-test of the view checks."""

import argparse
import os
import re
import sys

import layout_text


def lef_pin_rects(lines):
    """{pin: [line index of each RECT]} of the LEF abstract's pins."""
    rects = {}
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            rects[pin] = []
        elif pin and words == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["RECT"]:
            rects[pin].append(index)
    return rects


def rect_of(line):
    values = [float(value) for value in line.split()[1:5]]
    return values


def rect_line(line, rect):
    indent = line[:len(line) - len(line.lstrip())]
    return indent + "RECT  {:g} {:g} {:g} {:g} ;\n".format(*rect)


def facing_bus(lef, def_file, folder):
    """A LEF and DEF whose through-bus pins face each other in bit order: the
    input bits take the input's own heights in bit order, and each output bit
    the height of its input bit."""
    with open(lef) as source:
        lines = source.readlines()
    rects = lef_pin_rects(lines)
    bits = sorted(bit for base, bit in map(layout_text.bus_bit, rects) if base == "bus_in_data")
    if not bits:
        sys.exit("FAIL: the LEF has no bus_in_data pins")
    for bit in bits:
        for name in (f"bus_in_data[{bit}]", f"bus_out_data[{bit}]"):
            if len(rects.get(name, [])) != 1:
                sys.exit(f"FAIL: {name} has no single shape in the LEF")
    heights = sorted(rect_of(lines[rects[f"bus_in_data[{bit}]"][0]])[1::2] for bit in bits)
    moved = {}
    for bit, (low, high) in zip(bits, heights):
        for name in (f"bus_in_data[{bit}]", f"bus_out_data[{bit}]"):
            x0, _, x1, _ = rect_of(lines[rects[name][0]])
            moved[name] = (x0, low, x1, high)
    _, low, _, high = rect_of(lines[rects["bus_in_valid"][0]])
    x0, _, x1, _ = rect_of(lines[rects["bus_out_valid"][0]])
    moved["bus_out_valid"] = (x0, low, x1, high)
    for name, rect in moved.items():
        index = rects[name][0]
        lines[index] = rect_line(lines[index], rect)
    with open(os.path.join(folder, "base.lef"), "w") as target:
        target.writelines(lines)

    # The DEF places each pin by the centre of a shape given around it
    design = layout_text.read_def(def_file, wires=False)
    dbu = design["dbu"]
    die_y0 = design["die"][1]
    current = None
    offset = None
    placed = 0
    with open(def_file) as source, open(os.path.join(folder, "base.def"), "w") as target:
        in_pins = False
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                in_pins = True
            elif words == ["END", "PINS"]:
                in_pins = False
            elif in_pins and words[:1] == ["-"]:
                current = words[1]
            elif in_pins and current in moved and words[:2] == ["+", "LAYER"]:
                offset = int(words[5])
            elif in_pins and current in moved and words[:2] in (["+", "PLACED"], ["+", "FIXED"]):
                if words[6] != "N":
                    sys.exit(f"FAIL: {current} is placed turned ({words[6]}), which this script does not move")
                y = round((moved[current][1] + die_y0) * dbu) - offset
                line = re.sub(r"\(\s*(-?\d+)\s+-?\d+\s*\)", lambda match: f"( {match.group(1)} {y} )", line, count=1)
                placed += 1
            target.write(line)
    if placed != len(moved):
        sys.exit(f"FAIL: moved {placed} of {len(moved)} pins in the DEF")
    print(f"base: {len(moved)} pins moved so that the through bus faces in bit order")


def lef_faults(lef, folder):
    with open(lef) as source:
        lines = source.readlines()
    rects = lef_pin_rects(lines)

    # A north pin moved onto the south edge
    edge = list(lines)
    index = rects["render_valid"][0]
    x0, y0, x1, y1 = rect_of(edge[index])
    edge[index] = rect_line(edge[index], (x0, 0, x1, y1 - y0))
    write(folder, "edge.lef", edge, "render_valid moved from the north edge to the south")

    # Two output bits of the through bus swapped
    swap = list(lines)
    first, second = rects["bus_out_data[3]"][0], rects["bus_out_data[4]"][0]
    swap[first], swap[second] = rect_line(swap[first], rect_of(lines[second])), rect_line(swap[second], rect_of(lines[first]))
    write(folder, "swap.lef", swap, "bus_out_data[3] and bus_out_data[4] swapped")

    # No obstruction on M5
    obstruction = []
    inside = skipping = False
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            skipping = words[1] == "M5"
        if inside and skipping:
            continue
        obstruction.append(line)
    write(folder, "obstruction.lef", obstruction, "the obstruction on M5 left out")

    # VDD on M8 in place of M9
    supply = list(lines)
    pin = None
    for index, line in enumerate(supply):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin == "VDD" and words == ["LAYER", "M9", ";"]:
            supply[index] = line.replace("M9", "M8")
    write(folder, "supply.lef", supply, "VDD moved from M9 to M8")

    # A pin shape with three coordinates
    garbled = list(lines)
    index = rects["clk"][0]
    garbled[index] = rect_line(garbled[index], rect_of(lines[index])).replace(" ;", "").rsplit(" ", 1)[0] + " ;\n"
    write(folder, "garbled.lef", garbled, "a shape of clk with three coordinates")


def write(folder, name, lines, what):
    with open(os.path.join(folder, name), "w") as target:
        target.writelines(lines)
    print(f"{name}: {what}")


def liberty_fault(library, output, port, shift):
    """Adds shift to every entry of the port's setup tables."""
    with open(library) as source:
        lines = source.readlines()
    inside_pin = inside_setup = False
    changed = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith(("bus(", "bus (")):
            inside_pin = inside_setup = False
        elif stripped.startswith(("pin(", "pin (")):
            inside_pin = stripped.split("(", 1)[1].split(")", 1)[0].strip('" ') == port
            inside_setup = False
        elif inside_pin and stripped.startswith("timing()"):
            inside_setup = False
        elif inside_pin and re.match(r"timing_type\s*:\s*setup_rising\s*;", stripped):
            inside_setup = True
        elif inside_setup and stripped.startswith(("values", '"')):
            def shifted(match):
                numbers = [f"{float(value) + shift:g}" for value in match.group(1).split(",")]
                return '"' + ",".join(numbers) + '"'
            lines[index], count = re.subn(r'"([-0-9.,e]+)"', shifted, line)
            changed += count
    if not changed:
        sys.exit(f"FAIL: no setup table of {port} in {library}")
    with open(output, "w") as target:
        target.writelines(lines)
    print(f"{os.path.basename(output)}: {changed} rows of the setup tables of {port} moved by {shift:g} ps")


def liberty_gap(library, output, port):
    """Leaves out the port's setup group, so that its setup has no figure."""
    with open(library) as source:
        lines = source.readlines()
    kept = []
    group = []
    depth = 0
    inside_pin = False
    dropped = 0
    for line in lines:
        stripped = line.strip()
        if not group:
            if stripped.startswith(("bus(", "bus (")):
                inside_pin = False
            elif stripped.startswith(("pin(", "pin (")):
                inside_pin = stripped.split("(", 1)[1].split(")", 1)[0].strip('" ') == port
            if inside_pin and stripped.startswith("timing()"):
                group = [line]
                depth = line.count("{") - line.count("}")
                continue
            kept.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if any(re.match(r"\s*timing_type\s*:\s*setup_rising\s*;", entry) for entry in group):
                dropped += 1
            else:
                kept.extend(group)
            group = []
    if not dropped:
        sys.exit(f"FAIL: no setup group of {port} in {library}")
    with open(output, "w") as target:
        target.writelines(kept)
    print(f"{os.path.basename(output)}: the setup group of {port} left out")


def sdc_faults(constraints, folder, port):
    with open(constraints) as source:
        lines = source.readlines()
    pattern = re.compile(r"\[get_ports \{%s\}\]" % re.escape(port))

    misnamed = [pattern.sub("[get_ports {%s_misnamed}]" % port, line) if line.startswith("set_input_delay") else line
                for line in lines]
    if misnamed == lines:
        sys.exit(f"FAIL: no input delay on {port} in {constraints}")
    write(folder, "misnamed.sdc", misnamed, f"input delays of {port} name the port {port}_misnamed")

    output = next((re.search(r"\[get_ports \{(\S+)\}\]", line).group(1) for line in lines
                   if line.startswith("set_output_delay")), None)
    if output is None:
        sys.exit(f"FAIL: no output delay in {constraints}")
    dropped = [line for line in lines
               if not (line.startswith("set_output_delay") and f"[get_ports {{{output}}}]" in line)]
    write(folder, "unconstrained.sdc", dropped, f"output delays of {output} left out")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("lef_base")
    command.add_argument("lef")
    command.add_argument("def_file")
    command.add_argument("folder")
    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("folder")
    command = commands.add_parser("liberty")
    command.add_argument("library")
    command.add_argument("output")
    command.add_argument("--port", required=True)
    command.add_argument("--shift", type=float, default=20.0)
    command.add_argument("--drop", action="store_true", help="leave the setup group out instead")
    command = commands.add_parser("sdc")
    command.add_argument("constraints")
    command.add_argument("folder")
    command.add_argument("--port", required=True)
    arguments = parser.parse_args()

    if arguments.command == "lef_base":
        facing_bus(arguments.lef, arguments.def_file, arguments.folder)
    elif arguments.command == "lef":
        lef_faults(arguments.lef, arguments.folder)
    elif arguments.command == "liberty" and arguments.drop:
        liberty_gap(arguments.library, arguments.output, arguments.port)
    elif arguments.command == "liberty":
        liberty_fault(arguments.library, arguments.output, arguments.port, arguments.shift)
    else:
        sdc_faults(arguments.constraints, arguments.folder, arguments.port)


if __name__ == "__main__":
    main()
