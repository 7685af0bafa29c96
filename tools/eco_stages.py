#!/usr/bin/env python3
"""Copy the 2.0 synthesis stages with the TAP's six moved registers on the falling edge of tck.

The equivalence proof of the ECO layout walks from the patched RTL through these stages to the
routed netlist. The ECO netlist is the 2.0 netlist with those six registers clocked through an
inverter, so the 2.0 stages with the same change lead the proof; each step is still proved.
"""
import os
import re
import shutil
import sys

source, target = sys.argv[1:3]
REGISTER = re.compile(r"^\s*\\\$adff .*\.CLK_POLARITY\(1'h1\).*\.CLK\(tck\).*"
                      r"\.Q\(\\u_tap/(instruction_q \[[0-3]\]|scan_mode_q |bist_run_q )\)\);$")

if os.path.exists(target):
    shutil.rmtree(target)
shutil.copytree(source, target)
guided = []
for line in open(os.path.join(source, "hints.lec")):
    words = line.split()
    if len(words) == 4 and words[0] == "middle":
        guided.append(words[2])
if not guided:
    sys.exit(f"eco_stages: {source}/hints.lec names no stage")
for name in guided:
    lines = open(os.path.join(source, name)).read().split("\n")
    moved = 0
    for number, line in enumerate(lines):
        if REGISTER.match(line):
            lines[number] = line.replace(".CLK_POLARITY(1'h1)", ".CLK_POLARITY(1'h0)", 1)
            moved += 1
    if moved != 6:
        sys.exit(f"eco_stages: {name} has {moved} of the six TAP registers on the rising edge of tck")
    open(os.path.join(target, name), "w").write("\n".join(lines))
    print(f"eco_stages: {name}: six TAP registers moved to the falling edge")
