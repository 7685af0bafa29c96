#!/usr/bin/env python3
"""Loads, register map and fault sites of the scan capture simulation, from a chain file and a netlist."""
import argparse
import os
import random
import re
import sys

DOMAINS = ("clk", "pclk", "tck")
FLAT_BITS = 8192


def fail(message):
    sys.exit(f"scan_capture_gen: {message}")


# CHAIN FILE
def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain":
                if len(fields) != 6 or fields[5] not in "+-" or not fields[1].isdigit() or not fields[4].isdigit():
                    fail(f"{path}:{number}: unreadable chain line: {text}")
                index = int(fields[1])
                if index in chains:
                    fail(f"{path}:{number}: chain {index} defined twice")
                current = {"index": index, "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "out_inverted": fields[5] == "-",
                           "flops": [], "latches": []}
                chains[index] = current
                continue
            if current is None or len(fields) != 5 or fields[4] not in "+-":
                fail(f"{path}:{number}: unreadable element line: {text}")
            position, instance, cell, clock, polarity = fields
            if clock not in DOMAINS:
                fail(f"{path}:{number}: unknown clock {clock}")
            if position == "-":
                current["latches"].append(instance)
                continue
            if not position.isdigit() or int(position) != len(current["flops"]):
                fail(f"{path}:{number}: position {position} out of order in chain {current['index']}")
            current["flops"].append({"instance": instance, "cell": cell, "clock": clock,
                                     "inverted": polarity == "-"})
    if not chains:
        fail(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its header {chain['length']}")
        if chain["scan_in"] != f"scan_in[{chain['index']}]" or chain["scan_out"] != f"scan_out[{chain['index']}]":
            fail(f"{path}: chain {chain['index']} is not on scan_in[{chain['index']}] and scan_out[{chain['index']}]")
    ordered = [chains[index] for index in range(len(chains))]
    names = [flop["instance"] for chain in ordered for flop in chain["flops"]]
    if len(set(names)) != len(names):
        fail(f"{path}: an instance appears twice")
    return ordered


# NETLIST
def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), with escaped names unescaped."""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path}: no cell instances found")
    return instances


def driver_index(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("Y", "QN", "Q", "GCLK", "SN", "CON"):
            if pin in pins:
                drivers.setdefault(pins[pin], (name, cell))
    return drivers


def fault_net(instances, drivers, wrapper, pin):
    """The net that feeds the macro pin, traced back over the buffers in front of it."""
    macro = f"{wrapper}.u_macro"
    if macro not in instances:
        fail(f"macro instance {macro} not in the netlist")
    cell, pins = instances[macro]
    if pin not in pins or pins[pin].startswith("{"):
        fail(f"{macro} ({cell}) has no single-bit pin {pin}")
    net = pins[pin]
    path = [net]
    while net in drivers and re.match(r"BUFx", drivers[net][1]):
        net = instances[drivers[net][0]][1]["A"]
        path.append(net)
    if net not in drivers:
        fail(f"no driver found for net {net} in front of {macro}.{pin}")
    return net, drivers[net], path


def sv_net(net):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
        return net
    return "\\" + net.lstrip("\\") + " "


# REGISTER MAP
def split_name(instance):
    """u_cam.g_entry[15].key_q[97]$_DFF_P_ -> ('u_cam.g_entry[15].key_q', 97)."""
    name = instance.split("$", 1)[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def write_rtl_map(path, flops):
    groups = {}
    for index, flop in enumerate(flops):
        element, bit = split_name(flop["instance"])
        if bit is not None and bit >= FLAT_BITS:
            fail(f"bit {bit} of {element} is beyond the map's {FLAT_BITS}-bit buffer")
        groups.setdefault(element, []).append((bit, index))
    lines = ["// Generated by scripts/scan_capture_gen.py from the chain file; not edited by hand.",
             "// Streaming assignments write enum registers without a cast, so out-of-range states load too.",
             f"localparam int FLOPS = {len(flops)};", "logic load_bits [FLOPS];", "logic read_bits [FLOPS];", ""]
    lines += ["// Netlist bit names count a one-dimensional vector by its declared range and any other",
              "// packed type from 0 at its least significant bit.",
              "function automatic int bit_position(string element, int index, int left, int right, int dimensions, int width);",
              "  int position;",
              "  position = (dimensions > 1) ? index : (left >= right) ? index - right : right - index;",
              "  if (position < 0 || position >= width) $fatal(1, \"bit %0d is outside %s\", index, element);",
              "  return position;",
              "endfunction", ""]
    for task, copy in (("deposit_state", False), ("read_state", True)):
        lines.append(f"task automatic {task}();")
        lines.append(f"  logic [{FLAT_BITS - 1}:0] flat;")
        lines.append("  int left, right, dimensions, width;")
        for element, bits in groups.items():
            target = f"dut.{element}"
            if bits[0][0] is None:
                if copy:
                    lines.append(f"  read_bits[{bits[0][1]}] = {target};")
                else:
                    lines.append(f"  if ($bits({target}) != 1) $fatal(1, \"{element} has no bit index but is wider than one bit\");")
                    lines.append(f"  {{>>{{{target}}}}} = load_bits[{bits[0][1]}];")
                continue
            lines.append(f"  left = $left({target}); right = $right({target}); dimensions = $dimensions({target}); width = $bits({target});")
            if not copy:
                lines.append(f"  if (width > {FLAT_BITS}) $fatal(1, \"{element} is wider than the map\");")
            lines.append(f"  flat = {target};")
            for bit, index in bits:
                position = f"bit_position(\"{element}\", {bit}, left, right, dimensions, width)"
                if copy:
                    lines.append(f"  read_bits[{index}] = flat[{position}];")
                else:
                    lines.append(f"  flat[{position}] = load_bits[{index}];")
            if not copy:
                lines.append(f"  {{>>{{{target}}}}} = flat[$bits({target})-1:0];")
        lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(groups)


def write_rtl_faults(path, faults, stuck):
    lines = ["// Generated by scripts/scan_capture_gen.py; not edited by hand.",
             "// The fault sits on the wrapper's functional input, ahead of the collar mux.", ""]
    names = ", ".join(f'"{kind}"' for kind in faults)
    lines.append(f"localparam int FAULT_KINDS = {len(faults)};")
    lines.append(f"localparam string FAULT_NAMES [FAULT_KINDS] = '{{{names}}};")
    lines.append("")
    lines.append("task automatic apply_fault(string kind);")
    for kind, (wrapper, port, _pin) in faults.items():
        lines.append(f"  if (kind == \"{kind}\") force dut.{wrapper}.{port} = 1'b{stuck};")
    lines += ["endtask", "", "task automatic release_faults();"]
    for wrapper, port, _pin in faults.values():
        lines.append(f"  release dut.{wrapper}.{port};")
    lines += ["endtask", "", "// A stuck value shows only where the good value differs and the collar selects the functional side",
              "function automatic bit fault_active(string kind);"]
    for kind, (wrapper, port, _pin) in faults.items():
        lines.append(f"  if (kind == \"{kind}\") return dut.{wrapper}.{port} === 1'b{1 - stuck} "
                     f"&& dut.{wrapper}.bist_active === 1'b0;")
    lines += ["  return 1'b0;", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_netlist_faults(path, sites, stuck):
    lines = ["// Generated by scripts/scan_capture_gen.py from the netlist; not edited by hand.",
             "// The collar mux is merged into the gates in front of the macro pin, so the fault is put",
             "// on the output of the last gate before the pin, ahead of its buffers.", ""]
    lines.append("task automatic apply_fault(string kind);")
    for kind, (net, _driver, _path) in sites.items():
        lines.append(f"  if (kind == \"{kind}\") force dut.{sv_net(net)}= 1'b{stuck};")
    lines += ["endtask", "", "task automatic release_faults();"]
    for net, _driver, _path in sites.values():
        lines.append(f"  release dut.{sv_net(net)};")
    lines += ["endtask", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_state(path, bits):
    with open(path, "w") as handle:
        handle.write("".join(str(bit) for bit in bits) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4, help="random loads per capture domain")
    parser.add_argument("--candidates", type=int, default=48, help="loads tried for each stuck fault")
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=0)
    parser.add_argument("--fault", action="append", default=[], metavar="KIND=WRAPPER:PORT:PIN")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = [flop for chain in chains for flop in chain["flops"]]
    latches = [latch for chain in chains for latch in chain["latches"]]

    # CHAIN FILE AGAINST THE NETLIST
    instances = read_netlist(args.netlist)
    missing = [name for name in [flop["instance"] for flop in flops] + latches if name not in instances]
    if missing:
        fail(f"{len(missing)} chain elements are not in the netlist, first {missing[0]}")
    scan_cells = {name for name, (cell, _pins) in instances.items() if re.match(r"SDF", cell)}
    unchained = scan_cells - {flop["instance"] for flop in flops}
    if unchained:
        fail(f"{len(unchained)} scan flops of the netlist are in no chain, first {sorted(unchained)[0]}")

    # FAULT SITES
    faults = {}
    for entry in args.fault:
        match = re.fullmatch(r"(\w+)=([\w.\[\]]+):(\w+):(\w+)", entry)
        if not match:
            fail(f"unreadable fault {entry}")
        faults[match.group(1)] = match.group(2, 3, 4)
    if not faults or "none" in faults:
        fail("give at least one --fault, none of them named none")
    drivers = driver_index(instances)
    sites = {kind: fault_net(instances, drivers, wrapper, pin) for kind, (wrapper, _port, pin) in faults.items()}

    # OUTPUTS
    os.makedirs(os.path.join(args.out, "loads"), exist_ok=True)
    elements = write_rtl_map(os.path.join(args.out, "scan_capture_map.svh"), flops)
    write_rtl_faults(os.path.join(args.out, "scan_capture_rtl_faults.svh"), faults, args.stuck)
    write_netlist_faults(os.path.join(args.out, "scan_capture_netlist_faults.svh"), sites, args.stuck)

    generator = random.Random(args.seed)
    jobs = []
    for domain in DOMAINS:
        for number in range(args.patterns):
            name = f"{domain}_{number:02d}"
            write_state(os.path.join(args.out, "loads", name + ".state"), [generator.getrandbits(1) for _ in flops])
            jobs.append((name, domain, "none"))
    for number in range(args.candidates):
        name = f"l5_{number:02d}"
        write_state(os.path.join(args.out, "loads", name + ".state"), [generator.getrandbits(1) for _ in flops])
        jobs.append((name, "clk", "none"))
        for kind in faults:
            jobs.append((name, "clk", kind))
    with open(os.path.join(args.out, "rtl_jobs.txt"), "w") as handle:
        for name, domain, fault in jobs:
            handle.write(f"{name} {domain} {fault}\n")
    with open(os.path.join(args.out, "fault_sites.txt"), "w") as handle:
        for kind, (net, (driver, cell), path) in sites.items():
            wrapper, port, pin = faults[kind]
            handle.write(f"{kind} {wrapper} {port} {pin} {args.stuck} {net} {driver} {cell} {' '.join(path)}\n")

    counts = {domain: sum(1 for flop in flops if flop["clock"] == domain) for domain in DOMAINS}
    print(f"Chains {len(chains)}, flops {len(flops)} ({', '.join(f'{d} {n}' for d, n in counts.items())}), "
          f"lockup latches {len(latches)}, register elements {elements}, loads {len(jobs)} jobs")
    for kind, (net, (driver, cell), path) in sites.items():
        wrapper, port, pin = faults[kind]
        print(f"Fault {kind}: {wrapper}.{port} stuck at {args.stuck}; netlist net {net} "
              f"(output of {cell} {driver}, {len(path) - 1} buffers to {wrapper}.u_macro.{pin})")


if __name__ == "__main__":
    main()
