#!/usr/bin/env python3
"""Check that the BIST configuration's power window lies inside the first BIST run."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("log")
arguments = parser.parse_args()

power = tomllib.load(open(arguments.config, "rb")).get("power", {})
if "from_ns" not in power or "to_ns" not in power:
    sys.exit(f"bist-power-window: {arguments.config} sets no power window")
window = (float(power["from_ns"]), float(power["to_ns"]))

# First run from the monitor's lines
changes = []
for line in open(arguments.log):
    match = re.match(r"BIST ACTIVE ([01]) at ([0-9.]+) ns$", line.strip())
    if match:
        changes.append((int(match.group(1)), float(match.group(2))))
starts = [time for level, time in changes if level == 1]
if not starts:
    sys.exit(f"bist-power-window: no BIST start in {arguments.log}")
ends = [time for level, time in changes if level == 0 and time > starts[0]]
if not ends:
    sys.exit(f"bist-power-window: the first BIST run in {arguments.log} does not end")
run = (starts[0], ends[0])

print(f"bist-power-window: first run {run[0]:.1f} to {run[1]:.1f} ns, window {window[0]:.1f} to {window[1]:.1f} ns")
if not run[0] <= window[0] < window[1] <= run[1]:
    sys.exit("bist-power-window: the window leaves the first BIST run")
print(f"bist-power-window: the window covers {100 * (window[1] - window[0]) / (run[1] - run[0]):.1f}% of the run")
