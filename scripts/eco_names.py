#!/usr/bin/env python3
"""Copy a netlist with the register that the ECO holds in a spare flop and that flop paired by name.

With --to-spare the RTL's register in a resynthesized netlist takes the spare flop's name; with
--to-register the spare flop in the layout's netlist takes the register's name. Either way an
equivalence check pairs the two by name.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("insertion", help="the ECO's line: chain, predecessor, spare flop, cell")
parser.add_argument("register", help="the RTL's register, such as u_rebal.mv_abandon")
parser.add_argument("out")
direction = parser.add_mutually_exclusive_group(required=True)
direction.add_argument("--to-spare", action="store_true")
direction.add_argument("--to-register", action="store_true")
args = parser.parse_args()

fields = open(args.insertion).read().split()
if len(fields) != 4:
    sys.exit(f"eco_names: {args.insertion} must hold chain, predecessor, flop and cell")
spare = fields[2]
text = open(args.netlist).read()
if args.to_spare:
    pattern = re.compile(r"\\" + re.escape(args.register) + r"\$\S*(?=\s+\()")
    replacement = spare
else:
    pattern = re.compile(r"(?<=\s)" + re.escape(spare) + r"(?=\s+\()")
    replacement = "\\" + args.register + " "
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"eco_names: {len(found)} instances to rename in {args.netlist}, one expected")
text = pattern.sub(lambda match: replacement, text)
open(args.out, "w").write(text)
print(f"eco_names: {found[0].strip()} is named {replacement.strip()}")
