"""LEF abstract of the block against its final DEF."""

import argparse
import sys

import layout_text


def format_rect(rect):
    return "({:g} {:g}) ({:g} {:g})".format(*rect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)

    try:
        settings = layout_text.read_settings(arguments.settings)
        top = settings.getvar("design_top")
        tech = layout_text.read_tech_layers(settings.getvar("tech_lef"))
        signal_low, signal_high = settings.getvar("signal_layers").split("-")
        supply_layer = settings.getvar("supply_top_layer")
        abstract = layout_text.read_abstract(arguments.lef)
        design = layout_text.read_def(arguments.def_file)
    except (layout_text.ParseError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        print("check_lef: FAILED")
        return 1
    except Exception as error:  # the settings run as Tcl
        print(f"FAIL: cannot read the settings: {error}")
        print("check_lef: FAILED")
        return 1

    routing = [name for name, layer in tech.items() if layer["type"] == "ROUTING"]
    signal_layers = routing[routing.index(signal_low):routing.index(signal_high) + 1]

    # Outline
    if abstract["name"] != top:
        fail(f"the macro is {abstract['name']}, not {top}")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    lef_width, lef_height = abstract["size"]
    half_unit = 0.5 / design["dbu"]
    if abs(lef_width - width) > half_unit or abs(lef_height - height) > half_unit:
        fail(f"SIZE {lef_width:g} BY {lef_height:g} differs from the die, {width:g} by {height:g} um")
    print(f"size: {lef_width:g} x {lef_height:g} um, die {width:g} x {height:g} um")

    # Signal pins: the same set as the DEF, each on its edge and layer
    def_pins = {pin["name"]: pin for pin in design["pins"]}
    lef_pins = abstract["pins"]
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in layout_text.SUPPLY_USES}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in layout_text.SUPPLY_USES}
    for name in sorted(def_signals - lef_signals):
        fail(f"{name} is a port of the DEF but not a pin of the LEF")
    for name in sorted(lef_signals - def_signals):
        fail(f"{name} is a pin of the LEF but not a port of the DEF")

    placed = {}
    misplaced = []
    for name in sorted(lef_signals & def_signals):
        pin, port = lef_pins[name], def_pins[name]
        if pin["direction"] != port["direction"]:
            misplaced.append(f"{name} is {pin['direction']} in the LEF and {port['direction']} in the DEF")
        wanted = layout_text.wanted_side(name)
        if wanted is None:
            misplaced.append(f"{name} has no specified edge")
            continue
        if len(pin["shapes"]) != 1:
            misplaced.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, rect = pin["shapes"][0]
        sides = layout_text.touched_sides(rect, lef_width, lef_height)
        if sides != [wanted]:
            where = " and ".join(sides) if sides else "no"
            misplaced.append(f"{name} touches {where} edge, not only the {wanted}")
        if rect[0] < -half_unit or rect[1] < -half_unit or rect[2] > lef_width + half_unit or rect[3] > lef_height + half_unit:
            misplaced.append(f"{name} reaches outside the outline")
        across = "HORIZONTAL" if wanted in ("west", "east") else "VERTICAL"
        if layer not in signal_layers:
            misplaced.append(f"{name} is on {layer}, outside the signal layers {signal_low}-{signal_high}")
        elif tech[layer]["direction"] != across:
            misplaced.append(f"{name} on the {wanted} edge is on {layer}, which runs {tech[layer]['direction'].lower()}")
        port_layers = {shape[0] for shape in port["shapes"]}
        if port_layers != {layer}:
            misplaced.append(f"{name} is on {layer} in the LEF and on {', '.join(sorted(port_layers))} in the DEF")
        elif len(port["shapes"]) == 1:
            port_rect = port["shapes"][0][1]
            port_rect = (port_rect[0] - x0, port_rect[1] - y0, port_rect[2] - x0, port_rect[3] - y0)
            if any(abs(a - b) > half_unit for a, b in zip(rect, port_rect)):
                misplaced.append(f"{name} lies at {format_rect(rect)} in the LEF and at {format_rect(port_rect)} in the DEF")
        placed[name] = (layer, rect)
    for message in misplaced:
        fail(message)
    print(f"signal pins: {len(lef_signals)} in the LEF, {len(def_signals)} in the DEF, {len(misplaced)} misplaced")

    # Through bus: each input bit faces its output bit
    pairs = [("bus_in_valid", "bus_out_valid")]
    bits = sorted(bit for base, bit in map(layout_text.bus_bit, lef_signals) if base == "bus_in_data")
    out_bits = sorted(bit for base, bit in map(layout_text.bus_bit, lef_signals) if base == "bus_out_data")
    if not bits or bits != out_bits:
        fail(f"bus_in_data has {len(bits)} bits and bus_out_data {len(out_bits)}, not the same bits")
    pairs += [(f"bus_in_data[{bit}]", f"bus_out_data[{bit}]") for bit in bits if bit in out_bits]
    unfaced = []
    for west, east in pairs:
        if west not in placed or east not in placed:
            unfaced.append(f"{west} or {east} is not placed on its edge")
            continue
        (west_layer, west_rect), (east_layer, east_rect) = placed[west], placed[east]
        if west_layer != east_layer or abs(west_rect[1] - east_rect[1]) > half_unit or abs(west_rect[3] - east_rect[3]) > half_unit:
            unfaced.append(f"{west} on {west_layer} at y {west_rect[1]:g}-{west_rect[3]:g} and {east} on {east_layer} "
                           f"at y {east_rect[1]:g}-{east_rect[3]:g} do not face")
    centres = [(placed[f"bus_in_data[{bit}]"][1][1] + placed[f"bus_in_data[{bit}]"][1][3]) / 2
               for bit in bits if f"bus_in_data[{bit}]" in placed]
    steps = [after - before for before, after in zip(centres, centres[1:])]
    in_order = len(centres) == len(bits) and (all(step > 0 for step in steps) or all(step < 0 for step in steps))
    for message in unfaced:
        fail(message)
    if not in_order:
        fail("bus_in_data is not in bit order along the west edge")
    print(f"through bus: {len(pairs)} pairs, {len(unfaced)} do not face, "
          f"bus_in_data {'in' if in_order else 'not in'} bit order")

    # Obstructions on every layer that the layout's wires and pins use
    used = set(design["wire_layers"]) | {layer for pin in design["pins"] for layer, _ in pin["shapes"]}
    unknown = used - set(routing)
    if unknown:
        fail(f"the DEF has wires on {', '.join(sorted(unknown))}, which are no routing layers")
    covered = {layer for layer, count in abstract["obstructions"].items() if count}
    bare = [layer for layer in routing if layer in used and layer not in covered]
    for layer in bare:
        fail(f"the layout has wires on {layer}, but the LEF has no obstruction there")
    print(f"obstructions: on {', '.join(layer for layer in routing if layer in covered)}; "
          f"the layout uses {', '.join(layer for layer in routing if layer in used)}")

    # Supply pins on the top supply layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None:
            fail(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            fail(f"{name} is USE {pin['use']}, not {use}")
        shapes = [rect for layer, rect in pin["shapes"] if layer == supply_layer]
        if not shapes:
            fail(f"{name} has no shape on {supply_layer}")
        print(f"{name}: {len(shapes)} shapes on {supply_layer}")

    for message in failures:
        print(f"FAIL: {message}")
    print("check_lef: " + ("FAILED" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
