#!/usr/bin/env python3
"""Write a copy of a chain file with two flops of one chain exchanged, chosen so that the capture check can see it."""
import argparse
import os
import sys

from scan_capture_gen import read_chains


# An exchange of two flops that both hold their load is invisible to any capture, because the
# load and the unload are misplaced alike. One flop that holds and one that captures the same
# value from every load are exchanged instead, so the misplaced loads reach the unload.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reference", required=True, help="run folder with loads and RTL results")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if not 0 <= args.chain < len(chains):
        sys.exit(f"scan_capture_swap: no chain {args.chain}")
    offset = sum(chain["length"] for chain in chains[:args.chain])
    chain = chains[args.chain]

    captures = []
    with open(os.path.join(args.reference, "rtl_jobs.txt")) as handle:
        for line in handle:
            name, domain, fault = line.split()
            if domain == "clk" and fault == "none":
                with open(os.path.join(args.reference, "loads", name + ".state")) as state:
                    load = state.read().strip()[offset:offset + chain["length"]]
                with open(os.path.join(args.reference, "rtl", f"{name}_none.result")) as result:
                    captured = result.readline().split()[1][offset:offset + chain["length"]]
                captures.append((load, captured))
    if len(captures) < 2:
        sys.exit("scan_capture_swap: fewer than two clk captures in the reference")

    holding = [p for p in range(chain["length"]) if all(load[p] == captured[p] for load, captured in captures)]
    constant = [p for p in range(chain["length"])
                if len({captured[p] for _load, captured in captures}) == 1
                and any(load[p] != captured[p] for load, captured in captures)]
    best = None
    for first in holding:
        for second in constant:
            value = captures[0][1][second]
            seen = sum((load[first] != value) + (load[second] != value) for load, _captured in captures)
            if best is None or seen > best[2]:
                best = (first, second, seen)
        if best and best[2] >= len(captures):
            break
    if best is None or best[2] == 0:
        sys.exit(f"scan_capture_swap: no holding and constant-capture pair in chain {args.chain}")
    first, second, seen = best
    names = {first: chain["flops"][second]["instance"], second: chain["flops"][first]["instance"]}

    current = None
    with open(args.chains) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if fields[:1] == ["chain"]:
                current = int(fields[1])
            elif current == args.chain and len(fields) == 5 and fields[0].isdigit() and int(fields[0]) in names:
                fields[1] = names[int(fields[0])]
                line = "  " + " ".join(fields) + "\n"
            target.write(line)
    print(f"Chain {args.chain}: positions {first} ({chain['flops'][first]['instance']}, holds) and {second} "
          f"({chain['flops'][second]['instance']}, captures a constant) exchanged; "
          f"{seen} misplaced bits expected over {len(captures)} clk captures")


if __name__ == "__main__":
    main()
