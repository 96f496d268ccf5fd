"""Chip-side top around one instance of the block, each port wired to its pin."""

import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;\s*$")


def read_ports(netlist, module):
    """Port declarations of the module, in order, as (direction, range, name)."""
    try:
        with open(netlist) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    header = re.search(r"^\s*module\s+%s\s*\(([^;]*)\);" % re.escape(module), text, re.MULTILINE)
    if not header:
        sys.exit(f"FAIL: no module {module} in {netlist}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = []
    for line in text[header.end():].splitlines():
        match = DECLARATION.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, None if high is None else (int(high), int(low)), name))
        elif line.strip() or ports:
            break
    declared = [name for _, _, name in ports]
    if sorted(declared) != sorted(listed):
        missing = sorted(set(listed) ^ set(declared))
        sys.exit(f"FAIL: {netlist}: the ports of {module} and their declarations differ: {' '.join(missing[:10])}")
    return ports


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: wrapper.py NETLIST BLOCK TOP OUTPUT")
    netlist, block, top, output = sys.argv[1:]
    ports = read_ports(netlist, block)
    lines = [f"module {top} ({', '.join(name for _, _, name in ports)});"]
    for direction, bits, name in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {block} u_block (\n{connections});")
    lines.append("endmodule")
    with open(output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {block} in {output}")


if __name__ == "__main__":
    main()
