#!/usr/bin/env python3
"""Write the hand-off power table from sign-off power runs of the final layout.

The functional and BIST figures and the leakage at each corner are sign-off's own, read from the
report of each run. The scan modes have no workload of their own, so their power at 100 MHz is an
estimate scaled from the functional run, with the basis written beside it.
"""
import argparse
import json
import sys

SCAN_MHZ = 100.0
CORE_MHZ = 1000.0 / 0.75
# Macro clock pins (16 entry, 4 count read, 4 count write) and their Liberty energy per cycle (pJ)
MACRO_CLOCK_PINS = 24
MACRO_CLOCK_PJ = 2 * 1.345
# In shift every scan flop's output follows its chain, far more often than in the workload
SHIFT_ACTIVITY_FACTOR = 2.0


def figures(path, keys):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"power-table: {path} can't be read ({error})")
    found = report.get("figures", {})
    missing = [key for key in keys if key not in found]
    if missing:
        sys.exit(f"power-table: {path} has no {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        sys.exit(f"power-table: the power check of {path} did not run or did not pass")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--func", required=True, help="report.json of the whole sign-off (workload, TT)")
parser.add_argument("--bist", required=True, help="report.json of the BIST configuration's power run")
parser.add_argument("--leakage", nargs=3, required=True, metavar=("SS", "TT", "FF"),
                    help="report.json of the power runs at SS, TT and FF")
parser.add_argument("--limits", required=True, help="the limits file with [power] macro_mw")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"]
func = figures(arguments.func, keys)
bist = figures(arguments.bist, keys)
leakage = [figures(path, ["leakage_power_mw"])["leakage_power_mw"] for path in arguments.leakage]

try:
    import tomllib
    macro_mw = tomllib.load(open(arguments.limits, "rb"))["power"]["macro_mw"]
except (OSError, KeyError, ValueError) as error:
    sys.exit(f"power-table: no [power] macro_mw in {arguments.limits} ({error})")
fixed_mw = 16 * macro_mw["fakeram_256x128"] + 4 * macro_mw["fakeregfile_64x64"]

# SCAN ESTIMATE
# Energy per cycle of the workload's tree, flops and logic, with the flops and logic scaled for
# the shift's activity; every macro clock runs (the gates are test-enabled), the fixed macro
# figure follows the clock, and leakage stays.
per_cycle_pj = (func["clock_power_mw"] + SHIFT_ACTIVITY_FACTOR * (func["sequential_power_mw"] + func["combinational_power_mw"])) \
    / CORE_MHZ * 1000.0
scan_mw = per_cycle_pj * SCAN_MHZ / 1000.0 + MACRO_CLOCK_PINS * MACRO_CLOCK_PJ * SCAN_MHZ / 1000.0 \
    + fixed_mw * SCAN_MHZ / CORE_MHZ + func["leakage_power_mw"]

lines = [
    "Colne-HTE power at the final layout (mW)",
    "",
    f"{'Mode':<14} {'Corner':<7} {'Clock':>9} {'Power':>8}  Source",
    f"{'func':<14} {'TT':<7} {'1333 MHz':>9} {func['power_mw']:8.2f}  sign-off power, workload run ({arguments.func})",
    f"{'bist':<14} {'TT':<7} {'1333 MHz':>9} {bist['power_mw']:8.2f}  sign-off power, first BIST run of test=bist ({arguments.bist})",
    f"{'scan_shift':<14} {'TT':<7} {'100 MHz':>9} {scan_mw:8.2f}  estimate: workload energy a cycle with flops and logic x{SHIFT_ACTIVITY_FACTOR:.0f}, every macro clock running, fixed macro figure scaled with the clock",
    f"{'scan_capture':<14} {'TT':<7} {'100 MHz':>9} {scan_mw:8.2f}  estimate: taken as scan_shift, since the shift cycles between the capture pulses set the rate",
    "",
    f"{'Leakage':<14} {'Corner':<7} {'':>9} {'Power':>8}  Source",
]
for corner, value, path in zip(("SS", "TT", "FF"), leakage, arguments.leakage):
    lines.append(f"{'all cells':<14} {corner:<7} {'':>9} {value:8.3f}  sign-off power at {corner} ({path})")
lines += [
    "",
    f"The modes' power includes the specification's fixed macro figure ({fixed_mw:.2f} mW at 1333 MHz), and the",
    "macros' power rests on their typical-only Liberty, so every figure is an estimate.",
]
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
