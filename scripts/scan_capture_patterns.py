#!/usr/bin/env python3
"""Scan capture patterns (chain loads, capture clock, expected unloads) from the loads and the RTL reference."""
import argparse
import os
import sys

from scan_capture_gen import read_chains


def fail(message):
    sys.exit(f"scan_capture_patterns: {message}")


def read_bits(path, count):
    with open(path) as handle:
        bits = handle.readline().split()[-1]
    if len(bits) != count:
        fail(f"{path} holds {len(bits)} bits, the chains {count}")
    return bits


def read_result(path, count):
    if not os.path.exists(path):
        fail(f"reference result {path} is missing")
    bits = None
    active = {}
    masked = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["bits"] and len(fields) == 2:
                bits = fields[1]
            elif fields[:1] == ["active"] and len(fields) == 3:
                active[fields[1]] = fields[2] == "1"
            elif fields[:1] == ["masked"] and len(fields) == 3:
                masked[fields[1]] = fields[2] == "1"
            else:
                fail(f"{path}: unreadable line {line.strip()[:60]}")
    if bits is None or len(bits) != count:
        fail(f"{path} does not hold {count} bits")
    return bits, {"active": active, "masked": masked}


# STREAMS
# The bit shifted in at load edge j (of shifts) ends at position shifts-1-j; the unload reads
# position length-1-k after k shifts. A chain flop holds its stream bit turned by its polarity.
def load_stream(chain, state, shifts):
    length = chain["length"]
    stream = []
    for edge in range(shifts):
        position = shifts - 1 - edge
        if position >= length:
            stream.append("0")
        else:
            stream.append(str(int(state[position]) ^ chain["flops"][position]["inverted"]))
    return "".join(stream)


def unload_stream(chain, state, shifts):
    length = chain["length"]
    stream = []
    for sample in range(shifts):
        position = length - 1 - sample
        if position < 0:
            stream.append("x")
        elif state[position] not in "01":
            stream.append("?")
        else:
            stream.append(str(int(state[position]) ^ chain["flops"][position]["inverted"] ^ chain["out_inverted"]))
    return "".join(stream)


def write_pattern(path, name, domain, chains, load, expected, note):
    shifts = max(chain["length"] for chain in chains)
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += chain["length"]
    with open(path, "w") as handle:
        handle.write("# Colne-HTE scan capture pattern, written by scripts/scan_capture_patterns.py\n")
        handle.write("# from the chain definitions and the RTL's response. Format: integration notes, section Scan patterns.\n")
        if note:
            handle.write(f"# {note}\n")
        handle.write(f"pattern {name}\ncapture {domain}\nchains {len(chains)}\nshifts {shifts}\n")
        for chain, offset in zip(chains, offsets):
            part = load[offset:offset + chain["length"]]
            handle.write(f"load {chain['index']} {load_stream(chain, part, shifts)}\n")
        for chain, offset in zip(chains, offsets):
            part = expected[offset:offset + chain["length"]]
            handle.write(f"unload {chain['index']} {unload_stream(chain, part, shifts)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--run", required=True, help="folder of the loads and the reference results")
    parser.add_argument("--skew", type=int, default=300, help="tester skew of the other clocks, ps")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    count = sum(chain["length"] for chain in chains)
    jobs = []
    with open(os.path.join(args.run, "rtl_jobs.txt")) as handle:
        for line in handle:
            jobs.append(tuple(line.split()))
    patterns = os.path.join(args.run, "patterns")
    os.makedirs(patterns, exist_ok=True)
    netlist_jobs = []

    # PRODUCTION PATTERNS
    for name, domain, fault in jobs:
        if name.startswith("l5_"):
            continue
        load = read_bits(os.path.join(args.run, "loads", name + ".state"), count)
        expected, _active = read_result(os.path.join(args.run, "rtl", f"{name}_none.result"), count)
        path = os.path.join(patterns, name + ".pat")
        write_pattern(path, name, domain, chains, load, expected, "")
        for skew in (0, args.skew, -args.skew):
            netlist_jobs.append((path, skew, "none", f"{name}_skew{skew}"))

    # STUCK FAULTS
    # The first candidate load whose good value differs from the stuck one, with the collar on
    # the functional side, gives a fault-free and a faulty pattern. They are kept apart from the
    # production patterns, since the faulty one expects the response of a broken part, and run on
    # the fault netlist. A second load, with the collar on the BIST side and the macro pin away
    # from the stuck value, must leave the unload as it is, which a fault behind the mux would not.
    # A fault on the pin's own net is behind the mux, so that load must change the unload instead,
    # and it gets a fault-free pattern as well.
    places = {}
    with open(os.path.join(args.run, "fault_sites.txt")) as handle:
        for line in handle:
            fields = line.split()
            places[fields[0]] = fields[1]
    fault_patterns = os.path.join(args.run, "fault_patterns")
    os.makedirs(fault_patterns, exist_ok=True)
    fault_jobs = []
    kinds = sorted({fault for _name, _domain, fault in jobs if fault != "none"})
    candidates = sorted({name for name, _domain, _fault in jobs if name.startswith("l5_")})
    selection = []
    for kind in kinds:
        if kind not in places:
            fail(f"fault {kind} has no site in fault_sites.txt")
        picks = {}
        for flag in ("active", "masked"):
            for name in candidates:
                _good, flags = read_result(os.path.join(args.run, "rtl", f"{name}_none.result"), count)
                if flags[flag].get(kind):
                    picks[flag] = name
                    break
            if flag not in picks:
                fail(f"none of the {len(candidates)} candidate loads has the {kind} fault {flag}")
        labels = [("good", "active", "fault-free"), ("fault", "active", f"{kind} fault")]
        if places[kind] == "pin":
            labels.append(("bist_good", "masked", "fault-free, collar on the BIST side"))
        labels.append(("bist", "masked", f"{kind} fault, collar on the BIST side"))
        for label, flag, note in labels:
            chosen = picks[flag]
            load = read_bits(os.path.join(args.run, "loads", chosen + ".state"), count)
            result = "none" if label.endswith("good") else kind
            expected, _flags = read_result(os.path.join(args.run, "rtl", f"{chosen}_{result}.result"), count)
            if label == "bist":
                good = read_result(os.path.join(args.run, "rtl", f"{chosen}_none.result"), count)[0]
                if places[kind] == "mux" and expected != good:
                    fail(f"the {kind} fault changes the RTL response of load {chosen}, whose collar is on the "
                         "BIST side")
                if places[kind] == "pin" and expected == good:
                    fail(f"the {kind} fault on the pin's net leaves the RTL response of load {chosen}, whose "
                         "collar is on the BIST side, unchanged")
            path = os.path.join(fault_patterns, f"l5_{kind}_{label}.pat")
            write_pattern(path, f"l5_{kind}_{label}", "clk", chains, load, expected, f"load {chosen}, {note}")
            fault_jobs.append((path, 0, result, f"l5_{kind}_{label}"))
        selection.append(f"{kind} {picks['active']} {picks['masked']}")

    for file_name, entries in (("netlist_jobs.txt", netlist_jobs), ("fault_jobs.txt", fault_jobs)):
        with open(os.path.join(args.run, file_name), "w") as handle:
            for path, skew, fault, result in entries:
                handle.write(f"{path} {skew} {fault} {result}\n")
    with open(os.path.join(args.run, "l5_selection.txt"), "w") as handle:
        handle.write("\n".join(selection) + "\n")
    print(f"Patterns {len(os.listdir(patterns))} in {patterns}, {len(os.listdir(fault_patterns))} in {fault_patterns}, "
          f"netlist jobs {len(netlist_jobs)}, fault netlist jobs {len(fault_jobs)}, "
          f"fault loads: {', '.join(selection)}")


if __name__ == "__main__":
    main()
