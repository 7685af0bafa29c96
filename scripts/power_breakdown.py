#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
SPLIT_TOLERANCE_UW = 0.5
CLOCK_TREE_NAMES = ("clkbuf", "clkload", "macro_clock_buffer")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB\d|ICG)")
FLOP_CELL = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC)")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
TREE_INPUT = {"ICG": "CLK"}
TREE_OUTPUT = {"ICG": "GCLK"}
ENABLE_PIN = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MONITOR_LINE = re.compile(
    r"^MACRO ACTIVITY (?:\S+?\.dut\.)?(\S+) (\w+) cycles (\d+) addressed (\d+) planned (\d+) "
    r"outside (\d+) clear (\d+) addressed_fraction \S+ planned_fraction \S+\s*$")


class Failure(Exception):
    pass


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top/repair"


def family_of(cell):
    base = cell.split("_ASAP7")[0]
    return re.sub(r"xp?\d+\w*$", "", base) or base


def mw(watts):
    return watts * 1e3


# INPUTS
def read_report(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    figures = json.load(open(path)).get("figures", {})
    needed = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "workload_ns")
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_instances(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path} line 1: unexpected header {header!r}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError(f"{len(fields)} fields")
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise Failure(f"{path} line {number}: cannot parse ({error}): {line.rstrip()[:120]!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path} line {number}: total_w is not the sum of its parts: {line.rstrip()[:120]!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            found = pattern.match(line.rstrip("\n"))
            if not found:
                raise Failure(f"{path} line {number}: cannot parse {line.rstrip()[:120]!r}")
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_timing(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    clocks = {}
    slews = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sdc" and len(fields) > 2 and fields[1] == "create_clock":
            period = float(fields[fields.index("-period") + 1])
            for source in fields[fields.index("-period") + 2:]:
                if source.startswith("ports:"):
                    clocks[source[len("ports:"):]] = period
        elif fields[0] == "register" and len(fields) == 8:
            slews[fields[1].replace("/", ".")] = (float(fields[6]), float(fields[7]))
    if not clocks:
        raise Failure(f"{path}: no create_clock on a port")
    return clocks, slews


def read_limits(path):
    settings = tomllib.load(open(path, "rb"))
    table = settings.get("power", {}).get("macro_mw")
    if not table:
        raise Failure(f"{path}: no [power] macro_mw")
    return {name: float(value) for name, value in table.items()}


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def liberty_group(tokens, position):
    node = {"attributes": {}, "complex": {}, "groups": []}
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            node["attributes"][name] = tokens[position + 2].strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        if tokens[position + 1] != "(":
            raise Failure(f"Liberty: unexpected {tokens[position:position + 3]}")
        close = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
        position = close + 1
        if position < len(tokens) and tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["kind"] = name
            child["name"] = arguments[0] if arguments else ""
            node["groups"].append(child)
            position += 1
        else:
            node["complex"].setdefault(name, []).append(arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return node, position


def number_list(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def read_liberty(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    tokens = liberty_tokens(open(path).read())
    library, _ = liberty_group(tokens[tokens.index("{") + 1:], 0)
    voltage = re.match(r"([\d.]+)\s*(m?V)", library["attributes"].get("voltage_unit", ""))
    capacitance = library["complex"].get("capacitive_load_unit")
    if not voltage or not capacitance:
        raise Failure(f"{path}: no voltage_unit or capacitive_load_unit, so the energy unit is unknown")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    farads = float(capacitance[0][0]) * {"pf": 1e-12, "ff": 1e-15}[capacitance[0][1].lower()]
    joules = farads * volts * volts
    cells = {}
    for cell in (group for group in library["groups"] if group["kind"] == "cell"):
        pins = {}
        for pin in (group for group in cell["groups"] if group["kind"] in ("pin", "bus")):
            tables = []
            for power in (group for group in pin["groups"] if group["kind"] == "internal_power"):
                edges = {}
                for edge in (group for group in power["groups"] if group["kind"] in ("rise_power", "fall_power")):
                    index = number_list(edge["complex"].get("index_1", [["0"]])[0][0])
                    values = number_list(edge["complex"]["values"][0][0])
                    if len(index) != len(values):
                        raise Failure(f"{path}: {cell['name']}/{pin['name']} {edge['kind']} is not a one-index table")
                    edges[edge["kind"]] = (index, [value * joules for value in values])
                tables.append((power["attributes"].get("when"), edges))
            pins[pin["name"]] = {"clock": pin["attributes"].get("clock") == "true", "bus": pin["kind"] == "bus",
                                 "direction": pin["attributes"].get("direction"), "power": tables}
        cells[cell["name"]] = {"pins": pins, "leakage_w": float(cell["attributes"].get("cell_leakage_power", 0))}
    return cells


def interpolate(table, slew):
    index, values = table
    if len(set(values)) == 1:
        return values[0]
    if slew is None:
        raise Failure("no slew for a Liberty table that depends on it")
    if len(index) == 1:
        return values[0]
    lower = 0
    while lower < len(index) - 2 and slew > index[lower + 1]:
        lower += 1
    span = index[lower + 1] - index[lower]
    return values[lower] + (values[lower + 1] - values[lower]) * (slew - index[lower]) / span


def when_probability(text, duty):
    tokens = re.findall(r"[()!&|*+]|[^\s()!&|*+]+", text)

    def expression(position):
        value, position = term(position)
        while position < len(tokens) and tokens[position] in ("|", "+"):
            other, position = term(position + 1)
            value = value + other - value * other
        return value, position

    def term(position):
        value, position = factor(position)
        while position < len(tokens) and tokens[position] in ("&", "*"):
            other, position = factor(position + 1)
            value *= other
        return value, position

    def factor(position):
        if tokens[position] == "!":
            value, position = factor(position + 1)
            return 1.0 - value, position
        if tokens[position] == "(":
            value, position = expression(position + 1)
            return value, position + 1
        return duty(tokens[position]), position + 1

    return expression(0)[0]


# NETLIST
def read_netlist(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    text = open(path).read()
    start = text.find(");", text.find("module"))
    if start < 0:
        raise Failure(f"{path}: no module header")
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    pin_pattern = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "inout", "endmodule", "assign"):
            if statement.startswith("assign"):
                raise Failure(f"{path}: assign statements are not handled: {statement[:80]!r}")
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise Failure(f"{path}: cannot parse {statement[:80]!r}")
        cell, name = found.group(1), found.group(2).lstrip("\\")
        pins = {}
        for pin, net in pin_pattern.findall(found.group(3)):
            net = net.strip().lstrip("\\").strip()
            pins[pin] = net
            if net.startswith("{") or not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (cell, pins)
    return cells, drivers, loads


def trace_clocks(cells, loads, roots):
    tree = {}
    sinks = {}
    pending = [(root, root) for root in roots]
    seen = set(roots)
    while pending:
        net, root = pending.pop()
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            kind = TREE_CELL.match(cell)
            if kind and pin == TREE_INPUT.get(kind.group(1), "A"):
                tree[name] = root
                output = cells[name][1].get(TREE_OUTPUT.get(kind.group(1), "Y"))
                if output and output not in seen:
                    seen.add(output)
                    pending.append((output, root))
            elif not kind:
                sinks[name] = root
    return tree, sinks


def tree_units(cells, loads, tree):
    memo = {}

    def below(name):
        if name in memo:
            return memo[name]
        memo[name] = set()
        kind = TREE_CELL.match(cells[name][0]).group(1)
        output = cells[name][1].get(TREE_OUTPUT.get(kind, "Y"))
        units = set()
        for load, _ in loads.get(output, []):
            units |= below(load) if load in tree else {unit_of(load)}
        memo[name] = units
        return units

    result = {}
    for name in tree:
        if "." in name:
            result[name] = unit_of(name)
        else:
            units = below(name) - {"top/repair"} or below(name)
            result[name] = units.pop() if len(units) == 1 else "shared"
    return result


# MACROS
def macro_split(rows, liberty, activity, slews):
    macros = []
    for name, cell, internal, switching, leakage, total in rows:
        if cell not in liberty:
            continue
        pins = liberty[cell]["pins"]
        clock_pins = sorted(pin for pin, data in pins.items() if data["clock"])
        if not clock_pins:
            raise Failure(f"{cell}: no clock pin in its Liberty")

        def duty(pin):
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"no activity for {key}")
            return activity[key][1]

        clocks = {}
        for pin in clock_pins:
            key = f"{name}.{pin}"
            if key not in activity:
                raise Failure(f"no activity for the clock pin {key}")
            density = activity[key][0]
            rise_slew, fall_slew = slews.get(key, (None, None))
            energies = []
            for when, edges in pins[pin]["power"]:
                if when:
                    raise Failure(f"{cell}/{pin}: a clock pin power with a when condition is not handled")
                energies.append((interpolate(edges["rise_power"], rise_slew),
                                 interpolate(edges["fall_power"], fall_slew)))
            rise = sum(energy[0] for energy in energies)
            fall = sum(energy[1] for energy in energies)
            flat = all(len(set(edges[kind][1])) == 1 for _, edges in pins[pin]["power"] for kind in edges)
            clocks[pin] = {"rise_j": rise, "fall_j": fall, "density": density, "power_w": (rise + fall) / 2 * density,
                           "slew": (rise_slew, fall_slew), "flat": flat}
        rest = 0.0
        bus_rest = 0.0
        prefix = f"{name}."
        for key, (density, _) in activity.items():
            if not key.startswith(prefix):
                continue
            pin = key[len(prefix):]
            base = pin.split("[", 1)[0]
            if base in clock_pins or base not in pins or pins[base]["direction"] != "input":
                continue
            for when, edges in pins[base]["power"]:
                weight = when_probability(when, duty) if when else 1.0
                energy = (interpolate(edges["rise_power"], None) + interpolate(edges["fall_power"], None)) / 2
                if pins[base]["bus"]:
                    bus_rest += energy * weight * density
                else:
                    rest += energy * weight * density
        clock_w = sum(data["power_w"] for data in clocks.values())
        residual = internal - clock_w - rest
        if abs(residual) > SPLIT_TOLERANCE_UW * 1e-6:
            raise Failure(f"{name}: Liberty clock pins {mw(clock_w):.4f} mW and other scalar pins {mw(rest):.4f} mW "
                          f"leave {residual * 1e6:.2f} uW of the sign-off internal power {mw(internal):.4f} mW "
                          f"(at most {SPLIT_TOLERANCE_UW} uW)")
        macros.append({"name": name, "cell": cell, "clocks": clocks, "clock_w": clock_w, "rest_w": internal - clock_w,
                       "bus_w": bus_rest, "internal_w": internal, "switching_w": switching,
                       "leakage_w": leakage, "total_w": total})
    return macros


# ACTIVITY LOGS
def read_monitor(path):
    if not path.is_file():
        raise Failure(f"{path}: missing")
    text = open(path).read()
    lines = [line for line in text.splitlines() if line.startswith("MACRO ACTIVITY")]
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"{path}: the run did not pass")
    ports = {}
    for line in lines:
        found = MONITOR_LINE.match(line)
        if not found:
            raise Failure(f"{path}: cannot parse {line.rstrip()!r}")
        instance, pin = found.group(1), found.group(2)
        cycles, addressed, planned, outside, clear = (int(found.group(index)) for index in range(3, 8))
        if cycles <= 0:
            raise Failure(f"{path}: {instance}/{pin} counted no clk cycle")
        ports[(instance, pin)] = {"cycles": cycles, "addressed": addressed, "planned": planned,
                                  "outside": outside, "clear": clear}
    if not ports:
        raise Failure(f"{path}: no MACRO ACTIVITY lines")
    return ports


# OUTPUT
def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text, notes=()):
    block = [title, "-" * len(title), ""]
    block += [note + "\n" for note in notes]
    block += [text, ""]
    return "\n".join(block)


def f4(value):
    return f"{value:.4f}"


def f3(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(
        description="Power breakdown of a sign-off run, and the macro clock gating estimate")
    parser.add_argument("--signoff", required=True, type=Path,
                        help="sign-off output folder (the one holding report.json)")
    parser.add_argument("--netlist", type=Path, help="layout netlist (default: SIGNOFF/layout/final.v)")
    parser.add_argument("--limits", type=Path, help="configuration with [power] macro_mw, the fixed per-macro figures")
    parser.add_argument("--workload", type=Path, help="log of the workload run with the macro activity monitor")
    parser.add_argument("--runs", type=Path, nargs="*", default=[], help="more monitor logs, tabulated only")
    parser.add_argument("--out", type=Path, help="also write the tables here (reStructuredText)")
    arguments = parser.parse_args()

    power = arguments.signoff / "power"
    report = read_report(arguments.signoff / "report.json")
    rows = read_instances(power / "instances.tsv")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    clock_periods, slews = read_timing(arguments.signoff / "timing" / "func" / "TT" / "sta.tsv")
    liberty = {}
    for path in sorted(power.glob("macro*.lib")):
        liberty.update(read_liberty(path))
    if not liberty:
        raise Failure(f"{power}: no macro Liberty (macro*.lib)")
    cells, drivers, loads = read_netlist(arguments.netlist or arguments.signoff / "layout" / "final.v")
    output = []

    # FIXED MACRO SHARE
    liberty_mw = report["internal_power_mw"] + report["switching_power_mw"] + report["leakage_power_mw"]
    derived_fixed = report["power_mw"] - liberty_mw
    counts = defaultdict(int)
    for _, cell, *_ in rows:
        if cell in liberty:
            counts[cell] += 1
    fixed_rows = []
    if arguments.limits:
        per_macro = read_limits(arguments.limits)
        missing = [cell for cell in counts if cell not in per_macro]
        if missing:
            raise Failure(f"{arguments.limits}: no macro_mw for {', '.join(missing)}")
        fixed = sum(per_macro[cell] * count for cell, count in counts.items())
        for cell in sorted(counts):
            fixed_rows.append([cell, counts[cell], f3(per_macro[cell]), f3(per_macro[cell] * counts[cell])])
        basis = f"[power] macro_mw of {arguments.limits}"
    else:
        fixed = derived_fixed
        for cell in sorted(counts):
            fixed_rows.append([cell, counts[cell], "", ""])
        basis = "report.json, power_mw less internal, switching and leakage"
    fixed_rows.append(["all macros", sum(counts.values()), "", f3(fixed)])

    # TOTALS AGAINST THE REPORT
    sums = {"internal": sum(row[2] for row in rows), "switching": sum(row[3] for row in rows),
            "leakage": sum(row[4] for row in rows)}
    for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw")):
        if abs(mw(sums[key]) - report[figure]) > TOLERANCE_MW:
            raise Failure(f"the {key} power of instances.tsv sums to {mw(sums[key]):.4f} mW, the report's "
                          f"{figure} is {report[figure]:.4f} (within {TOLERANCE_MW})")
    grand = mw(sum(row[5] for row in rows)) + fixed
    if abs(grand - report["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"instances.tsv and the fixed share sum to {grand:.4f} mW, the report's power_mw is "
                      f"{report['power_mw']:.4f} (within {TOLERANCE_MW})")
    macro_sum = mw(sum(row[5] for row in rows if row[1] in liberty)) + fixed
    if abs(macro_sum - report["macro_power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the macros and the fixed share sum to {macro_sum:.4f} mW, the report's macro_power_mw is "
                      f"{report['macro_power_mw']:.4f} (within {TOLERANCE_MW})")

    output.append(section("Fixed macro share", rst_table(["Macro", "Count", "mW each", "mW"], fixed_rows), [
        f"Sign-off power {f3(report['power_mw'])} mW on the workload run. The Liberty-based part (internal, "
        f"switching and leakage of every instance) is {f3(liberty_mw)} mW, and the rest, {f3(derived_fixed)} mW, "
        f"is the fixed per-macro figure that sign-off adds to it. The share shown below comes from {basis}."]))

    # MACRO CLOCK PINS
    macros = macro_split(rows, liberty, activity, slews)
    if not macros:
        raise Failure("no macro instances of the macro Liberty in instances.tsv")
    problems = []
    macro_rows = []
    macro_keys = ("clock_w", "rest_w", "bus_w", "internal_w", "switching_w", "leakage_w", "total_w")
    kinds = defaultdict(lambda: defaultdict(float))
    for macro in sorted(macros, key=lambda item: item["name"]):
        pin_text = ", ".join(f"{pin} {f4(mw(data['power_w']))}" for pin, data in sorted(macro["clocks"].items()))
        macro_rows.append([macro["name"], macro["cell"], pin_text] + [f4(mw(macro[key])) for key in macro_keys])
        kind = kinds[macro["cell"]]
        kind["count"] += 1
        for key in macro_keys:
            kind[key] += macro[key]
    for cell, kind in sorted(kinds.items()):
        macro_rows.append([f"all {int(kind['count'])}", cell, ""] + [f4(mw(kind[key])) for key in macro_keys])
    any_macro = macros[0]
    any_pin = next(iter(any_macro["clocks"].values()))
    without_slew = sorted({pin for macro in macros for pin, data in macro["clocks"].items() if data["slew"][0] is None})
    slew_note = "the TT slews of the func mode's timing at each pin"
    if without_slew:
        slew_note += f" where sign-off lists one (it lists none for {', '.join(without_slew)})"
    flat_note = " The tables are flat in slew, so the slew changes nothing." if all(
        data["flat"] for macro in macros for data in macro["clocks"].values()) else ""
    output.append(section("Macro Liberty power, clock pins and the rest (mW)", rst_table(
        ["Instance", "Cell", "Clock pins", "Clock", "Rest", "Bus pins", "Internal", "Switching", "Leakage", "Total"],
        macro_rows), [
        f"Each clock pin's internal power is the mean of its Liberty rise and fall energies "
        f"({any_pin['rise_j'] * 1e12:.3f} and {any_pin['fall_j'] * 1e12:.3f} pJ) times its annotated toggle rate "
        f"({any_pin['density'] / 1e9:.4f} per ns), read at {slew_note}.{flat_note} The rest is the sign-off internal "
        f"power less that. The Liberty energies of the other scalar input pins (the enables) at their annotated "
        f"rates account for the rest within {SPLIT_TOLERANCE_UW} uW for every macro, which is checked. Bus pins "
        f"is the Liberty energy of the address, data and mask buses at their annotated rates, which is not part "
        f"of the sign-off internal power (nor of this table's totals)."]))

    # CLASSES AND UNITS
    tree, sinks = trace_clocks(cells, loads, list(clock_periods))
    units_of_tree = tree_units(cells, loads, tree)
    missing = [row[0] for row in rows if row[0] not in cells and not FILL_CELL.match(row[1])]
    if missing:
        raise Failure(f"{len(missing)} instances of instances.tsv are not in the netlist, first {missing[0]}")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    classes = {}
    for name, cell, internal, switching, leakage, total in rows:
        if cell in liberty:
            category, unit = "macros", unit_of(name)
        elif FILL_CELL.match(cell):
            category, unit = "fill, decap, tap", "-"
        elif name in tree or name.startswith(CLOCK_TREE_NAMES):
            category, unit = "clock tree", units_of_tree.get(name, unit_of(name))
        elif FLOP_CELL.match(cell):
            category, unit = "flops", unit_of(name)
        else:
            category, unit = "combinational", unit_of(name)
        classes[name] = (category, unit)
        group = groups[(category, unit)]
        group[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            group[index] += value
    order = ["macros", "clock tree", "flops", "combinational", "fill, decap, tap"]
    table_rows = []
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    category_totals = {}
    for category in order:
        keys = sorted((key for key in groups if key[0] == category), key=lambda key: -groups[key][4])
        subtotal = [0, 0.0, 0.0, 0.0, 0.0]
        for key in keys:
            values = groups[key]
            table_rows.append([category, key[1], values[0]] + [f4(mw(value)) for value in values[1:]])
            subtotal = [a + b for a, b in zip(subtotal, values)]
        table_rows.append([f"{category}, all", "", subtotal[0]] + [f4(mw(value)) for value in subtotal[1:]])
        category_totals[category] = subtotal[4]
        totals = [a + b for a, b in zip(totals, subtotal)]
    table_rows.append(["Liberty-based, all", "", totals[0]] + [f4(mw(value)) for value in totals[1:]])
    table_rows.append(["fixed macro share", "", sum(counts.values()), "", "", "", f4(fixed)])
    table_rows.append(["total", "", "", "", "", "", f4(grand)])
    table_rows.append(["sign-off power_mw", "", "", "", "", "", f4(report["power_mw"])])
    tree_cells = sum(1 for name in classes if classes[name][0] == "clock tree")
    named = sum(1 for name in tree if name.startswith(CLOCK_TREE_NAMES))
    output.append(section("Power by class and unit (mW)", rst_table(
        ["Class", "Unit", "Cells", "Internal", "Switching", "Leakage", "Total"], table_rows), [
        "The clock tree is every buffer, inverter and ICG that the clock reaches from the ports "
        f"{', '.join(sorted(clock_periods))} in the layout netlist, through a buffer's or inverter's input or an ICG's "
        f"CLK, and any cell named {', '.join(CLOCK_TREE_NAMES)} besides ({tree_cells} cells, "
        f"{named} of them named so). "
        "Flops are DFF, SDF, DLL, DHL and ASYNC cells, and combinational is every other standard cell. The unit is "
        "the instance's first hierarchical name. A clock tree cell without one takes the unit of all the flops "
        "and macros below it, or 'shared' if they lie in more than one unit. Other cells without one are "
        "'top/repair' (repair buffers, hold buffers, port buffers, spares and the top level's own logic)."]))

    # REPAIR CELLS BY SOURCE
    def source_unit(name):
        seen = set()
        while name not in seen:
            seen.add(name)
            cell, pins = cells[name]
            if "." in name:
                return unit_of(name)
            if not re.match(r"^(BUF|INV|CKINV|HB\d)", cell) or "A" not in pins:
                return "top level logic"
            driver = drivers.get(pins["A"])
            if driver is None:
                return "input port"
            name = driver[0]
        return "top level logic"

    repair = defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if classes[name] == ("combinational", "top/repair"):
            entry = repair[source_unit(name)]
            entry[0] += 1
            entry[1] += total
    output.append(section("Combinational top/repair cells by the unit that drives them", rst_table(
        ["Driving unit", "Cells", "mW"],
        [[unit, value[0], f4(mw(value[1]))] for unit, value in sorted(repair.items(), key=lambda item: -item[1][1])]), [
        "Each repair, hold or port buffer and inverter is followed back through buffers and inverters to the first "
        "cell that is neither, and takes its unit."]))

    comparison = [
        ["macros with the fixed share", f4(macro_sum), f4(report["macro_power_mw"])],
        ["clock tree", f4(mw(category_totals["clock tree"])), f4(report["clock_power_mw"])],
        ["flops", f4(mw(category_totals["flops"])), f4(report["sequential_power_mw"])],
        ["combinational with fill", f4(mw(category_totals["combinational"] + category_totals["fill, decap, tap"])),
         f4(report["combinational_power_mw"])],
        ["total", f4(grand), f4(report["power_mw"])]]
    output.append(section("Against the report's classes (mW)", rst_table(["Class", "This breakdown", "Report"],
                                                                          comparison)))

    # TOP CONSUMERS
    consumers = defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        category, unit = classes[name]
        if category in ("macros", "fill, decap, tap"):
            continue
        consumer = consumers[(unit, category, family_of(cell))]
        consumer[0] += 1
        consumer[1] += total
    top = sorted(consumers.items(), key=lambda item: -item[1][1])[:15]
    output.append(section("Largest non-macro consumers by unit, class and cell family", rst_table(
        ["Unit", "Class", "Family", "Cells", "mW"],
        [[key[0], key[1], key[2], value[0], f4(mw(value[1]))] for key, value in top])))

    # LARGEST NETS
    nets = []
    for name, cell, internal, switching, leakage, total in rows:
        if classes[name][0] in ("macros", "fill, decap, tap") or switching <= 0:
            continue
        outputs = [(pin, net) for pin, net in cells[name][1].items() if pin in OUTPUT_PINS]
        if not outputs:
            continue
        pin, net = outputs[0]
        density = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
        nets.append((switching, net, name, cell, len(loads.get(net, [])), density, len(outputs)))
    nets.sort(reverse=True)
    net_headers = ["Net", "Driver", "Cell", "Loads", "Toggles per ns", "mW"]

    def net_rows(selected):
        return [[net + (" (one of 2 outputs)" if outputs > 1 else ""), name, cell, fanout, f4(density / 1e9),
                 f4(mw(switching))] for switching, net, name, cell, fanout, density, outputs in selected[:10]]

    output.append(section("Largest nets by switching power", rst_table(net_headers, net_rows(nets)), [
        "Switching power is reported per driving instance, so each row is the net on that driver's output pin."]))
    output.append(section("Largest nets by switching power, clock tree left out", rst_table(
        net_headers, net_rows([net for net in nets if classes[net[2]][0] != "clock tree"]))))

    # FLOPS BY CLOCK
    root_density = {root: activity.get(root, (0.0, 0.0))[0] for root in clock_periods}
    flop_rows = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0, 0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if classes[name][0] != "flops":
            continue
        row = flop_rows[classes[name][1]]
        root = sinks.get(name)
        clock_density = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        if root is None or root_density.get(root, 0.0) <= 0:
            row[6] += 1
            row[7] += total
            continue
        if clock_density >= 0.999 * root_density[root]:
            row[0] += 1
            row[1] += total
            output_pin = next((pin for pin in ("QN", "Q") if pin in cells[name][1]), None)
            data = activity.get(f"{name}.{output_pin}", (0.0, 0.0))[0] if output_pin else 0.0
            if data < 0.01 * root_density[root] / 2:
                row[4] += 1
                row[5] += total
        else:
            row[2] += 1
            row[3] += total
    flop_table = []
    flop_total = [0, 0.0, 0, 0.0, 0, 0.0, 0, 0.0]
    for unit, row in sorted(flop_rows.items(), key=lambda item: -(item[1][1] + item[1][3])):
        flop_table.append([unit] + [f4(mw(value)) if index % 2 else value for index, value in enumerate(row)])
        flop_total = [a + b for a, b in zip(flop_total, row)]
    flop_table.append(["all"] + [f4(mw(value)) if index % 2 else value for index, value in enumerate(flop_total)])
    output.append(section("Flops by clock: every cycle or gated", rst_table(
        ["Unit", "Every cycle", "mW", "Gated", "mW", "Every cycle, output < 1%", "mW", "No clock found", "mW"],
        flop_table), [
        "A flop is clocked every cycle when its clock pin toggles at the rate of its clock port (two edges a "
        "cycle), and gated when it toggles less. The third pair counts the flops clocked every cycle whose output "
        "changes in fewer than 1% of the cycles, the candidates for more gating."]))

    # MACRO CLOCK ACTIVITY
    pin_power = {(macro["name"], pin): data for macro in macros for pin, data in macro["clocks"].items()}
    logs = ([("workload", arguments.workload)] if arguments.workload else []) + [
        (path.stem, path) for path in arguments.runs]
    runs = {}
    for label, path in logs:
        ports = read_monitor(path)
        absent = sorted(set(pin_power) - set(ports))
        if absent:
            raise Failure(f"{path}: no line for {absent[0][0]}/{absent[0][1]} ({len(absent)} clock pins missing)")
        runs[label] = ports
        table = []
        for key in sorted(ports):
            port = ports[key]
            enable = f"{key[0]}.{ENABLE_PIN.get(key[1], '')}"
            signoff_duty = f4(activity[enable][1]) if label == "workload" and enable in activity else ""
            table.append([key[0], key[1], port["cycles"], port["addressed"], port["planned"], port["outside"],
                          port["clear"], f4(port["addressed"] / port["cycles"]), f4(port["planned"] / port["cycles"]),
                          signoff_duty])
        notes = [f"Run {path}. Outside counts the cycles in which the port was addressed while the planned enable "
                 "was low, which must be none. Clear counts the cycles of the table or count clear."]
        if label == "workload":
            signoff_cycles = report["workload_ns"] / clock_periods[min(clock_periods, key=clock_periods.get)]
            cycles = next(iter(ports.values()))["cycles"]
            notes.append(f"The run has {cycles} clk cycles. Sign-off's power covers the whole workload run of its "
                         f"own simulation, {report['workload_ns']:.1f} ns or {signoff_cycles:.0f} cycles, whose "
                         f"enable pin duty is in the last column.")
        output.append(section(f"Macro clock pins addressed, run {label}", rst_table(
            ["Macro", "Pin", "Cycles", "Addressed", "Planned", "Outside", "Clear", "Addressed fraction",
             "Planned fraction", "Sign-off enable duty"], table), notes))
        outside = sum(port["outside"] for port in ports.values())
        if outside:
            problems.append(f"{path}: {outside} cycles addressed outside the planned enable")

    # GATING ESTIMATE
    if "workload" in runs:
        ports = runs["workload"]
        estimate = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        fixed_estimate = 0.0
        for key, data in sorted(pin_power.items()):
            port = ports[key]
            idle = 1.0 - port["planned"] / port["cycles"]
            macro = next(macro for macro in macros if macro["name"] == key[0])
            row = estimate[(macro["cell"], key[1])]
            row[0] += 1
            row[1] += data["power_w"]
            row[2] += data["power_w"] * idle
            row[3] += idle
            row[4] = data["rise_j"] + data["fall_j"]
            if arguments.limits:
                fixed_estimate += per_macro[macro["cell"]] / len(macro["clocks"]) * idle
        table = []
        for (cell, pin), row in sorted(estimate.items()):
            table.append([cell, pin, row[0], f"{row[4] * 1e12:.3f}", f4(mw(row[1])), f4(row[3] / row[0]),
                          f4(mw(row[2])), f4(mw(row[1] - row[2]))])
        clock_all = sum(row[1] for row in estimate.values())
        saving = sum(row[2] for row in estimate.values())
        table.append(["all", "", sum(row[0] for row in estimate.values()), "", f4(mw(clock_all)), "",
                      f4(mw(saving)), f4(mw(clock_all - saving))])
        icg_powers = [row[5] for row in rows if row[1].startswith("ICG")
                      and activity.get(f"{row[0]}.GCLK", (0.0, 0.0))[0] > 0]
        overhead = len(pin_power) * statistics.median(icg_powers) if icg_powers else 0.0
        buffers = sum(row[5] for row in rows if row[0].startswith("macro_clock_buffer"))
        lines = [
            ["sign-off power", f3(report["power_mw"])],
            ["saving on the macro clock pins", f3(-mw(saving))],
            [f"{len(pin_power)} ICGs at the median power of this layout's working ICGs", f3(mw(overhead))],
            ["workload power with the macro clocks gated", f3(report["power_mw"] - mw(saving) + mw(overhead))]]
        notes = [
            "The saving of a pin is its Liberty clock power at the annotated rate (the energy of a rising and a "
            "falling edge for every clk cycle) times the fraction of the workload run's clk cycles in which its "
            "planned enable is low. The rest of the macros' Liberty power, their leakage and the fixed macro "
            "share stay as they are, because sign-off adds the fixed share whatever the activity. The macro "
            f"clock buffers ({f3(mw(buffers))} mW) and the clock pin load on their nets are left out of the saving."]
        if arguments.limits:
            lines.append(["the same if the fixed share fell with the gated cycles", f3(
                report["power_mw"] - mw(saving) + mw(overhead) - fixed_estimate)])
            notes.append(f"The last line assumes instead that the fixed per-macro figure is clock energy, "
                         f"split evenly over a macro's clock pins, and falls with the idle fraction "
                         f"({f3(fixed_estimate)} mW). Sign-off does not model it so.")
        output.append(section("Gating the macro clock pins, workload run", rst_table(
            ["Macro", "Pin", "Pins", "pJ per edge pair", "Clock mW", "Mean idle fraction", "Saving mW",
             "Left mW"], table) + "\n\n" + rst_table(["Workload power", "mW"], lines), notes))

    text = "\n".join(output)
    print(text)
    if arguments.out:
        arguments.out.write_text(text + "\n")
    if problems:
        for problem in problems:
            print(f"power_breakdown: {problem}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
