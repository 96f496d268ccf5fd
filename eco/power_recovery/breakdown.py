"""Power by group and by unit, from an instance power table and the register activity of an estimate."""

import argparse
import collections
import csv
import re
import sys

MACRO_PREFIX = "fake"
PHYSICAL = ("FILLER", "TAP", "PHY")
REPAIR_PREFIXES = ("rebuffer", "split", "remap", "load")
PORT_PREFIXES = ("input", "output")
IDLE_CLOCK_SHARE = 0.5
IDLE_DATA_PER_NS = 0.001
UNIT_NAMES = {
    "u_mac": "MAC array",
    "u_thru_bus": "through bus",
    "u_feat_buf": "feature line buffer",
    "u_cov_buf": "coverage line buffer",
    "u_scorer": "scorer",
    "u_weights": "weight banks",
    "u_layer1": "layer 1",
    "u_layer3": "layer 3",
    "u_rq1": "requantizer 1",
    "u_rq2": "requantizer 2",
    "u_rq3": "requantizer 3",
    "u_seq": "sequencer",
    "u_config": "configuration",
    "u_meas_delay": "measurement delay",
    "u_ahb": "AHB slave",
    "u_bridge": "configuration bridge",
}


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    """Rows of (instance, cell, internal, switching, leakage, total) in W.

    Takes the sign-off table (tab separated, with a header) or the text of
    report_power -instances, which names no cell."""
    rows = []
    try:
        with open(path) as source:
            first = source.readline()
            if first.startswith("instance\tcell\t"):
                for number, row in enumerate(csv.reader(source, delimiter="\t"), 2):
                    if len(row) != 6:
                        fail(f"{path}:{number}: expected six columns")
                    rows.append((row[0], row[1], *map(float, row[2:])))
            else:
                for number, line in enumerate([first] + source.readlines(), 1):
                    words = line.split()
                    if len(words) == 5 and re.fullmatch(r"[-+.0-9eE]+", words[0]):
                        rows.append((words[4].replace("\\", ""), "", *map(float, words[:4])))
                    elif words and re.fullmatch(r"[-+.0-9eE]+", words[0]):
                        fail(f"{path}:{number}: cannot parse: {line.strip()}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_registers(path):
    registers = {}
    try:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            for row in reader:
                registers[row["register"]] = (row["clock_source"], float(row["clock_toggles_per_ns"]),
                                              float(row["data_toggles_per_ns"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not registers:
        fail(f"{path} holds no register")
    return registers


def is_macro(name, cell):
    return cell.startswith(MACRO_PREFIX) or name.endswith("u_macro")


def group_of(name, cell, registers):
    if is_macro(name, cell):
        return "SRAMs"
    if name.startswith("clkbuf"):
        return "clock tree buffers and wires"
    if name in registers:
        return "free-running registers" if registers[name][0] == "port" else "registers behind clock gates"
    if cell.startswith("ICG") or name.endswith("u_icg"):
        return "clock gates"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith(PORT_PREFIXES):
        return "port buffers"
    return "logic"


def unit_of(name):
    unit = name.split(".")[0] if "." in name else "top level"
    return UNIT_NAMES.get(unit, unit)


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance power table")
    parser.add_argument("registers", help="registers.tsv of an estimate")
    parser.add_argument("--macro-mw", type=float, default=0.0, help="fixed SRAM power added to each macro instance")
    parser.add_argument("--clock-ghz", type=float, default=1.0 / 0.68, help="frequency of the core clock")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    registers = read_registers(arguments.registers)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0])
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0.0, 0, 0.0])
    found = 0
    for name, cell, internal, switching, leakage, total in rows:
        if name.startswith(PHYSICAL) or cell.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        group_name = group_of(name, cell, registers)
        group = groups[group_name]
        group[0] += 1
        group[1] += internal * 1e3
        group[2] += switching * 1e3
        group[3] += leakage * 1e3
        group[4] += total * 1e3
        if is_macro(name, cell):
            group[4] += arguments.macro_mw
            continue
        unit = units[unit_of(name) if "." in name else f"{group_name} (top level)"]
        unit[0] += 1
        unit[1] += total * 1e3
        if name in registers:
            found += 1
            source, clock_rate, data_rate = registers[name]
            group[5] += clock_rate
            group[6] += 1
            unit[2] += 1
            unit[3] += clock_rate
            unit[4] += data_rate
            # Clocked in most cycles while its input hardly ever moves
            if clock_rate > IDLE_CLOCK_SHARE * arguments.clock_ghz * 2 and data_rate < IDLE_DATA_PER_NS:
                unit[5] += 1
                unit[6] += total * 1e3
    if found < 0.99 * len(registers):
        fail(f"only {found} of {len(registers)} registers of the estimate are in the instance table")

    logic_total = sum(value[4] for key, value in groups.items() if key != "SRAMs")
    group_rows = []
    for key, value in sorted(groups.items(), key=lambda item: -item[1][4]):
        clock_rate = f"{value[5] / value[6]:.2f}" if value[6] else ""
        share = "" if key == "SRAMs" else f"{100 * value[4] / logic_total:.1f}"
        group_rows.append([key, value[0], f"{value[1]:.3f}", f"{value[2]:.3f}", f"{value[3]:.3f}", f"{value[4]:.3f}",
                           share, clock_rate])
    group_rows.append(["all but the SRAMs", sum(v[0] for k, v in groups.items() if k != "SRAMs"), "", "", "",
                       f"{logic_total:.3f}", "100.0", ""])
    table("By group", ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of logic",
                       "clock edges per ns"], group_rows)

    unit_rows = []
    for key, value in sorted(units.items(), key=lambda item: -item[1][1]):
        registers_here = value[2]
        unit_rows.append([key, value[0], f"{value[1]:.3f}", f"{100 * value[1] / logic_total:.1f}", registers_here,
                          f"{value[3] / registers_here:.2f}" if registers_here else "",
                          f"{value[4] / registers_here:.3f}" if registers_here else "",
                          value[5] if registers_here else "", f"{value[6]:.3f}" if registers_here else ""])
    table("By unit, SRAMs left out", ["unit", "cells", "total mW", "% of logic", "registers", "clock edges per ns",
                                      "data toggles per ns", "clocked idle", "their mW"], unit_rows)


if __name__ == "__main__":
    main()
