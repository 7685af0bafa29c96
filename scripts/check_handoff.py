#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIMEOUT_S = 1800
# A warning or an error of the open tools, once they read the hand-off views
PROBLEM = re.compile(r"\[(WARNING|ERROR)\b|^(Warning|Error)\b", re.M)
VIEW_MARKER = "Reading the hand-off views"


class Step:
    def __init__(self, name, tool, view):
        self.name = name
        self.tool = tool
        self.view = view
        self.misses = []
        self.notes = []
        self.text = ""

    @property
    def passed(self):
        return not self.misses


def run(step, command, log, env=None, cpus=None):
    """Runs one tool; a crash, a time-out or a non-zero exit is a miss."""
    full_env = dict(os.environ)
    full_env.update(env or {})
    full_env["QT_QPA_PLATFORM"] = "offscreen"
    if cpus:
        command = ["taskset", "-c", cpus] + command
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=full_env, stdout=out, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        step.misses.append(f"{command[0]} could not start: {error}")
        return ""
    step.text = open(log, errors="replace").read()
    if code is None:
        step.misses.append(f"timed out after {TIMEOUT_S} s (log {log})")
    elif code != 0:
        step.misses.append(f"exit code {code} (log {log})")
    return step.text


def judge_log(step, text, marker=VIEW_MARKER, finished="READ FINISHED", allowed=None):
    """Every warning or error after the marker is a miss, and so is a run that never finished."""
    at = text.find(marker)
    if at < 0:
        step.misses.append(f"the log has no line '{marker}'")
        return
    passed_by = 0
    for match in PROBLEM.finditer(text, at):
        line = text[text.rfind("\n", 0, match.start()) + 1:text.find("\n", match.start())]
        if allowed and re.search(allowed, line):
            passed_by += 1
            continue
        step.misses.append(f"tool message: {line.strip()}")
    if passed_by:
        step.notes.append(f"{passed_by} messages matching '{allowed}' passed by")
    if finished not in text[at:]:
        step.misses.append(f"the log has no line '{finished}'")


def netlist_ports(path, top):
    """Bit-level ports of the top module of a netlist, with their directions."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def bit_level(names):
    """Drops the bus names that stand beside their bits."""
    return {name: value for name, value in names.items()
            if not any(other.startswith(name + "[") for other in names)}


def compare_ports(step, expected, found, what):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    if missing:
        step.misses.append(f"{len(missing)} ports of the netlist are missing from {what}: {missing[:5]}")
    if extra:
        step.misses.append(f"{what} has {len(extra)} ports that the netlist lacks: {extra[:5]}")
    if wrong:
        step.misses.append(f"{len(wrong)} ports have another direction in {what}: {wrong[:5]}")


def sdc_commands(path):
    commands = []
    command = ""
    for line in open(path).read().split("\n"):
        command += line
        if line.endswith("\\"):
            command += "\n"
            continue
        commands.append(command)
        command = ""
    return commands


def port_clocks(sdc):
    """Port, direction and clock of every set_input_delay and set_output_delay."""
    found = {}
    for command in sdc_commands(sdc):
        match = re.match(r"\s*set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$", command)
        if match:
            direction, clock, port = match.groups()
            found.setdefault(port, (direction, set()))[1].add(clock)
    return found


# READ-BACK STEPS

def check_abstract(options, paths, netlist):
    step = Step("abstract", "openroad", f"{os.path.basename(paths['lef'])}, {os.path.basename(netlist)}")
    log = os.path.join(options.logs, "check_abstract.log")
    text = run(step, ["openroad", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_read.tcl")], log,
               {"LEFS": options.lefs, "LIBERTY": options.liberty["SS"], "HANDOFF_LEF": paths["lef"], "NETLIST": netlist,
                "TOP": options.top},
               options.cpus)
    judge_log(step, text)
    pins = {}
    for name, io_type, sig_type, layers in re.findall(r"^Pin (\S+) (\S+) (\S+) ?(.*)$", text, re.M):
        pins[name] = (io_type, sig_type, layers)
    if not re.search(rf"^Macro {re.escape(options.top)}: class BLOCK", text, re.M):
        step.misses.append(f"the abstract has no BLOCK macro {options.top}")
    ports = netlist_ports(netlist, options.top)
    if ports is None:
        step.misses.append(f"{netlist} has no module {options.top}")
        return step
    lef_ports = {name: value[0].lower() for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    compare_ports(step, ports, lef_ports, "the LEF")
    for name in options.clocks.split():
        if pins.get(name, ("", ""))[1] != "CLOCK":
            step.misses.append(f"clock port {name} is not a clock pin in the LEF")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        io_type, sig_type, layers = pins.get(name, ("", "", ""))
        if sig_type != use or not all(layer in layers for layer in options.supply_layers.split()):
            step.misses.append(f"supply pin {name} is not a {use} pin with shapes on {options.supply_layers}: {sig_type} {layers}")
    blocked = set(re.findall(r"^Obstruction (\S+) ", text, re.M))
    for layer in options.obstruction_layers.split():
        if layer not in blocked:
            step.misses.append(f"the LEF has no obstruction on {layer}")
    instances = re.search(r"^Netlist \S+: (\d+) instances", text, re.M)
    step.notes.append(f"{len(lef_ports)} signal pins equal to the netlist's ports, obstructions on {' '.join(sorted(blocked))}"
                      + (f", netlist linked with {instances.group(1)} instances" if instances else ""))
    return step


def check_supply_netlist(options, paths):
    step = Step("supply netlist", "openroad", os.path.basename(paths["supply_netlist"]))
    log = os.path.join(options.logs, "check_supply_netlist.log")
    text = run(step, ["openroad", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_read.tcl")], log,
               {"LEFS": options.lefs, "LIBERTY": "", "HANDOFF_LEF": paths["lef"],
                "NETLIST": paths["supply_netlist"], "TOP": options.top},
               options.cpus)
    # The netlist with supply pins is linked against the LEF views alone, because the macros'
    # Liberty views have no supply pins. Every master then lacks a timing view, by design.
    judge_log(step, text, allowed=r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell")
    supply = re.search(r"^Supply pins: (\d+) connected, (\d+) open", text, re.M)
    if not supply or int(supply.group(1)) == 0 or int(supply.group(2)) != 0:
        step.misses.append(f"supply pins not all connected: {supply.group(0) if supply else 'no count'}")
    else:
        step.notes.append(supply.group(0))
    ports = netlist_ports(paths["supply_netlist"], options.top)
    plain = netlist_ports(paths["netlist"], options.top)
    if ports is None or plain is None:
        step.misses.append("a netlist has no top module")
    else:
        signal = {name: value for name, value in ports.items() if name not in ("VDD", "VSS")}
        compare_ports(step, plain, signal, "the netlist with supply pins")
        if ports.get("VDD") != "inout" or ports.get("VSS") != "inout":
            step.misses.append("the netlist with supply pins has no VDD and VSS ports")
    return step


def check_model(options, paths, corner):
    step = Step(f"Liberty {corner}", "sta", os.path.basename(paths["liberty"][corner]))
    log = os.path.join(options.logs, f"check_model_{corner}.log")
    text = run(step, ["sta", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_timing.tcl")], log,
               {"STEP": "model", "TOP": options.top, "MODEL": paths["liberty"][corner]}, options.cpus)
    judge_log(step, text)
    found = bit_level(dict(re.findall(r"^Model port (\S+) (\S+)$", text, re.M)))
    ports = netlist_ports(paths["netlist"], options.top) or {}
    compare_ports(step, ports, found, f"the {corner} model")
    arcs = {kind: len(re.findall(rf"timing_type : {kind}\b", open(paths["liberty"][corner]).read()))
            for kind in ("setup_rising", "hold_rising", "rising_edge", "falling_edge", "combinational")}
    step.notes.append(f"{len(found)} ports; arcs " + ", ".join(f"{kind} {count}" for kind, count in arcs.items()))
    return step


def check_parasitics(options, paths):
    step = Step("SPEF", "sta", ", ".join(os.path.basename(paths["spef"][corner]) for corner in options.corners))
    log = os.path.join(options.logs, "check_spef.log")
    text = run(step, ["sta", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_timing.tcl")], log,
               {"STEP": "spef", "TOP": options.top, "LIBERTY": options.liberty["SS"], "NETLIST": paths["netlist"],
                "SPEFS": " ".join(paths["spef"][corner] for corner in options.corners), "REPORT_DIR": options.logs},
               options.cpus)
    judge_log(step, text)
    for corner in options.corners:
        spef = paths["spef"][corner]
        at = text.find(f"Reading {spef}")
        section = text[at:text.find("Reading ", at + 8) if text.find("Reading ", at + 8) > 0 else len(text)] if at >= 0 else ""
        counts = re.search(r"^Annotation: (\d+) drivers without parasitics, (\d+) of them with loads, (\d+) partially annotated", section, re.M)
        if not counts:
            step.misses.append(f"{os.path.basename(spef)}: no annotation report")
        elif int(counts.group(2)) or int(counts.group(3)):
            step.misses.append(f"{os.path.basename(spef)}: {counts.group(2)} drivers with loads lack parasitics, "
                               f"{counts.group(3)} are partially annotated")
        else:
            unloaded = counts.group(1)
    if step.passed:
        step.notes.append(f"every loaded driver annotated in each file ({unloaded} drivers without loads have none)")
    return step


def check_constraints(options, paths, mode):
    step = Step(f"SDC {mode}", "sta", os.path.basename(paths["sdc"][mode]))
    log = os.path.join(options.logs, f"check_sdc_{mode}.log")
    text = run(step, ["sta", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_timing.tcl")], log,
               {"STEP": "sdc", "TOP": options.top, "LIBERTY": options.liberty["SS"], "NETLIST": paths["netlist"],
                "SDC": paths["sdc"][mode]}, options.cpus)
    judge_log(step, text)
    clocks = re.search(r"^Constraints read: (\d+) clocks", text, re.M)
    if not clocks or int(clocks.group(1)) == 0:
        step.misses.append("no clock defined")
    else:
        step.notes.append(f"{clocks.group(1)} clocks, read at SS against the netlist without parasitics")
    return step


def check_gds(options, paths):
    step = Step("GDS", "KLayout", f"{os.path.basename(paths['gds'])} against {os.path.basename(paths['lef'])}")
    log = os.path.join(options.logs, "check_gds.log")
    python = os.environ.get("PYTHON_EXE", "python3")
    text = run(step, [python, os.path.join(HERE, "check_handoff_gds.py"), "--gds", paths["gds"], "--lef", paths["lef"],
                      "--reference-def", options.reference_def, "--top", options.top,
                      "--keepout-layers", options.keepout_layers, "--obstruction-layers", options.obstruction_layers,
                      "--supply-layers", options.supply_layers], log, cpus=options.cpus)
    step.misses += re.findall(r"^MISS: (.*)$", text, re.M)
    if "GDS CHECK PASSED" not in text and not step.misses:
        step.misses.append("the GDS check did not finish")
    if step.passed:
        step.notes.append("outline, keep-out free of metal on " + options.keepout_layers
                          + ", supply straps within the supply pins, every signal pin on a pin shape with its label")
    return step


# MODEL AGAINST FLAT TIMING

def write_wrapper(path, netlist, top):
    """A top with the block's ports and one instance of the model."""
    text = open(netlist).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S).group(1)
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;)", module, re.M)
    with open(path, "w") as out:
        out.write(f"module {top}_model_top ({', '.join(name for _, name in declarations)});\n")
        for declaration, _ in declarations:
            out.write(f"  {declaration.strip()}\n")
        connections = ",\n    ".join(f".{name}({name})" for _, name in declarations)
        out.write(f"  {top} u_block (\n    {connections});\nendmodule\n")


def compare_models(options, paths):
    step = Step("model against flat", "sta", f"{os.path.basename(paths['liberty']['SS'])} against "
                f"{os.path.basename(paths['netlist'])} with {os.path.basename(paths['spef']['SS'])}")
    work = os.path.join(options.logs, "compare")
    os.makedirs(work, exist_ok=True)
    func_sdc = paths["sdc"]["func"]
    clocked = port_clocks(func_sdc)
    ports = netlist_ports(paths["netlist"], options.top) or {}
    compared = []
    skipped = []
    for port in sorted(ports):
        if port not in clocked:
            skipped.append((port, "no port delay in the functional mode"))
        elif len(clocked[port][1]) != 1:
            skipped.append((port, f"delays on several clocks {sorted(clocked[port][1])}"))
        else:
            compared.append((port, clocked[port][0], next(iter(clocked[port][1]))))
    port_words = " ".join(f"{port} {direction} {clock}" for port, direction, clock in compared)

    commands = sdc_commands(func_sdc)
    drop = re.compile(r"\s*(set_driving_cell|set_input_delay|set_output_delay)\s")
    flat_sdc = os.path.join(work, "flat.sdc")
    open(flat_sdc, "w").write("\n".join(command for command in commands if not drop.match(command)) + "\n")
    # The model's delay arcs hold no derate, so the top's own derates apply to them: the model
    # side takes the mode's derates that name no object, as a top would.
    keep = re.compile(r"\s*(create_clock|set_propagated_clock|set_load)\s|\s*set_timing_derate\s+-(early|late)\s+\S+\s*$")
    model_sdc = os.path.join(work, "model.sdc")
    open(model_sdc, "w").write("\n".join(command for command in commands if keep.match(command)) + "\n")
    wrapper = os.path.join(work, "model_top.v")
    write_wrapper(wrapper, paths["netlist"], options.top)

    results = {}
    for side, env in (
            ("flat", {"LIBERTY": options.liberty["SS"], "NETLIST": paths["netlist"], "LINK_TOP": options.top,
                      "SPEF": paths["spef"]["SS"], "SDC": flat_sdc}),
            ("model", {"LIBERTY": paths["liberty"]["SS"], "NETLIST": wrapper, "LINK_TOP": f"{options.top}_model_top",
                       "SDC": model_sdc})):
        env.update({"TOP": options.top, "PORTS": port_words})
        log = os.path.join(options.logs, f"compare_{side}.log")
        text = run(step, ["sta", "-no_splash", "-exit", os.path.join(HERE, "check_handoff_compare.tcl")], log, env, options.cpus)
        judge_log(step, text, marker="Reading the design", finished="COMPARE FINISHED")
        results[side] = {port: value for port, value in re.findall(r"^PORT (\S+) \S+ \S+ (\S+)$", text, re.M)}

    rows = []
    worst = 0.0
    for port, direction, clock in compared:
        flat = results["flat"].get(port)
        model = results["model"].get(port)
        kind = "setup" if direction == "input" else "clock-to-output"
        if flat is None or model is None:
            step.misses.append(f"{port}: no result from {'flat timing' if flat is None else 'the model'}")
            continue
        if flat == "none" and model == "none":
            skipped.append((port, "no timed path to a register in either, in the functional mode"))
            continue
        if flat == "none" or model == "none":
            step.misses.append(f"{port}: {kind} timed only in the {'model' if flat == 'none' else 'flat netlist'}")
            continue
        difference = float(model) - float(flat)
        worst = max(worst, abs(difference))
        rows.append((port, kind, clock, float(flat), float(model), difference))
        if abs(difference) > options.tolerance_ps:
            step.misses.append(f"{port}: {kind} {model} ps in the model against {flat} ps flat")
    step.notes.append(f"{len(rows)} ports compared, worst difference {worst:.2f} ps, tolerance {options.tolerance_ps:g} ps")
    step.rows = rows
    step.skipped = skipped
    return step


def write_compare_report(options, step, path):
    lines = ["Liberty model against flat timing at SS", "",
             f"Model: {os.path.basename(options.paths['liberty']['SS'])}, read in sta in a wrapper with one instance of it.",
             f"Flat: {os.path.basename(options.paths['netlist'])} with {os.path.basename(options.paths['spef']['SS'])} "
             "and the SS cell libraries in sta.",
             "Both sides: the clocks, loads and global derates of the functional mode, zero delay on each compared "
             "port, no clock uncertainty, no driving cell. The flat side also keeps the macro derates, case analysis "
             "and exceptions of the mode. The model's delay arcs hold no derate, so a top's own derates apply to "
             "them, as they do here.",
             "Setup is the time before the capturing edge at the clock port by which an input must be stable. "
             "Clock-to-output is the latest arrival at an output after the clock's rising edge at time zero "
             "(tap_tdo is launched at the falling edge of tck).",
             f"Tolerance: {options.tolerance_ps:g} ps on each port.", ""]
    rows = getattr(step, "rows", [])
    for kind in ("setup", "clock-to-output"):
        selected = [row for row in rows if row[1] == kind]
        if not selected:
            continue
        by_difference = sorted(selected, key=lambda row: -abs(row[5]))
        lines.append(f"{kind}: {len(selected)} ports, worst difference {abs(by_difference[0][5]):.2f} ps "
                     f"({by_difference[0][0]})")
    lines += ["", f"{'Port':<24} {'Kind':<16} {'Clock':<6} {'Flat ps':>10} {'Model ps':>10} {'Diff ps':>8}"]
    for port, kind, clock, flat, model, difference in rows:
        lines.append(f"{port:<24} {kind:<16} {clock:<6} {flat:>10.2f} {model:>10.2f} {difference:>8.2f}")
    lines += ["", "Not compared"]
    reasons = {}
    for port, reason in getattr(step, "skipped", []):
        reasons.setdefault(reason, []).append(port)
    for reason, ports in sorted(reasons.items()):
        lines.append(f"- {reason}: {len(ports)} ports ({', '.join(ports[:8])}{', ...' if len(ports) > 8 else ''})")
    lines += ["- Hold and the earliest clock-to-output, at every corner: not compared.",
              "- The TT and FF models: not compared with flat timing, only read back.",
              "- The modes other than func: the model is written for the functional mode alone.", ""]
    lines += [f"MISS: {miss}" for miss in step.misses]
    lines.append("COMPARE PASSED" if step.passed else "COMPARE FAILED")
    open(path, "w").write("\n".join(lines) + "\n")


# DAMAGED VIEWS
# Each read-back is given a copy of its view damaged in the one way that it judges, and must
# reject it.

def check_spares(options, paths):
    """Every line of the spare list names an instance of the hand-off netlist, of the listed cell."""
    step = Step("spare list", "python", paths["spares"])
    try:
        lines = [line.split() for line in open(paths["spares"]) if line.strip() and not line.startswith("#")]
        netlist = open(paths["netlist"]).read()
    except OSError as error:
        step.misses.append(str(error))
        return step
    cells = {name: cell for cell, name in re.findall(r"^\s*(\w+)\s+(spare_\w+)\s*\(", netlist, re.M)}
    if not lines:
        step.misses.append("the list names no spare cell")
    used = 0
    for fields in lines:
        # After a metal-only ECO a used spare carries "used:" and the fix that it serves.
        if len(fields) > 6 and fields[5] == "used:":
            used += 1
        elif len(fields) != 5:
            step.misses.append(f"unparsed line: {' '.join(fields)}")
            continue
        name, cell = fields[0], fields[1]
        if name not in cells:
            step.misses.append(f"{name} is not in the netlist")
        elif cells[name] != cell:
            step.misses.append(f"{name} is {cells[name]} in the netlist, {cell} in the list")
    listed = {fields[0] for fields in lines}
    for name in sorted(set(cells) - listed):
        step.misses.append(f"{name} is in the netlist but not in the list")
    step.notes.append(f"{len(lines)} spare cells, {used} of them used by an ECO, {len(cells)} in the netlist")
    return step


def damage(options, bad):
    os.makedirs(bad, exist_ok=True)
    paths = options.paths
    cases = []

    lef = open(paths["lef"]).read()
    no_m3 = re.sub(r"(  OBS\n(?:.*\n)*?)    LAYER M3 ;\n(?:        RECT .*\n)+", r"\1", lef)
    open(os.path.join(bad, "no_m3_obstruction.lef"), "w").write(no_m3)
    cases.append(("LEF without its M3 obstruction", check_gds, {"lef": os.path.join(bad, "no_m3_obstruction.lef")}))
    no_pin = re.sub(r"  PIN res_valid\n(?:.*\n)*?  END res_valid\n", "", lef)
    open(os.path.join(bad, "no_pin.lef"), "w").write(no_pin)
    cases.append(("LEF without pin res_valid", lambda o, p: check_abstract(o, p, p["netlist"]),
                  {"lef": os.path.join(bad, "no_pin.lef")}))

    netlist = open(paths["supply_netlist"]).read()
    open(os.path.join(bad, "open_supply.v"), "w").write(netlist.replace(".VDD(VDD)", ".VDD()", 1))
    cases.append(("supply netlist with one VDD pin open", check_supply_netlist, {"supply_netlist": os.path.join(bad, "open_supply.v")}))

    spef = open(paths["spef"]["SS"]).read()
    first = spef.find("*D_NET ")
    cut = spef[:first] + spef[spef.find("*END\n", first) + 5:]
    open(os.path.join(bad, "one_net_less.spef"), "w").write(cut)
    cases.append(("SPEF with one net taken out", check_parasitics,
                  {"spef": {corner: os.path.join(bad, "one_net_less.spef") for corner in options.corners}}))

    sdc = open(paths["sdc"]["func"]).read() + "set_case_analysis 0 [get_pins {no_such_instance/A}]\n"
    open(os.path.join(bad, "stray_pin.sdc"), "w").write(sdc)
    cases.append(("func SDC naming a pin that the netlist lacks", lambda o, p: check_constraints(o, p, "func"),
                  {"sdc": dict(paths["sdc"], func=os.path.join(bad, "stray_pin.sdc"))}))

    model = open(paths["liberty"]["SS"]).read().replace('pin("res_valid")', 'pin("res_valid_renamed")')
    open(os.path.join(bad, "renamed_pin.lib"), "w").write(model)
    cases.append(("SS model with pin res_valid renamed", lambda o, p: check_model(o, p, "SS"),
                  {"liberty": dict(paths["liberty"], SS=os.path.join(bad, "renamed_pin.lib"))}))
    cases.append(("FF model given as the SS model", compare_models, {"liberty": dict(paths["liberty"], SS=paths["liberty"]["FF"])}))

    gds = os.path.join(bad, "keepout_wire.gds")
    python = os.environ.get("PYTHON_EXE", "python3")
    blockage = re.search(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", open(options.reference_def).read(), re.S)
    x0, y0, x1, y1 = (int(value) / 1000 for value in blockage.groups())
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    script = ("import klayout.db as k, sys\n"
              "l = k.Layout(); l.read(sys.argv[1]); t = l.top_cell()\n"
              f"t.shapes(l.layer(20, 0)).insert(k.DBox({cx - 1}, {cy - 0.009}, {cx + 1}, {cy + 0.009}))\n"
              "l.write(sys.argv[2])\n")
    subprocess.run(["taskset", "-c", options.cpus, python, "-c", script, paths["gds"], gds], check=True)
    cases.append(("GDS with an M2 wire in the keep-out", check_gds, {"gds": gds}))

    spares = open(paths["spares"]).read().replace("spare_00_", "spare_xx_", 1)
    open(os.path.join(bad, "renamed_spare.txt"), "w").write(spares)
    cases.append(("spare list naming an instance that the netlist lacks", check_spares,
                  {"spares": os.path.join(bad, "renamed_spare.txt")}))

    failures = 0
    logs = options.logs
    for title, check, replaced in cases:
        options.logs = os.path.join(logs, "bad", re.sub(r"\W+", "_", title))
        os.makedirs(options.logs, exist_ok=True)
        step = check(options, dict(paths, **replaced))
        if step.passed:
            print(f"BAD CASE NOT REJECTED: {title}")
            failures += 1
        else:
            print(f"Rejected, as it must be: {title}: {step.misses[0]}")
    options.logs = logs
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--cpus", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--keepout-layers", required=True)
    parser.add_argument("--obstruction-layers", required=True)
    parser.add_argument("--supply-layers", required=True)
    for corner in ("SS", "TT", "FF"):
        parser.add_argument(f"--liberty-{corner}", required=True)
    parser.add_argument("--bad")
    options = parser.parse_args()
    options.corners = options.corners.split()
    options.liberty = {corner: getattr(options, f"liberty_{corner}") for corner in ("SS", "TT", "FF")}
    os.makedirs(options.logs, exist_ok=True)
    base = os.path.join(options.handoff, options.top)
    options.paths = {
        "gds": base + ".gds", "lef": base + ".lef", "netlist": base + ".v", "supply_netlist": base + "_supply.v",
        "spef": {corner: f"{base}_{corner}.spef" for corner in options.corners},
        "liberty": {corner: f"{base}_{corner}.lib" for corner in options.corners},
        "sdc": {mode: f"{base}_{mode}.sdc" for mode in options.modes.split()},
        "spares": os.path.join(options.handoff, "spare_cells.txt"),
    }

    if options.bad:
        failures = damage(options, options.bad)
        print("HANDOFF BAD CASES REJECTED" if not failures else f"HANDOFF BAD CASES: {failures} not rejected")
        return 1 if failures else 0

    paths = options.paths
    steps = [check_abstract(options, paths, paths["netlist"]), check_supply_netlist(options, paths)]
    steps += [check_model(options, paths, corner) for corner in options.corners]
    steps.append(check_parasitics(options, paths))
    steps += [check_constraints(options, paths, mode) for mode in options.modes.split()]
    steps.append(check_gds(options, paths))
    steps.append(check_spares(options, paths))
    comparison = compare_models(options, paths)
    steps.append(comparison)
    write_compare_report(options, comparison, os.path.join(options.handoff, "compare_report.txt"))

    lines = ["Read-back of the hand-off views", "", f"{'Check':<20} {'Tool':<9} {'Result':<7} View"]
    for step in steps:
        lines.append(f"{step.name:<20} {step.tool:<9} {'passed' if step.passed else 'FAILED':<7} {step.view}")
        for note in step.notes:
            lines.append(f"{'':<38}{note}")
        for miss in step.misses:
            lines.append(f"{'':<38}MISS: {miss}")
    lines += ["", "Not read back: the scan chain file and the test sequences, which are copied unchanged; the kit's "
              "own Liberty and LEF files, whose warnings are not judged."]
    failed = [step.name for step in steps if not step.passed]
    lines.append("HANDOFF CHECK PASSED" if not failed else f"HANDOFF CHECK FAILED: {', '.join(failed)}")
    open(os.path.join(options.handoff, "readback_report.txt"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
