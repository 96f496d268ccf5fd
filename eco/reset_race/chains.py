#!/usr/bin/env python3
"""Chain file with the new flops of an ECO plan in their chains: chains.py IN OUT PLAN

A plan line "pin NEXT SI NET", where NET is the QN net of a new flop F ("cell F ..."
and "pin F QN NET"), or that net through new buffers, puts F in front of NEXT in
NEXT's chain."""

import sys

source, target, plan = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().splitlines()

new_cells, buffers, outputs, scan_inputs = set(), {}, {}, []
for line in open(plan):
    words = line.split()
    if words[:1] == ["cell"]:
        new_cells.add(words[1])
        if words[2].startswith("BUF"):
            buffers[words[1]] = {}
    elif words[:1] == ["pin"] and words[2] == "QN" and words[1] in new_cells:
        outputs[words[3]] = words[1]
    elif words[:1] == ["pin"] and words[1] in buffers:
        buffers[words[1]][words[2]] = words[3]
    elif words[:1] == ["pin"] and words[2] == "SI":
        scan_inputs.append((words[1], words[3]))

# A new buffer passes a new flop's output on
for pins in buffers.values():
    if pins.get("A") in outputs and "Y" in pins:
        outputs[pins["Y"]] = outputs[pins["A"]]
moves = [(outputs[net], following) for following, net in scan_inputs if net in outputs]
if not moves:
    sys.exit(f"FAIL: {plan} puts no new flop in a chain")

for flop, following in moves:
    listed = [line.strip() for line in lines if line.startswith("  ")]
    if flop in listed:
        sys.exit(f"FAIL: {flop} is in a chain of {source} already")
    if listed.count(following) != 1:
        sys.exit(f"FAIL: {following} is not in exactly one chain of {source}")

    # The chain's header gets the new length; each SDFH inverts
    position = next(number for number, line in enumerate(lines) if line.strip() == following)
    header = max(number for number in range(position) if lines[number].split()[:1] == ["chain"])
    words = lines[header].split()
    length = int(words[3]) + 1
    lines[header] = " ".join(words[:3] + [str(length), "inverted" if length % 2 else "true"])
    lines.insert(position, "  " + flop)
    print(f"chain {words[1]}: {flop} in front of {following}, {length} flops")
open(target, "w").write("\n".join(lines) + "\n")
