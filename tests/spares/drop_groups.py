#!/usr/bin/env python3
"""Writes a copy of a DEF without some spare groups: their components, their pins
in NETS, and the nets left with no pins. A bad input for eco/spares/check_spares.py.

Usage: drop_groups.py DEF OUT (--every K | --groups g03,g07,...)
  --every K    drops every K-th group in name order (the K-th, the 2K-th, ...)
  --groups     drops the groups named (gNN as in spare_gNN_<role>)
"""

import argparse
import re
import sys

SPARE_NAME = re.compile(r"spare_g(\d{2,})_\S+\Z")
NET_HEAD_END = re.compile(r"\s\+\s+(?!SYNTHESIZED\b)[A-Z]")
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def group_of(name):
    match = SPARE_NAME.match(name)
    return "g" + match.group(1) if match else None


def find_section(text, name):
    head = re.compile(r"^[ \t]*" + name + r"[ \t]+(\d+)[ \t]*;", re.M).search(text)
    end = re.compile(r"^[ \t]*END[ \t]+" + name + r"\b", re.M).search(text, head.end()) if head else None
    if not end:
        sys.exit(f"drop_groups: no {name} section in the DEF")
    return head, end


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="OUT")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--every", type=int, metavar="K", help="drop every K-th group in name order")
    choice.add_argument("--groups", help="comma-separated groups to drop, e.g. g03,g07")
    args = parser.parse_args()
    text = open(args.def_file, encoding="utf-8", errors="replace").read()

    comp_head, comp_end = find_section(text, "COMPONENTS")
    chunks = text[comp_head.end():comp_end.start()].split(";")
    groups = set()
    for chunk in chunks[:-1]:
        tok = chunk.split(None, 2)
        if len(tok) > 1 and tok[0] == "-" and group_of(tok[1]):
            groups.add(group_of(tok[1]))
    ordered = sorted(groups, key=lambda g: (int(g[1:]), g))
    if not ordered:
        sys.exit("drop_groups: the DEF has no spare groups")
    if args.every is not None:
        if args.every < 1:
            sys.exit("drop_groups: --every needs K of 1 or more")
        dropped = set(ordered[args.every - 1::args.every])
    else:
        dropped = {g.strip() for g in args.groups.split(",") if g.strip()}
        missing = sorted(dropped - groups)
        if missing:
            sys.exit(f"drop_groups: no such groups in the DEF: {', '.join(missing)}")
    if not dropped:
        sys.exit("drop_groups: no group to drop")

    kept = []
    gone = set()
    for chunk in chunks[:-1]:
        tok = chunk.split(None, 2)
        if len(tok) > 1 and tok[0] == "-" and group_of(tok[1]) in dropped:
            gone.add(tok[1])
        else:
            kept.append(chunk)
    count = sum(1 for chunk in kept if chunk.split(None, 1)[:1] == ["-"])
    components = f"COMPONENTS {count} ;" + "".join(chunk + ";" for chunk in kept) + chunks[-1]

    net_head, net_end = find_section(text, "NETS")
    chunks = text[net_head.end():net_end.start()].split(";")
    kept = []
    nets_dropped = pins_dropped = 0
    for chunk in chunks[:-1]:
        end = NET_HEAD_END.search(chunk)
        cut = end.start() if end else len(chunk)
        head = chunk[:cut]
        if "spare_g" in head:
            pins = NET_PIN.findall(head)
            left = [pin for pin in pins if pin[0] not in gone]
            if len(left) < len(pins):
                pins_dropped += len(pins) - len(left)
                if not left:
                    nets_dropped += 1
                    continue
                head = NET_PIN.sub(lambda m: "" if m.group(1) in gone else m.group(0), head)
                lines = head.split("\n")
                head = "\n".join(line[:len(line) - len(line.lstrip())] + " ".join(line.split())
                                 for number, line in enumerate(lines) if number == 0 or line.strip())
                chunk = head + chunk[cut:]
        kept.append(chunk)
    count = sum(1 for chunk in kept if chunk.split(None, 1)[:1] == ["-"])
    nets = f"NETS {count} ;" + "".join(chunk + ";" for chunk in kept) + chunks[-1]

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text[:comp_head.start()])
        handle.write(comp_head.group(0)[:len(comp_head.group(0)) - len(comp_head.group(0).lstrip())])
        handle.write(components)
        handle.write(text[comp_end.start():net_head.start()])
        handle.write(net_head.group(0)[:len(net_head.group(0)) - len(net_head.group(0).lstrip())])
        handle.write(nets)
        handle.write(text[net_end.start():])
    shown = sorted(dropped, key=lambda g: (int(g[1:]), g))
    print(f"drop_groups: dropped {len(dropped)} of {len(ordered)} groups ({', '.join(shown)}): "
          f"{len(gone)} components, {pins_dropped} net pins, {nets_dropped} nets; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
