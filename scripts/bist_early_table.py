#!/usr/bin/env python3
"""Table of the release 2.1 early-start probe from its run logs and verdict files.

Each run's verdict file holds "caught LINE", "passed" or "none ...". A copy's start is counted
from the update in clk cycles, from the tck edge that it takes (shift -30 ns, exit1 -20 ns, rise
-10 ns, leave +10 ns) and its extra clk stages, with the clk period that the monitor measured.
A single start lands on the cycle below or above that figure, and the monitor's lines give the
cycles of the starts that it saw. A run fails the probe when it passes with a start before the
update, when "leave" passes test=bist, or when it has no verdict.
"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("table")
parser.add_argument("--copies", nargs="+", required=True)
parser.add_argument("--periods", nargs="+", required=True)
parser.add_argument("--tests", nargs="+", required=True)
arguments = parser.parse_args()

EDGE_NS = {"shift": -30.0, "exit1": -20.0, "rise": -10.0, "leave": 10.0}
START = re.compile(r"^BIST START: update after clk edge \d+, run level after edge \d+, start (-?\d+) cycles$")
PERIOD = re.compile(r"^BIST START: clk period ([0-9.]+) ns$")


def copy_edge(copy):
    variant, _, stages = copy.partition("_")
    if variant not in EDGE_NS:
        sys.exit(f"bist_early_table: unknown copy {copy}")
    return variant, EDGE_NS[variant], int(stages or 0)


# READ THE RUNS
runs = {}
measured_period = {}
for copy in arguments.copies:
    for period in arguments.periods:
        for test in arguments.tests:
            log = os.path.join(arguments.folder, copy, f"{test}-{period}.log")
            verdict_file = log + ".verdict"
            verdict = open(verdict_file).read().strip() if os.path.exists(verdict_file) else "none no verdict file"
            starts = []
            if os.path.exists(log):
                for line in open(log, errors="replace"):
                    line = line.rstrip("\n")
                    match = START.match(line)
                    if match:
                        starts.append(int(match.group(1)))
                    match = PERIOD.match(line)
                    if match:
                        measured_period.setdefault(period, set()).add(match.group(1))
            runs[copy, period, test] = (log, verdict, starts)

clock = {}
for period in arguments.periods:
    seen = measured_period.get(period, set())
    if len(seen) != 1:
        sys.exit(f"bist_early_table: clk period at {period} ns not measured once and alike: {sorted(seen)}")
    clock[period] = float(seen.pop())

# JUDGE EACH RUN
rows = []
problems = []
for copy in arguments.copies:
    variant, edge_ns, stages = copy_edge(copy)
    for period in arguments.periods:
        start = edge_ns / clock[period] + stages
        for test in arguments.tests:
            log, verdict, starts = runs[copy, period, test]
            kind, _, rest = verdict.partition(" ")
            measured = f"{min(starts)} to {max(starts)} ({len(starts)})" if starts else "-"
            failure = ""
            if kind == "caught":
                result = "caught" if start < 0 or variant == "leave" else "failed, not early"
                failure = rest
            elif kind == "passed" and not starts:
                result = "no verdict"
                problems.append(f"{copy}, test={test}, {period} ns: passed with no start reported ({log})")
            elif kind == "passed" and min(starts) < 0:
                result = "NOT CAUGHT"
                problems.append(f"{copy}, test={test}, {period} ns: passed with a start {min(starts)} cycles from the update")
            elif kind == "passed" and variant == "leave" and test == "bist":
                result = "NOT CAUGHT"
                problems.append(f"{copy}, test={test}, {period} ns: a start at release 2.0's edge passed")
            elif kind == "passed":
                result = "passed, no early start" if start < 0 else "passed, not early"
            else:
                result = "no verdict"
                problems.append(f"{copy}, test={test}, {period} ns: {verdict} ({log})")
            rows.append((copy, f"{float(period) * 1000:.0f}", f"{start:+.2f}", test, result, measured, failure))

# TABLE
header = ("copy", "ps", "start", "test", "result", "starts seen", "first failure")
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header) - 1)]
lines = [f"clk period measured by the monitor: " + ", ".join(f"{clock[p]} ns at {p} ns" for p in arguments.periods)]
lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)) + "  " + header[-1])
for row in rows:
    lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, widths)) + "  " + row[-1])
open(arguments.table, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

for problem in problems:
    print(f"bist-early-probe: {problem}")
caught = sum(1 for row in rows if row[4] == "caught")
print(f"bist-early-probe: {caught} of {len(rows)} runs caught, {len(problems)} problems, table in {arguments.table}")
sys.exit(1 if problems else 0)
