#!/usr/bin/env python3
"""Copy the wiring of the ECO's nets from the routing session's DEF into the layout's DEF."""
import argparse
import re
import sys


def net_entries(lines):
    """Map each regular net's name to the (first, last) line numbers of its entry."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None and line.lstrip().startswith("- "):
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number)
            start = None
    return entries


parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF with the ECO's connections and no wires on its nets")
parser.add_argument("routed", help="DEF of the routing session")
parser.add_argument("nets", help="list of the ECO's nets")
parser.add_argument("out")
args = parser.parse_args()

layout = open(args.layout).read().split("\n")
routed = open(args.routed).read().split("\n")
names = [line.strip() for line in open(args.nets) if line.strip()]
layout_entries = net_entries(layout)
routed_entries = net_entries(routed)


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


replacement = {}
for name in names:
    key = name if name in layout_entries else def_name(name)
    if key not in layout_entries:
        sys.exit(f"splice: net {name} is not in {args.layout}")
    if key not in routed_entries:
        sys.exit(f"splice: net {name} is not a regular net of {args.routed}")
    first, last = routed_entries[key]
    entry = routed[first:last + 1]
    text = " ".join(entry)
    pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
    if pins > 1 and "ROUTED" not in text:
        sys.exit(f"splice: net {name} has {pins} pins and no wiring in {args.routed}")
    replacement[layout_entries[key][0]] = (layout_entries[key][1], entry)

out = []
number = 0
while number < len(layout):
    if number in replacement:
        last, entry = replacement[number]
        out.extend(entry)
        number = last + 1
        continue
    out.append(layout[number])
    number += 1
open(args.out, "w").write("\n".join(out))
print(f"splice: wiring of {len(replacement)} nets copied")
