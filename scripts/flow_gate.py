#!/usr/bin/env python3
"""Hold the flow's last routed run to zero router violations, no negative slack and a global
route with no gcell edge over its reserve, unless signoff/pending lists the miss."""
import json
import pathlib
import sys

logs = pathlib.Path("build/flow/orfs/logs/asap7/colne_hte/base")
reports = pathlib.Path("build/flow/orfs/reports/asap7/colne_hte/base")
pending_file = pathlib.Path("signoff/pending")


def metrics(name):
    path = logs / name
    if not path.exists():
        sys.exit(f"flow gate: {path} is missing, so the flow did not reach that stage")
    return json.loads(path.read_text())


def number(table, key):
    if key not in table:
        sys.exit(f"flow gate: {key} is not in the flow's metrics")
    return float(table[key])


pending = []
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(prefix):
    return any(key.startswith(prefix) for key in pending)


def congested_edges():
    # The global route's last congestion report, after its repairs, lists every gcell edge
    # over the reserve as one violation.
    path = reports / "congestion_post_recover_power.rpt"
    if not path.exists():
        sys.exit(f"flow gate: {path} is missing, so the global route wrote no congestion report")
    text = path.read_text()
    count = text.count("violation type:")
    if count != text.count("bbox ="):
        sys.exit(f"flow gate: {path} has entries that could not be read")
    return count


route = metrics("5_2_route.json")
final = metrics("6_report.json")
figures = {
    "router violations": (number(route, "detailedroute__route__drc_errors"), "colne_hte_1333:routing"),
    "global route edges over the reserve": (congested_edges(), "grt/reserve"),
    "setup worst slack (ps)": (number(final, "finish__timing__setup__ws"), "colne_hte_1333:slack:setup"),
    "hold worst slack (ps)": (number(final, "finish__timing__hold__ws"), "colne_hte_1333:slack:hold"),
}

failed = 0
for name, (value, key) in figures.items():
    bad = value > 0 if name in ("router violations", "global route edges over the reserve") else value < 0
    if not bad:
        verdict = "ok"
    elif listed(key):
        verdict = "miss, listed in signoff/pending"
    else:
        verdict = "MISS, not listed in signoff/pending"
        failed += 1
    print(f"flow gate: {name} {value:g}: {verdict}")
sys.exit(1 if failed else 0)
