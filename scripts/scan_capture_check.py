#!/usr/bin/env python3
"""Compare the netlist's scan unloads with the patterns' expected unloads and judge the capture runs."""
import argparse
import os
import re
import sys

from scan_capture_gen import read_chains

DETAIL_LINES = 8


def read_unloads(path, chains, shifts):
    unloads = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] != ["unload"]:
                continue
            if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != shifts:
                raise ValueError(f"{path}: unreadable unload line")
            unloads[int(fields[1])] = fields[2]
    if sorted(unloads) != list(range(chains)):
        raise ValueError(f"{path}: unloads of {len(unloads)} chains, expected {chains}")
    return unloads


def read_pattern(path, chains):
    header = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("pattern", "capture", "chains", "shifts"):
                header[fields[0]] = fields[1]
    if set(header) != {"pattern", "capture", "chains", "shifts"} or int(header["chains"]) != chains:
        raise ValueError(f"{path}: incomplete pattern header")
    return header, read_unloads(path, chains, int(header["shifts"]))


def flop_name(chains, chain, sample):
    flops = chains[chain]["flops"]
    return flops[len(flops) - 1 - sample]["instance"]


def compare(chains, expected, actual):
    """Mismatching (chain, sample) pairs and the count of flops compared."""
    compared = 0
    mismatches = []
    for chain in chains:
        index = chain["index"]
        for sample in range(chain["length"]):
            want = expected[index][sample]
            got = actual[index][sample]
            compared += 1
            if want not in "01" or got != want:
                mismatches.append((index, sample, want, got))
    return compared, mismatches


def details(chains, mismatches):
    return [f"  chain {chain} unload {sample}: {flop_name(chains, chain, sample)} expected {want}, got {got}"
            for chain, sample, want, got in mismatches[:DETAIL_LINES]]


def differences(chains, first, second):
    return [flop_name(chains, chain["index"], sample) for chain in chains for sample in range(chain["length"])
            if first[chain["index"]][sample] != second[chain["index"]][sample]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--log", required=True, help="log of the final netlist simulation")
    parser.add_argument("--fault-log", required=True, help="log of the fault netlist simulation")
    parser.add_argument("--unobserved", action="append", default=[], metavar="KIND",
                        help="fault that the layout is known to miss: the check then requires that it changes "
                             "no flop of the unload while the RTL reference sees it, and fails if it is observed")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    problems = []
    lines = []

    jobs = []
    for file_name, log_path in (("netlist_jobs.txt", args.log), ("fault_jobs.txt", args.fault_log)):
        entries = []
        with open(os.path.join(args.run, file_name)) as handle:
            for line in handle:
                pattern, skew, fault, result = line.split()
                entries.append((pattern, int(skew), fault, result))
        log = open(log_path).read() if os.path.exists(log_path) else ""
        applied = re.search(r"^SCAN CAPTURE APPLIED (\d+)$", log, re.M)
        if not entries or not applied or int(applied.group(1)) != len(entries):
            problems.append(f"the simulation did not apply all {len(entries)} jobs of {file_name} (see {log_path})")
        jobs += entries
    sites = {}
    with open(os.path.join(args.run, "fault_sites.txt")) as handle:
        for line in handle:
            fields = line.split()
            sites[fields[0]] = fields
    for kind in args.unobserved:
        if kind not in sites:
            problems.append(f"the expected miss {kind} is no fault of this run")
    selection = {}
    with open(os.path.join(args.run, "l5_selection.txt")) as handle:
        for line in handle:
            kind, active, masked = line.split()
            selection[kind] = (active, masked)

    # COMPARISON
    # The faulty patterns of an expected miss mismatch by design and are judged with the faults.
    excused = {f"l5_{kind}_fault" for kind in args.unobserved}
    excused |= {f"l5_{kind}_bist" for kind in args.unobserved if sites.get(kind, [None, None])[1] == "pin"}
    responses = {}
    for pattern, skew, fault, result in jobs:
        try:
            header, expected = read_pattern(pattern, len(chains))
            actual = read_unloads(os.path.join(args.run, "netlist", result + ".unload"), len(chains),
                                  int(header["shifts"]))
        except (OSError, ValueError) as error:
            problems.append(f"{result}: {error}")
            lines.append(f"{result}: no result")
            continue
        compared, mismatches = compare(chains, expected, actual)
        responses[result] = (header, expected, actual, compared, mismatches)
        if mismatches and result not in excused:
            problems.append(f"{result}: {len(mismatches)} mismatches")

    for pattern, skew, fault, result in jobs:
        if result not in responses:
            continue
        header, expected, actual, compared, mismatches = responses[result]
        name = header["pattern"]
        clock = header["capture"]
        if result.startswith("l5_"):
            continue
        if skew == 0:
            lines.append(f"Capture {name}: clock {clock}, {compared} flops compared, {len(mismatches)} mismatches")
        else:
            nominal = responses.get(f"{name}_skew0")
            same = nominal is not None and nominal[2] == actual
            if not same:
                problems.append(f"{result}: unload differs from the run without skew")
            lines.append(f"S5 {name}: clock {clock}, other clocks and scan_en {skew:+d} ps, {compared} flops "
                         f"compared, {len(mismatches)} mismatches, unload "
                         f"{'equal to' if same else 'DIFFERENT from'} the run without skew")
        lines += details(chains, mismatches)

    # STUCK FAULTS
    # A fault that the caller expects the layout to miss must change no flop of the netlist's
    # unload while the reference sees it, so its faulty pattern mismatches exactly there.
    missed = []
    for kind, fields in sites.items():
        place, wrapper, signal, pin, stuck, forces, gate, _cell, _select, structural = fields[1:11]
        expected_miss = kind in args.unobserved
        pairs = [("active", f"l5_{kind}_good", f"l5_{kind}_fault")]
        if place == "pin":
            pairs.append(("BIST", f"l5_{kind}_bist_good", f"l5_{kind}_bist"))
        results = [responses.get(name) for _label, good, faulty in pairs for name in (good, faulty)]
        bist = responses.get(f"l5_{kind}_bist")
        if None in results or bist is None:
            problems.append(f"L5 {kind}: no result")
            lines.append(f"L5 {kind}: no result")
            continue
        active, masked = selection.get(kind, ("?", "?"))
        if place == "pin":
            site = (f"L5 {kind}: {wrapper}.{signal} stuck at {stuck} on the net of macro pin {pin} (driven by "
                    f"{gate}; netlist loads {forces.replace(',', ' ')})")
        else:
            site = f"L5 {kind}: {wrapper}.{signal} stuck at {stuck} (netlist pins {forces.replace(',', ' ')})"
        shown = []
        for label, good_name, faulty_name in pairs:
            good = responses[good_name]
            faulty = responses[faulty_name]
            load = active if label == "active" else masked
            where = "" if label == "active" else " with the collar on the BIST side"
            reference = differences(chains, good[1], faulty[1])
            netlist = differences(chains, good[2], faulty[2])
            observed = [name for name in netlist if name.startswith(f"{wrapper}.observe_q[")]
            head = f"{site}, load {load}" if label == "active" else f"L5 {kind}{where}: load {load}"
            changes = (f"unload changes in {len(netlist)} flop{'' if len(netlist) == 1 else 's'} "
                       f"({', '.join(netlist) or 'none'}), the reference in {len(reference)}")
            if expected_miss:
                if good[4]:
                    problems.append(f"L5 {kind}{where}: the fault-free pattern has {len(good[4])} mismatches")
                if netlist:
                    problems.append(f"L5 {kind}{where}: the caller expects a miss, but the unload changes in "
                                    f"{len(netlist)} flop{'' if len(netlist) == 1 else 's'}")
                if not reference:
                    problems.append(f"L5 {kind}{where}: the reference does not see the fault either, so the miss "
                                    "shows nothing")
                mismatched = {flop_name(chains, chain, sample) for chain, sample, _want, _got in faulty[4]}
                at_reference = mismatched == set(reference)
                if not at_reference:
                    problems.append(f"L5 {kind}{where}: the faulty pattern mismatches elsewhere than at the flops "
                                    "that the reference changes")
                verdict = "OBSERVED, though the caller expects a miss" if netlist else \
                    "NOT OBSERVED, as the caller expects"
                lines.append(f"{head}: fault-free {len(good[4])} mismatches, faulty {len(faulty[4])} mismatches "
                             f"against the faulty reference; {changes}; {verdict}")
                shown += good[4]
                if not good[4] and not netlist and reference and at_reference:
                    missed.append(f"{kind}{where}, load {load}: the reference changes {', '.join(reference)}")
                continue
            if good[4] or faulty[4] or not observed:
                problems.append(f"L5 {kind}: the fault is not seen in the observation flops of {wrapper}{where}")
            if place == "pin" and not set(observed) <= set(structural.split(",")):
                problems.append(f"L5 {kind}{where}: observation flops change outside the fan-out of the pin's net")
            lines.append(f"{head}: fault-free {len(good[4])} mismatches, faulty {len(faulty[4])} mismatches "
                         f"against the faulty reference; {changes}")
            shown += good[4] + faulty[4]
        if place == "mux":
            if bist[4]:
                problems.append(f"L5 {kind}: the fault changes the unload with the collar on the BIST side")
            lines.append(f"L5 {kind} with the collar on the BIST side: load {masked}, faulty {len(bist[4])} mismatches "
                         f"against the reference, which the fault leaves unchanged")
            shown += bist[4]
        lines += details(chains, shown)

    for entry in missed:
        lines.append(f"MISSED AS EXPECTED: L5 {entry}")
    lines.append("SCAN CAPTURE PASSED" if not problems else "SCAN CAPTURE FAILED")
    for problem in problems:
        lines.insert(-1, f"FAILED: {problem}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
