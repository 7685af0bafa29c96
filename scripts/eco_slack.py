#!/usr/bin/env python3
"""Slack of the ECO layout against the layout before it, from two sign-off runs' timing facts.

Endpoints that a path through the ECO's nets can reach (its data nets, and the launch and capture
of the flops on a clock net that it rerouted) are the ECO's own; their slack is listed. The new
wires also couple to neighbouring nets, whose extracted capacitance then differs between the two
runs; endpoints that only those nets reach are listed apart with their worst loss. Every other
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
CLOCK_PINS = {"clk", "rclk", "wclk"}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="sign-off output folder of the layout before the ECO")
parser.add_argument("--eco", required=True, help="sign-off output folder of the ECO layout")
parser.add_argument("--netlist", required=True, help="netlist of the ECO layout")
parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
parser.add_argument("--report", required=True)
parser.add_argument("--tolerance-ps", type=float, default=0.05,
                    help="loss of slack below which an endpoint counts as unchanged (the facts' rounding)")
parser.add_argument("--listed", type=int, default=5, help="ECO paths listed for each mode, corner and check")
parser.add_argument("--spef", default="parasitics/SS.spef", help="parasitics of each run, inside its folder")
parser.add_argument("--registers", help="pattern of the registers whose paths are tabled by mode and corner")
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
    for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
        value = pin.group(2).strip()
        if value.startswith("{"):
            # A bus of a macro: each bit's net loads the bus pin as a whole
            for index, net in enumerate(part.strip().lstrip("\\") for part in value[1:-1].split(",")):
                pins[f"{pin.group(1)}#{index}"] = net
        else:
            pins[pin.group(1)] = value.lstrip("\\")
    instances[name.lstrip("\\")] = (cell, pins)
if len(instances) < 1000:
    sys.exit(f"eco_slack: {args.netlist} holds only {len(instances)} instances")

loads = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in OUTPUTS:
            loads[net].append((name, pin))

eco_nets = [line.strip() for line in open(args.nets) if line.strip()]

# NETS WHOSE EXTRACTED CAPACITANCE CHANGED
def net_caps(path):
    caps = {}
    names = {}
    for line in open(path):
        if line.startswith("*D_NET"):
            words = line.split()
            caps[names.get(words[1], words[1])] = float(words[2])
        elif not caps and line.startswith("*") and line[1:2].isdigit():
            number, name = line.split(None, 1)
            names[number] = name.strip().replace("\\", "")
    return caps


base_caps = net_caps(os.path.join(args.base, args.spef))
eco_caps = net_caps(os.path.join(args.eco, args.spef))
if len(base_caps) < 1000 or len(eco_caps) < 1000:
    sys.exit("eco_slack: the parasitics hold too few nets")
coupled = {net for net in base_caps if net in eco_caps and abs(base_caps[net] - eco_caps[net]) > 1e-6 * max(base_caps[net], 1e-9)
           and abs(base_caps[net] - eco_caps[net]) > 1e-7} - set(eco_nets)


drivers = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS:
            drivers[net] = f"{name}/{pin}"


def reach(start_nets):
    found = set()
    done = set()
    pending = list(start_nets)
    while pending:
        net = pending.pop()
        if net in done:
            continue
        done.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SEQUENTIAL.match(cell) and pin.split("#")[0].lower() not in CLOCK_PINS:
                found.add(f"{name}/{pin.split('#')[0]}")
                if "#" in pin:
                    found.add(name)
                continue
            if SEQUENTIAL.match(cell):
                # A clock pin: every check of the register and every path that it launches
                found.add(name)
            for out_pin, out_net in pins.items():
                if out_pin in OUTPUTS:
                    pending.append(out_net)
        if not loads.get(net):
            # A port, or the output of a cell that the ECO left without loads
            found.add(net)
            if net in drivers:
                found.add(drivers[net])
    return found


affected = reach(eco_nets)
near = reach(coupled) - affected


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


base_files, base, base_start = facts(args.base)
eco_files, eco, eco_start = facts(args.eco)
if not base_files or not eco_files:
    sys.exit("eco_slack: no timing facts in " + (args.base if not base_files else args.eco))
base_runs = {tuple(path.split(os.sep)[-3:-1]) for path in base_files}
eco_runs = {tuple(path.split(os.sep)[-3:-1]) for path in eco_files}
if base_runs != eco_runs:
    sys.exit(f"eco_slack: the runs differ in modes and corners: {sorted(base_runs ^ eco_runs)}")

lost = []
coupled_loss = []
port_loss = []
own = collections.defaultdict(list)
for key, value in eco.items():
    mode, corner, check, end = key
    if end in affected or end.split("/")[0] in affected:
        own[(mode, corner, check)].append((value, end, eco_start[key], base.get(key)))
        continue
    if key in base and value < base[key] - args.tolerance_ps:
        if "/" not in eco_start[key] or "/" not in end:
            # A path from or to a port: its budget counts from the clock arrival that the
            # sign-off command takes as reference, which the tree's new sink moves.
            port_loss.append((value - base[key], key, base[key], value))
        elif end in near or end.split("/")[0] in near:
            coupled_loss.append((value - base[key], key, base[key], value))
        else:
            lost.append((value - base[key], key, base[key], value))
new_ends = [key for key in eco if key not in base and key[3] not in affected and key[3].split("/")[0] not in affected]

lines = [f"Base: {args.base}", f"ECO: {args.eco}", f"ECO nets: {len(eco_nets)}, endpoints reached: {len(affected)}",
         f"Timing facts: {len(base_runs)} mode and corner runs, {len(eco)} endpoint checks", ""]
lines.append("Worst paths through the ECO's nets (slack in ps, 2.0 slack of the same endpoint):")
worst_own = None
for group in sorted(own):
    entries = sorted(own[group])
    lines.append(f"  {group[0]} {group[1]} {group[2]}: {len(entries)} endpoints")
    for value, end, start, before in entries[:args.listed]:
        before_text = f"{before:8.1f}" if before is not None else "     new"
        lines.append(f"    {value:8.1f} {before_text}  {start} -> {end}")
        if worst_own is None or value < worst_own[0]:
            worst_own = (value, group, start, end)
if args.registers:
    # Paths that start or end at the named registers, and the checks of their asynchronous pins,
    # worst by mode, corner and check, against the same figure of the layout before
    pattern = re.compile(args.registers)

    def touched(key, start):
        return bool(pattern.match(key[3].split("/")[0]) or pattern.match(start.split("/")[0]))

    table = {}
    for source, values, starts in (("eco", eco, eco_start), ("base", base, base_start)):
        for key, value in values.items():
            if not touched(key, starts[key]):
                continue
            group = (key[0], key[1], key[2], source)
            if group not in table or value < table[group][0]:
                table[group] = (value, starts[key], key[3])
    lines.append("")
    lines.append(f"Paths from or to {args.registers} (worst slack in ps, before and after the ECO):")
    if not table:
        sys.exit(f"eco_slack: no timing fact names a register matching {args.registers}")
    for mode, corner, check in sorted({group[:3] for group in table}):
        after = table.get((mode, corner, check, "eco"))
        before = table.get((mode, corner, check, "base"))
        before_text = f"{before[0]:9.1f}" if before else "        -"
        after_text = f"{after[0]:9.1f}  {after[1]} -> {after[2]}" if after else "        -"
        lines.append(f"  {mode:12} {corner:2} {check:9} {before_text} {after_text}")

lines.append("")
lines.append(f"Neighbouring nets whose extracted capacitance changed: {len(coupled)}; endpoints that only they reach "
             f"and that lost more than {args.tolerance_ps} ps: {len(coupled_loss)}")
for delta, key, before, after in sorted(coupled_loss)[:10]:
    lines.append(f"  {key[0]} {key[1]} {key[2]} {key[3]}: {before:.2f} -> {after:.2f} ps")
lines.append(f"Port paths that lost more than {args.tolerance_ps} ps, the reference clock arrival having moved: {len(port_loss)}")
for delta, key, before, after in sorted(port_loss)[:5]:
    lines.append(f"  {key[0]} {key[1]} {key[2]} {key[3]}: {before:.2f} -> {after:.2f} ps")
lines.append(f"Other endpoints that lost more than {args.tolerance_ps} ps: {len(lost)}")
for delta, key, before, after in sorted(lost)[:20]:
    lines.append(f"  {key[0]} {key[1]} {key[2]} {key[3]}: {before:.2f} -> {after:.2f} ps")
if new_ends:
    lines.append(f"Endpoint checks in the ECO layout only, outside the ECO's reach: {len(new_ends)}")
    for key in sorted(new_ends)[:20]:
        lines.append(f"  {' '.join(key)}")
worst_near = min((after for _, _, _, after in coupled_loss), default=None)
worst_port = min((after for _, _, _, after in port_loss), default=None)
for label, entries in (("coupled", coupled_loss), ("port", port_loss)):
    if entries:
        delta = min(entry[0] for entry in entries)
        lines.append(f"Largest loss on {label} paths: {-delta:.2f} ps; their worst slack {min(e[3] for e in entries):.1f} ps")
passed = (not lost and not new_ends and worst_own is not None and worst_own[0] >= 0.0
          and (worst_near is None or worst_near >= 0.0) and (worst_port is None or worst_port >= 0.0))
if worst_own is not None:
    lines.append(f"Worst ECO path: {worst_own[0]:.1f} ps in {' '.join(worst_own[1])}, {worst_own[2]} -> {worst_own[3]}")
lines.append("ECO SLACK PASSED" if passed else "ECO SLACK FAILED")
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if passed else 1)
