#!/usr/bin/env python3
"""Slack of the ECO layout against the layout before it, from two sign-off runs' timing facts.

Endpoints that a path through the ECO's nets can reach (its data nets, and the launch and capture
of the flops on a clock net that it rerouted) are the ECO's own; their slack is listed. Every other
endpoint must keep its slack in every mode, corner and check.
"""
import argparse
import collections
import glob
import os
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fake)")

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="sign-off output folder of the layout before the ECO")
parser.add_argument("--eco", required=True, help="sign-off output folder of the ECO layout")
parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--tolerance-ps", type=float, default=0.05,
                    help="loss of slack below which an endpoint counts as unchanged (the facts' rounding)")
parser.add_argument("--listed", type=int, default=5, help="ECO paths listed for each mode, corner and check")
args = parser.parse_args()

# NETLIST
text = open(args.netlist).read()
body = text[text.index(");") + 2:]
instances = {}
for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s+\((.*?)\);", body, re.S | re.M):
    cell, name, connections = match.groups()
    if cell in ("input", "output", "wire", "inout", "assign"):
        continue
    pins = {}
    for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
        pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
    instances[name.lstrip("\\")] = (cell, pins)
if len(instances) < 1000:
    sys.exit(f"eco_slack: {args.netlist} holds only {len(instances)} instances")

loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUTS:
            loads[net].append((name, pin))

eco_nets = [line.strip() for line in open(args.nets) if line.strip()]

# ENDPOINTS THAT A PATH THROUGH THE ECO'S NETS REACHES
affected = set()
seen = set()
frontier = []
for net in eco_nets:
    frontier.append(net)
    if net.startswith("clknet"):
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            for other_pin in pins:
                affected.add(f"{name}/{other_pin}")
            for out_pin in ("QN", "Q"):
                if out_pin in pins:
                    frontier.append(pins[out_pin])
while frontier:
    net = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if SEQUENTIAL.match(cell):
            affected.add(f"{name}/{pin}")
            continue
        for out_pin, out_net in pins.items():
            if out_pin in OUTPUTS:
                frontier.append(out_net)
    if not loads.get(net):
        affected.add(net)


# TIMING FACTS
def facts(folder):
    worst = {}
    paths = {}
    files = sorted(glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv")))
    for path in files:
        mode, corner = path.split(os.sep)[-3:-1]
        for line in open(path):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"eco_slack: unparsed line in {path}: {line.strip()}")
            _, side, check, _, slack, end, start = fields
            key = (mode, corner, check, end)
            value = float(slack) * 1000.0
            if key not in worst or value < worst[key]:
                worst[key] = value
                paths[key] = start
    return files, worst, paths


base_files, base, _ = facts(args.base)
eco_files, eco, eco_start = facts(args.eco)
if not base_files or not eco_files:
    sys.exit("eco_slack: no timing facts in " + (args.base if not base_files else args.eco))
base_runs = {tuple(path.split(os.sep)[-3:-1]) for path in base_files}
eco_runs = {tuple(path.split(os.sep)[-3:-1]) for path in eco_files}
if base_runs != eco_runs:
    sys.exit(f"eco_slack: the runs differ in modes and corners: {sorted(base_runs ^ eco_runs)}")

lost = []
own = collections.defaultdict(list)
for key, value in eco.items():
    mode, corner, check, end = key
    if end in affected or end.split("/")[0] in affected:
        own[(mode, corner, check)].append((value, end, eco_start[key], base.get(key)))
        continue
    if key in base and value < base[key] - args.tolerance_ps:
        lost.append((value - base[key], key, base[key], value))
new_ends = [key for key in eco if key not in base and key[3] not in affected and key[3].split("/")[0] not in affected]

lines = [f"Base: {args.base}", f"ECO: {args.eco}", f"ECO nets: {len(eco_nets)}, endpoints reached: {len(affected)}",
         f"Timing facts: {len(base_runs)} mode and corner runs, {len(eco)} endpoint checks", ""]
lines.append("Worst paths through the ECO's nets (slack in ps, 1.1 slack of the same endpoint):")
worst_own = None
for group in sorted(own):
    entries = sorted(own[group])
    lines.append(f"  {group[0]} {group[1]} {group[2]}: {len(entries)} endpoints")
    for value, end, start, before in entries[:args.listed]:
        before_text = f"{before:8.1f}" if before is not None else "     new"
        lines.append(f"    {value:8.1f} {before_text}  {start} -> {end}")
        if worst_own is None or value < worst_own[0]:
            worst_own = (value, group, start, end)
lines.append("")
lines.append(f"Other endpoints that lost more than {args.tolerance_ps} ps: {len(lost)}")
for delta, key, before, after in sorted(lost)[:20]:
    lines.append(f"  {key[0]} {key[1]} {key[2]} {key[3]}: {before:.2f} -> {after:.2f} ps")
if new_ends:
    lines.append(f"Endpoint checks in the ECO layout only, outside the ECO's reach: {len(new_ends)}")
passed = not lost and not new_ends and worst_own is not None and worst_own[0] >= 0.0
if worst_own is not None:
    lines.append(f"Worst ECO path: {worst_own[0]:.1f} ps in {' '.join(worst_own[1])}, {worst_own[2]} -> {worst_own[3]}")
lines.append("ECO SLACK PASSED" if passed else "ECO SLACK FAILED")
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
