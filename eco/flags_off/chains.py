#!/usr/bin/env python3
"""Chain file with one flop added at the end of a chain: chains.py IN OUT CHAIN FLOP"""

import sys

source, target, chain_index, flop = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
lines = open(source).read().splitlines()

# Header of the chain
header = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["chain", str(chain_index)]:
        header = number
if header is None:
    sys.exit(f"FAIL: no chain {chain_index} in {source}")
if any(line.strip() == flop for line in lines):
    sys.exit(f"FAIL: {flop} is in a chain of {source} already")

# Its last flop, and the header with the new length; each SDFH inverts
end = header + 1
while end < len(lines) and lines[end].startswith("  "):
    end += 1
words = lines[header].split()
length = int(words[3]) + 1
if end - header - 1 != length - 1:
    sys.exit(f"FAIL: chain {chain_index} lists {end - header - 1} flops, its header {words[3]}")
lines[header] = " ".join(words[:3] + [str(length), "inverted" if length % 2 else "true"])
lines.insert(end, "  " + flop)
open(target, "w").write("\n".join(lines) + "\n")
print(f"chain {chain_index}: {flop} added as flop {length}")
