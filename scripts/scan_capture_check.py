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
    selection = {}
    with open(os.path.join(args.run, "l5_selection.txt")) as handle:
        for line in handle:
            kind, active, masked = line.split()
            selection[kind] = (active, masked)

    # COMPARISON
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
        if mismatches:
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
    for kind, fields in sites.items():
        good = responses.get(f"l5_{kind}_good")
        faulty = responses.get(f"l5_{kind}_fault")
        bist = responses.get(f"l5_{kind}_bist")
        if good is None or faulty is None or bist is None:
            problems.append(f"L5 {kind}: no result")
            lines.append(f"L5 {kind}: no result")
            continue
        wrapper, port, _pin, stuck, forces = fields[1:6]
        active, masked = selection.get(kind, ("?", "?"))
        reference = differences(chains, good[1], faulty[1])
        netlist = differences(chains, good[2], faulty[2])
        observed = [name for name in netlist if name.startswith(f"{wrapper}.observe_q[")]
        if good[4] or faulty[4] or not observed:
            problems.append(f"L5 {kind}: the fault is not seen in the observation flops of {wrapper}")
        if bist[4]:
            problems.append(f"L5 {kind}: the fault changes the unload with the collar on the BIST side")
        lines.append(f"L5 {kind}: {wrapper}.{port} stuck at {stuck} (netlist pins {forces.replace(',', ' ')}), "
                     f"load {active}: fault-free {len(good[4])} mismatches, faulty {len(faulty[4])} mismatches "
                     f"against the faulty reference; unload changes in {len(netlist)} "
                     f"flop{'' if len(netlist) == 1 else 's'} ({', '.join(netlist) or 'none'}), the reference in "
                     f"{len(reference)}")
        lines.append(f"L5 {kind} with the collar on the BIST side: load {masked}, faulty {len(bist[4])} mismatches "
                     f"against the reference, which the fault leaves unchanged")
        lines += details(chains, good[4] + faulty[4] + bist[4])

    lines.append("SCAN CAPTURE PASSED" if not problems else "SCAN CAPTURE FAILED")
    for problem in problems:
        lines.insert(-1, f"FAILED: {problem}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
