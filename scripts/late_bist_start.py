#!/usr/bin/env python3
"""Delay the synchronized BIST run level in a copy of rtl/colne_hte.sv by extra clk stages.

The copy starts every BIST run that many cycles later after the TAP update, which the bench's
BIST window must reject once the start falls past it.
"""
import re
import sys

source, target, stages = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

instance = re.search(r"sync_2ff #\(\.WIDTH\(1\)\) u_bist_run_sync \((.*?)\);\n", text, re.S)
if not instance or ".q   (bist_run)" not in instance.group(1):
    sys.exit("late_bist_start: u_bist_run_sync driving bist_run was not found")

delay = (
    f"  logic [{stages}:0] bist_run_late;\n\n"
    "  always_ff @(posedge clk) begin\n"
    f"    bist_run_late[{stages}:1] <= bist_run_late[{stages - 1}:0];\n"
    "  end\n\n"
    f"  assign bist_run = bist_run_late[{stages}];\n"
)
changed = instance.group(0).replace(".q   (bist_run)", ".q   (bist_run_late[0])")
text = text.replace(instance.group(0), changed + "\n" + delay, 1)
open(target, "w").write(text)
