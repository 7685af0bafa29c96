#!/usr/bin/env python3
"""Loads, register map and fault sites of the scan capture simulation, from a chain file and a netlist."""
import argparse
import gzip
import itertools
import os
import random
import re
import sys

DOMAINS = ("clk", "pclk", "tck")
FLAT_BITS = 8192
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "SN", "CON")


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
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers.setdefault(pins[pin], (name, cell))
    return drivers


def load_index(instances):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, cell, pin))
    return loads


# CELL FUNCTIONS
def flavourless(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


def read_functions(folder):
    """Output pin functions of the kit's combinational cells, as {cell: {pin: (inputs, code)}}."""
    paths = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if "_RVT_TT_" in name and re.search(r"\.lib(\.gz)?$", name))
    if not paths:
        fail(f"no typical RVT Liberty files in {folder}")
    functions = {}
    inputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell, pin = flavourless(match.group(1)), None
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*input\s*;", line):
                    inputs[cell].add(pin)
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)

    # Sequential cells name internal states (IQ, IQN) in their functions and are left out.
    cells = {}
    for cell, pins in functions.items():
        compiled = {}
        for pin, function in pins.items():
            names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
            if not re.fullmatch(r"[A-Za-z0-9_!*+() ]+", function) or not names <= inputs[cell]:
                break
            code = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").strip()
            compiled[pin] = (sorted(names), compile(code, f"{cell}.{pin}", "eval"))
        else:
            if compiled:
                cells[cell] = compiled
    return cells


def evaluate(cells, cell, pin, values):
    inputs, code = cells[flavourless(cell)][pin]
    return int(bool(eval(code, {}, {name: bool(values[name]) for name in inputs})))


def buffer_parity(cells, cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    function = cells.get(flavourless(cell))
    if function is None or len(function) != 1:
        return None
    (inputs, _code), = function.values()
    if len(inputs) != 1:
        return None
    pin = next(iter(function))
    return evaluate(cells, cell, pin, {inputs[0]: 0})


# FAULT SITES
# A flat netlist keeps no net for the wrapper's functional input: synthesis merges the collar
# mux with the logic in front of it, often into one complex gate. The fault is therefore put on
# the input pins of the wrapper's own gates in front of the macro pin that carry the functional
# side. The select and the BIST side are found from the truth table of those gates, and the pins
# are forced through taps in a copy of the netlist, because a force on a cell's input port
# reaches the whole net in the simulator.
class FaultSite:
    def __init__(self, instances, drivers, loads, cells):
        self.instances = instances
        self.drivers = drivers
        self.loads = loads
        self.cells = cells

    def output_pin(self, net):
        name, _cell = self.drivers[net]
        pins = self.instances[name][1]
        return next(pin for pin, value in pins.items() if value == net and pin in OUTPUT_PINS)

    def root(self, net):
        """The net in front of a chain of buffers and inverters, and the chain's parity."""
        parity = 0
        while net in self.drivers:
            name, cell = self.drivers[net]
            kind = buffer_parity(self.cells, cell)
            if kind is None:
                break
            parity ^= kind
            (net,) = [value for pin, value in self.instances[name][1].items() if pin not in OUTPUT_PINS]
        return net, parity

    def sinks(self, net):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        for name, cell, pin in self.loads.get(net, []):
            if buffer_parity(self.cells, cell) is not None:
                output = [value for key, value in self.instances[name][1].items() if key in OUTPUT_PINS]
                for value in output:
                    found += self.sinks(value)
            else:
                found.append((name, pin))
        return found

    def observers(self, net, prefix):
        """Registers named with the prefix in the combinational fan-out of a net."""
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, cell, pin in self.loads.get(current, []):
                if flavourless(cell) in self.cells:
                    pending += [value for key, value in self.instances[name][1].items() if key in OUTPUT_PINS]
                elif name.startswith(prefix) and pin == "D":
                    found.add(name)
        return sorted(found)

    def combinational(self, net):
        name, cell = self.drivers.get(net, (None, None))
        return name is not None and flavourless(cell) in self.cells and buffer_parity(self.cells, cell) is None

    def locate(self, wrapper, pin, stuck):
        macro = f"{wrapper}.u_macro"
        if macro not in self.instances:
            fail(f"macro instance {macro} not in the netlist")
        cell, pins = self.instances[macro]
        if pin not in pins or pins[pin].startswith("{"):
            fail(f"{macro} ({cell}) has no single-bit pin {pin}")
        head, head_parity = self.root(pins[pin])
        if not self.combinational(head) or not self.drivers[head][0].startswith(wrapper + "."):
            fail(f"{macro}.{pin} is not driven by a gate of {wrapper} (net {head})")

        # MUX CONE
        # The wrapper's gates in front of the pin, up to registers and to gates outside the wrapper.
        gates = {}
        leaves = []
        pending = [head]
        while pending:
            net = pending.pop()
            if net in gates:
                continue
            name, cell = self.drivers[net]
            gates[net] = (name, cell, self.output_pin(net))
            for key, value in self.instances[name][1].items():
                if key in OUTPUT_PINS:
                    continue
                source, _parity = self.root(value)
                if self.combinational(source) and self.drivers[source][0].startswith(wrapper + "."):
                    pending.append(source)
                elif source not in leaves:
                    leaves.append(source)
        names = {name for name, _cell, _pin in gates.values()}
        for net in gates:
            if net != head and any(name not in names for name, _pin in self.sinks(net)):
                fail(f"net {net} in front of {macro}.{pin} also feeds logic outside the mux cone")
        observers = self.observers(head, f"{wrapper}.observe_q[")
        if not observers:
            fail(f"net {head} in front of {macro}.{pin} reaches no observation flop of {wrapper}; "
                 "a separate copy of the collar mux for the observation tree is not handled")
        if len(leaves) > 16:
            fail(f"the mux cone in front of {macro}.{pin} has {len(leaves)} inputs, too many to enumerate")

        # TRUTH TABLE
        def value(net, assignment, memo):
            if net in memo:
                return memo[net]
            if net not in gates:
                source, parity = self.root(net)
                if source in gates:
                    result = value(source, assignment, memo) ^ parity
                else:
                    result = assignment[source] ^ parity
            else:
                name, cell, output = gates[net]
                inputs = {key: value(other, assignment, memo)
                          for key, other in self.instances[name][1].items() if key not in OUTPUT_PINS}
                result = evaluate(self.cells, cell, output, inputs)
            memo[net] = result
            return result

        count = len(leaves)
        table = []
        for index in range(1 << count):
            assignment = {leaf: (index >> bit) & 1 for bit, leaf in enumerate(leaves)}
            table.append(value(head, assignment, {}))

        def depends(bit, condition):
            return any(table[index] != table[index ^ (1 << bit)] for index in range(1 << count) if condition(index))

        own = [bit for bit, leaf in enumerate(leaves) if leaf in self.drivers and self.drivers[leaf][0].startswith(wrapper + ".")]
        outside = [bit for bit in range(count) if bit not in own]
        if not own:
            fail(f"no register of {wrapper} reaches {macro}.{pin}, so the BIST side is not found")

        # SELECT
        # The select is the one outside input that, at one value, leaves the pin to the wrapper's
        # registers alone and, at the other, leaves the registers without effect.
        selects = []
        for select in outside:
            for bist in (0, 1):
                in_bist = lambda index, s=select, b=bist: (index >> s) & 1 == b
                in_function = lambda index, s=select, b=bist: (index >> s) & 1 != b
                if (not any(depends(bit, in_bist) for bit in outside if bit != select)
                        and any(depends(bit, in_bist) for bit in own)
                        and not any(depends(bit, in_function) for bit in own)):
                    selects.append((select, bist))
        if len(selects) != 1:
            found = ", ".join(f"{leaves[s]}={b}" for s, b in selects) or "none"
            fail(f"no unique collar select in front of {macro}.{pin} (candidates: {found})")
        select, bist = selects[0]
        functional = [bit for bit in outside if bit != select]
        in_function = lambda index: (index >> select) & 1 != bist
        if not functional or not any(depends(bit, in_function) for bit in functional):
            fail(f"the functional side of {macro}.{pin} has no input in the mux cone")

        # FORCED INPUTS
        # The fewest functional inputs whose values hold the pin at the stuck value whatever the
        # other functional inputs are. Every such choice gives the same pin function, since the
        # BIST side does not depend on them.
        target = stuck ^ head_parity
        chosen = None
        for size in range(1, len(functional) + 1):
            for subset in itertools.combinations(functional, size):
                for values in itertools.product((0, 1), repeat=size):
                    if all(table[index] == target for index in range(1 << count) if in_function(index)
                           and all((index >> bit) & 1 == forced for bit, forced in zip(subset, values))):
                        chosen = dict(zip(subset, values))
                        break
                if chosen:
                    break
            if chosen:
                break
        if chosen is None:
            fail(f"no values of the functional inputs hold {macro}.{pin} at {stuck}")

        forces = []
        for net, (name, cell, _output) in sorted(gates.items(), key=lambda item: item[1][0]):
            for key, other in self.instances[name][1].items():
                if key in OUTPUT_PINS:
                    continue
                source, parity = self.root(other)
                if source in gates:
                    continue
                bit = leaves.index(source)
                if bit in chosen:
                    forces.append((name, key, other, chosen[bit] ^ parity))
        return {"head": head, "gate": gates[head][0], "cell": gates[head][1], "select": leaves[select],
                "bist": bist, "registers": [leaves[bit] for bit in own],
                "functional": [leaves[bit] for bit in functional],
                "forced": [leaves[bit] for bit in chosen], "forces": forces, "observers": observers,
                "taps": [(value, net, [(instance, key)]) for instance, key, net, value in forces]}

    # A fault on the pin's own net moves every load of the net onto one tap: the macro pin and
    # anything else that reads the net, such as an observation tree fed from it. The driver keeps
    # the old net, so the force does not reach back into the driving gate.
    def locate_net(self, wrapper, pin, stuck):
        macro = f"{wrapper}.u_macro"
        if macro not in self.instances:
            fail(f"macro instance {macro} not in the netlist")
        cell, pins = self.instances[macro]
        if pin not in pins or pins[pin].startswith("{"):
            fail(f"{macro} ({cell}) has no single-bit pin {pin}")
        net = pins[pin]
        if net not in self.drivers:
            fail(f"net {net} on {macro}.{pin} has no driver")
        name, driver_cell = self.drivers[net]
        inputs = [key for key in self.instances[name][1] if key not in OUTPUT_PINS]
        if flavourless(driver_cell) not in self.cells or not inputs:
            fail(f"net {net} on {macro}.{pin} is driven by {name} ({driver_cell}), not by a logic gate")
        loads = [(load, key) for load, _cell, key in self.loads.get(net, [])]
        return {"head": net, "gate": name, "cell": driver_cell, "select": "-", "loads": loads,
                "taps": [(stuck, net, loads)], "observers": self.observers(net, f"{wrapper}.observe_q[")}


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


def write_rtl_map(path, flops, registers):
    groups = {}
    for index, flop in enumerate(flops):
        element, bit = split_name(registers.get(flop["instance"], flop["instance"]))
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
             "// A fault sits on the wrapper's functional input, ahead of the collar mux, or on the",
             "// signal that drives the macro pin itself.", ""]
    names = ", ".join(f'"{kind}"' for kind in faults)
    lines.append(f"localparam int FAULT_KINDS = {len(faults)};")
    lines.append(f"localparam string FAULT_NAMES [FAULT_KINDS] = '{{{names}}};")
    lines.append("")
    lines.append("task automatic apply_fault(string kind);")
    for kind, (wrapper, signal, _pin, _place) in faults.items():
        lines.append(f"  if (kind == \"{kind}\") force dut.{wrapper}.{signal} = 1'b{stuck};")
    lines += ["endtask", "", "task automatic release_faults();"]
    for wrapper, signal, _pin, _place in faults.values():
        lines.append(f"  release dut.{wrapper}.{signal};")
    lines += ["endtask", "", "// A stuck value shows only where the good value differs and the collar selects the functional side",
              "function automatic bit fault_active(string kind);"]
    for kind, (wrapper, signal, _pin, _place) in faults.items():
        lines.append(f"  if (kind == \"{kind}\") return dut.{wrapper}.{signal} === 1'b{1 - stuck} "
                     f"&& dut.{wrapper}.bist_active === 1'b0;")
    lines += ["  return 1'b0;", "endfunction", "",
              "// With the collar on the BIST side and the pin at the good value, a fault ahead of the mux",
              "// must leave the unload alone and a fault on the pin's net must still change it",
              "function automatic bit fault_masked(string kind);"]
    for kind, (wrapper, _signal, pin, _place) in faults.items():
        lines.append(f"  if (kind == \"{kind}\") return dut.{wrapper}.bist_active === 1'b1 "
                     f"&& dut.{wrapper}.u_macro.{pin} === 1'b{1 - stuck};")
    lines += ["  return 1'b0;", "endfunction", "",
              "// A fault on the pin's net must hold the macro pin, or the signal named is not the pin's",
              "function automatic bit fault_holds_pin(string kind);"]
    for kind, (wrapper, _signal, pin, place) in faults.items():
        if place == "pin":
            lines.append(f"  if (kind == \"{kind}\") return dut.{wrapper}.u_macro.{pin} === 1'b{stuck};")
    lines += ["  return 1'b1;", "endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def tap_name(kind, index):
    return f"scan_capture_fault_{kind}_{index}"


def net_uses(text, net):
    """Pin connections and other uses of a net in the netlist text, wire declarations apart."""
    token = r"(?<![\w$.\\])" + re.escape(net) + r"(?![\w$\[])"
    total = len(re.findall(token, text))
    declared = len(re.findall(r"^\s*wire\s+" + token + r"\s*;", text, re.M))
    pins = len(re.findall(r"\.\w+\s*\(\s*" + token + r"\s*\)", text))
    return pins, total - declared - pins


def write_fault_netlist(source, path, sites):
    """A copy of the netlist with each forced pin moved onto a tap net that follows its old net."""
    text = open(source).read()
    header = re.search(r"^module\s+\w+\s*\(.*?\);\n", text, re.M | re.S)
    if not header or text.count("\nendmodule") != 1:
        fail(f"{source} is not a single flat module")
    declarations = []
    assignments = []
    for kind, site in sites.items():
        for index, (_value, net, loads) in enumerate(site["taps"]):
            # A tap for the whole net must take every load, so the net must be on cell pins alone.
            if site["place"] == "pin":
                pins, other = net_uses(text, net)
                if other or pins != len(loads) + 1:
                    fail(f"net {net} has {pins} pin connections and {other} other uses in {source}, "
                         f"not its driver and the {len(loads)} loads found")
            for instance, pin in loads:
                name = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance + " "
                match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
                if not match:
                    fail(f"instance {instance} not found in {source}")
                body, count = re.subn(r"\.(" + pin + r")\s*\(\s*" + re.escape(net) + r"\s*\)",
                                      f".\\1({tap_name(kind, index)})", match.group(1))
                if count != 1:
                    fail(f"pin {pin} of {instance} is not on {net} in {source}")
                text = text[:match.start(1)] + body + text[match.end(1):]
            if site["place"] == "pin" and net_uses(text, net) != (1, 0):
                fail(f"net {net} keeps loads in the fault netlist beside its driver")
            declarations.append(f" wire {tap_name(kind, index)};\n")
            assignments.append(f" assign {tap_name(kind, index)} = {sv_net(net)};\n")
    end = header.end()
    text = text[:end] + "".join(declarations) + text[end:]
    text = text.replace("\nendmodule", "\n" + "".join(assignments) + "endmodule", 1)
    with open(path, "w") as handle:
        handle.write(text)


def write_netlist_faults(path, sites):
    lines = ["// Generated by scripts/scan_capture_gen.py from the netlist; not edited by hand.",
             "// Each tap carries one functional input pin of the collar mux gates, or every load of the",
             "// net on a macro pin, in the fault netlist.", ""]
    lines.append("task automatic apply_fault(string kind);")
    for kind, site in sites.items():
        for index, (value, _net, _loads) in enumerate(site["taps"]):
            lines.append(f"  if (kind == \"{kind}\") force dut.{tap_name(kind, index)} = 1'b{value};")
    lines += ["endtask", "", "task automatic release_faults();"]
    for kind, site in sites.items():
        for index in range(len(site["taps"])):
            lines.append(f"  release dut.{tap_name(kind, index)};")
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
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4, help="random loads per capture domain")
    parser.add_argument("--candidates", type=int, default=48, help="loads tried for each stuck fault")
    parser.add_argument("--stuck", type=int, choices=(0, 1), default=0)
    parser.add_argument("--fault", action="append", default=[], metavar="KIND=WRAPPER:PORT:PIN|KIND=WRAPPER:SIGNAL@PIN",
                        help="stuck fault named KIND in the wrapper instance WRAPPER that drives macro pin PIN of "
                             "WRAPPER.u_macro. WRAPPER:PORT:PIN puts it on the wrapper's functional input port "
                             "PORT, ahead of the collar mux (entry=u_sub0.u_ram_b0s0:we:we_in). "
                             "WRAPPER:SIGNAL@PIN puts it on the net that drives the pin itself, behind the mux, "
                             "named SIGNAL in the RTL wrapper (entry_pin=u_sub0.u_ram_b0s0:macro_we@we_in); in "
                             "the netlist every load of that net is forced")
    parser.add_argument("--register", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="chain flop that holds an RTL register under another name, such as a spare flop "
                             "connected by a metal ECO (spare_37_sdfh_0=u_rebal.mv_abandon)")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    flops = [flop for chain in chains for flop in chain["flops"]]
    latches = [latch for chain in chains for latch in chain["latches"]]

    # CHAIN FILE AGAINST THE NETLIST
    instances = read_netlist(args.netlist)
    missing = [name for name in [flop["instance"] for flop in flops] + latches if name not in instances]
    if missing:
        fail(f"{len(missing)} chain elements are not in the netlist, first {missing[0]}")
    # Spare flops have every input tied low and drive nothing, so they hold no state to capture.
    tied_low = {pins.get("L") for cell, pins in instances.values() if cell.startswith("TIELO")}
    driven = {net for name, (cell, pins) in instances.items() if not re.match(r"SDF", cell)
              for pin, net in pins.items() if pin not in OUTPUT_PINS}
    spares = {name for name, (cell, pins) in instances.items() if re.match(r"SDF", cell)
              and all(pins.get(pin) in tied_low for pin in ("CLK", "D", "SE", "SI"))
              and pins.get("QN") not in driven}
    scan_cells = {name for name, (cell, _pins) in instances.items() if re.match(r"SDF", cell)} - spares
    print(f"{len(spares)} spare flops with every input tied low, left out")
    unchained = scan_cells - {flop["instance"] for flop in flops}
    if unchained:
        fail(f"{len(unchained)} scan flops of the netlist are in no chain, first {sorted(unchained)[0]}")

    # RENAMED REGISTERS
    registers = {}
    chained = {flop["instance"] for flop in flops}
    for entry in args.register:
        match = re.fullmatch(r"(\S+)=([\w.\[\]]+)", entry)
        if not match:
            fail(f"unreadable register {entry}")
        if match.group(1) not in chained:
            fail(f"register instance {match.group(1)} is in no chain")
        registers[match.group(1)] = match.group(2)

    # FAULT SITES
    faults = {}
    for entry in args.fault:
        match = re.fullmatch(r"(\w+)=([\w.\[\]]+):(\w+)(:|@)(\w+)", entry)
        if not match:
            fail(f"unreadable fault {entry}")
        kind, wrapper, signal, separator, pin = match.groups()
        if kind in faults:
            fail(f"fault {kind} given twice")
        faults[kind] = (wrapper, signal, pin, "pin" if separator == "@" else "mux")
    if not faults or "none" in faults:
        fail("give at least one --fault, none of them named none")
    locator = FaultSite(instances, driver_index(instances), load_index(instances), read_functions(args.liberty))
    sites = {}
    for kind, (wrapper, _signal, pin, place) in faults.items():
        locate = locator.locate_net if place == "pin" else locator.locate
        sites[kind] = locate(wrapper, pin, args.stuck)
        sites[kind]["place"] = place

    # OUTPUTS
    os.makedirs(os.path.join(args.out, "loads"), exist_ok=True)
    elements = write_rtl_map(os.path.join(args.out, "scan_capture_map.svh"), flops, registers)
    write_rtl_faults(os.path.join(args.out, "scan_capture_rtl_faults.svh"), faults, args.stuck)
    write_netlist_faults(os.path.join(args.out, "scan_capture_netlist_faults.svh"), sites)
    write_fault_netlist(args.netlist, os.path.join(args.out, "fault_netlist.v"), sites)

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
        for kind, site in sites.items():
            wrapper, signal, pin, place = faults[kind]
            forces = ",".join(f"{instance}.{key}={value}" for value, _net, loads in site["taps"]
                              for instance, key in loads)
            handle.write(f"{kind} {place} {wrapper} {signal} {pin} {args.stuck} {forces} {site['gate']} {site['cell']} "
                         f"{site['select']} {','.join(site['observers']) or '-'}\n")

    counts = {domain: sum(1 for flop in flops if flop["clock"] == domain) for domain in DOMAINS}
    print(f"Chains {len(chains)}, flops {len(flops)} ({', '.join(f'{d} {n}' for d, n in counts.items())}), "
          f"lockup latches {len(latches)}, register elements {elements}, loads {len(jobs)} jobs")
    for instance, register in registers.items():
        print(f"Register {register} is held by {instance}")
    for kind, site in sites.items():
        wrapper, signal, pin, place = faults[kind]
        if place == "pin":
            loads = ", ".join(f"{instance}.{key}" for instance, key in site["loads"])
            print(f"Fault {kind}: net {site['head']} on {wrapper}.u_macro.{pin} ({wrapper}.{signal} in the RTL) "
                  f"stuck at {args.stuck}; driven by {site['cell']} {site['gate']}; loads forced through one tap: "
                  f"{loads}; observation flops in its fan-out: {', '.join(site['observers']) or 'none'}")
            continue
        forces = ", ".join(f"{key}={value} (net {net})" for _instance, key, net, value in site["forces"])
        print(f"Fault {kind}: {wrapper}.{signal} stuck at {args.stuck}; collar mux {site['cell']} {site['gate']} "
              f"in front of {wrapper}.u_macro.{pin}, select {site['select']}, BIST registers "
              f"{' '.join(site['registers'])}, functional inputs {' '.join(site['functional'])}; "
              f"forced pins {forces}; observed by {', '.join(site['observers'])}")


if __name__ == "__main__":
    main()
