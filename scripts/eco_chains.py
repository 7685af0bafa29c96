#!/usr/bin/env python3
"""Write the chain file of the ECO layout: the base chains with the spare flop that the ECO stitched in."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="chain file of the layout before the ECO")
parser.add_argument("insertion", help="the ECO's line: chain, predecessor, spare flop, cell")
parser.add_argument("out")
args = parser.parse_args()

fields = open(args.insertion).read().split()
if len(fields) != 4:
    sys.exit(f"eco_chains: {args.insertion} must hold chain, predecessor, flop and cell")
chain, predecessor, flop, cell = int(fields[0]), fields[1], fields[2], fields[3]


def flip(polarity):
    return "-" if polarity == "+" else "+"


out = []
current = None
inserted = False
after = False
for line in open(args.base):
    line = line.rstrip("\n")
    if line.startswith("#"):
        out.append(line)
        continue
    words = line.split()
    if words[0] == "chain":
        current = int(words[1])
        if current == chain:
            words[4] = str(int(words[4]) + 1)
            words[5] = flip(words[5])
            header_index = len(out)
        out.append(" ".join(words))
        after = False
        continue
    if current != chain:
        out.append(line)
        continue
    position, instance, kind, clock, polarity = words
    if after:
        if position != "-":
            position = str(int(position) + 1)
        polarity = flip(polarity)
    out.append(f"  {position} {instance} {kind} {clock} {polarity}")
    if instance == predecessor:
        out.append(f"  {int(position) + 1} {flop} {cell} {clock} {flip(polarity)}")
        inserted = True
        after = True

if not inserted:
    sys.exit(f"eco_chains: {predecessor} is not in chain {chain} of {args.base}")
note = f"# The metal-only ECO stitched {flop} into chain {chain} after {predecessor} (scripts/eco_chains.py)."
comment_end = next(index for index, text in enumerate(out) if not text.startswith("#"))
out.insert(comment_end, note)
open(args.out, "w").write("\n".join(out) + "\n")
