#!/usr/bin/env python3
"""Cut the wiring of each lost pin from the nets that the ECO only took pins from.

A net keeps all its wires but those that touch the pin that it lost. Everything else of the net,
its upper layers included, stays exactly as it was.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("trim", help="lines of net, instance and pin that the net lost")
parser.add_argument("def_out")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--cut-top-layer", default="M2", help="the highest layer on which dangling wiring is cut back")
args = parser.parse_args()

# CELL PINS AND VIAS
macros = {}
via_layers = {}
via_rects = collections.defaultdict(dict)
for path in args.lef:
    macro = None
    pin = None
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": collections.defaultdict(list)}
            macros[words[1]] = macro
        elif words[0] == "VIA" and macro is None:
            via = words[1]
            via_layers[via] = []
        elif via and words[0] == "LAYER":
            via_layers[via].append(words[1].rstrip(";"))
        elif via and words[0] == "RECT":
            via_rects[via][via_layers[via][-1]] = tuple(round(float(value) * 1000) for value in words[1:5])
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif macro is not None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "PIN":
            pin = words[1]
        elif macro is not None and pin and words[0] == "LAYER":
            layer = words[1]
        elif macro is not None and pin and words[0] == "RECT":
            macro["pins"][pin].append((layer, *map(float, words[1:5])))
        elif macro is not None and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None

top_layer = int(args.cut_top_layer[1:])
layer_width = {}
layer_area = {}
for path in args.lef:
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("M") and not line.startswith(" "):
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in layer_width:
            layer_width[layer] = round(float(words[1]) * 1000)
        elif layer and words[:1] == ["AREA"] and layer not in layer_area:
            layer_area[layer] = round(float(words[1]) * 1e6)
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None

lines = open(args.def_in).read().split("\n")
units = None
for line in lines:
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
        break
in_vias = False
for line in lines:
    if line.startswith("VIAS "):
        in_vias = True
        continue
    if line.startswith("END VIAS"):
        break
    if in_vias and line.strip().startswith("- "):
        current_via = line.split()[1]
        via_layers[current_via] = []
    if in_vias:
        for match in re.finditer(r"\+ (?:RECT|LAYERS)\s+(\S+)(?:\s+(\S+)\s+(\S+))?", line):
            via_layers[current_via].extend(name for name in match.groups() if name and not name.lstrip("-").isdigit())

trims = collections.defaultdict(set)
for line in open(args.trim):
    words = line.split()
    if len(words) == 3:
        trims[words[0]].add((words[1], words[2]))


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


wanted = {def_name(name): name for name in trims}

# COMPONENTS
needed = set()
placement = {}
entries = {}
inside = None
start = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = "nets"
        continue
    if line.startswith("END NETS"):
        inside = None
    if inside == "nets":
        if start is None and line.lstrip().startswith("- "):
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            if name in wanted:
                entries[name] = (start, number)
            start = None
missing = [wanted[name] for name in wanted if name not in entries]
if missing:
    sys.exit(f"trim: nets not in {args.def_in}: {missing}")
for pins_lost in trims.values():
    needed.update(inst for inst, pin in pins_lost)
for name, (first, last) in entries.items():
    text = " ".join(lines[first:last + 1])
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
        needed.add(inst)
in_components = False
for line in lines:
    if line.startswith("COMPONENTS"):
        in_components = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if in_components:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match.group(1) in needed:
            placement[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))


def pin_rects(inst, pin):
    cell, x, y, orient = placement[inst]
    macro = macros[cell]
    width, height = (value * units for value in macro["size"])
    rects = []
    for layer, x1, y1, x2, y2 in macro["pins"][pin]:
        x1, y1, x2, y2 = (round(value * units) for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        else:
            sys.exit(f"trim: orientation {orient} of {inst} is not handled")
        rects.append((layer, *box))
    if not rects:
        sys.exit(f"trim: no shapes for {inst}/{pin} ({cell})")
    return rects


# ROUTING
def parse_routing(text):
    """Elements of a net's routing: ('wire', layer, p, q, ext_p, ext_q, taper), ('via', layer, p, name, taper),
    ('rect', layer, p, rect, taper)."""
    elements = []
    body = text[text.index("+ ROUTED") + len("+ ROUTED"):] if "+ ROUTED" in text else ""
    body = body.rstrip().rstrip(";")
    for path in re.split(r"\bNEW\b", body):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        taper = False
        point = None
        last_was_point = False
        while position < len(tokens):
            token = tokens[position]
            if token == "TAPER":
                taper = True
                position += 1
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) > 2 else None
                new_point = (x, y)
                if last_was_point:
                    elements.append(("wire", layer, point, new_point, previous_extension, extension, taper))
                point = new_point
                previous_extension = extension
                last_was_point = True
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                elements.append(("rect", layer, point, tuple(int(v) for v in tokens[position + 2:close]), taper))
                position = close + 1
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE", "SHIELD"):
                raise ValueError(f"routing keyword {token} is not handled")
            else:
                elements.append(("via", layer, point, token, taper))
                layers = [name for name in via_layers.get(token, []) if name.startswith("M")]
                if layer not in layers or len(layers) != 2:
                    raise ValueError(f"via {token} does not join {layer} to one other metal")
                layer = layers[0] if layers[1] == layer else layers[1]
                last_was_point = True
                previous_extension = None
                position += 1
    return elements


def on_segment(point, p, q):
    (x, y), (x1, y1), (x2, y2) = point, p, q
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def emit(elements):
    out = []
    for element in elements:
        kind, layer = element[0], element[1]
        taper = " TAPER" if element[-1] else ""
        if kind == "wire":
            _, _, p, q, ext_p, ext_q, _ = element
            first = f"( {p[0]} {p[1]}{' ' + ext_p if ext_p else ''} )"
            second = f"( {q[0]} {q[1]}{' ' + ext_q if ext_q else ''} )"
            out.append(f"{layer}{taper} {first} {second}")
        elif kind == "via":
            _, _, p, name, _ = element
            out.append(f"{layer}{taper} ( {p[0]} {p[1]} ) {name}")
        else:
            _, _, p, rect, _ = element
            out.append(f"{layer}{taper} ( {p[0]} {p[1]} ) RECT ( {' '.join(map(str, rect))} )")
    if not out:
        return []
    return ["      + ROUTED " + out[0]] + ["      NEW " + text for text in out[1:]]


report = []
replacement = {}
for def_net, (first, last) in entries.items():
    name = wanted[def_net]
    text = " ".join(line.strip() for line in lines[first:last + 1])
    head = text[:text.index("+ ROUTED")] if "+ ROUTED" in text else text.rstrip().rstrip(";")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
    try:
        elements = parse_routing(text)
    except ValueError as error:
        sys.exit(f"trim: net {name}: {error}")
    remaining = [(inst, pin) for inst, pin in pins if inst != "PIN"]
    lost = trims[name]
    for inst, pin in lost:
        if (inst, pin) in remaining:
            sys.exit(f"trim: {inst}/{pin} is still on {name}")
    terminal_rects = [rect for inst, pin in remaining for rect in pin_rects(inst, pin)]
    if any(inst == "PIN" for inst, pin in pins):
        sys.exit(f"trim: net {name} has a port, which is not handled")

    # Split every wire at the points of other elements that lie on it, so that a branch that
    # starts in the middle of a wire meets it at a node.
    points = collections.defaultdict(set)
    for element in elements:
        points[element[1]].add(element[2])
        if element[0] == "wire":
            points[element[1]].add(element[3])
        if element[0] == "via":
            layers = [n for n in via_layers[element[3]] if n.startswith("M")]
            for other in layers:
                points[other].add(element[2])
    split = []
    origin = []
    for number_in_net, element in enumerate(elements):
        if element[0] != "wire":
            split.append(element)
            origin.append(number_in_net)
            continue
        _, layer, p, q, ext_p, ext_q, taper = element
        inner = sorted((point for point in points[layer] if point not in (p, q) and on_segment(point, p, q)),
                       key=lambda point: abs(point[0] - p[0]) + abs(point[1] - p[1]))
        chain = [p] + inner + [q]
        for index in range(len(chain) - 1):
            split.append(("wire", layer, chain[index], chain[index + 1],
                          ext_p if index == 0 else None, ext_q if index == len(chain) - 2 else None, taper))
            origin.append(number_in_net)

    def nodes_of(element):
        if element[0] == "wire":
            return [(element[1], element[2]), (element[1], element[3])]
        if element[0] == "via":
            return [(layer, element[2]) for layer in via_layers[element[3]] if layer.startswith("M")]
        return [(element[1], element[2])]

    def upper(element):
        """Only the wires of M1 and M2, where the cells' pins lie, and the vias from them are cut
        back. Wiring from M3 up stays as an open stub, so that its masks and its minimum areas
        stay as they were."""
        if element[0] == "via":
            metals = [int(n[1:]) for n in via_layers[element[3]] if n.startswith("M")]
            return min(metals) > top_layer
        return int(element[1][1:]) > top_layer

    def is_terminal(node):
        layer, (x, y) = node
        return any(rect[0] == layer and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4] for rect in terminal_rects)

    # Wire ends on M1 and M2 that reach no remaining pin are pruned back to the nearest junction
    # or to the first via up. Where that leaves a via with no wire on one of its layers, a patch
    # is put back inside the pruned metal's footprint, so that the via keeps the metal that the
    # minimum-area rules ask for.
    alive = list(split)
    while True:
        degree = collections.Counter()
        for element in alive:
            if element[0] == "rect":
                continue
            for node in nodes_of(element):
                degree[node] += 1
        dead = []
        for element in alive:
            ends = nodes_of(element)
            if element[0] == "rect":
                if degree[ends[0]] == 0 and not is_terminal(ends[0]):
                    dead.append(element)
                continue
            if upper(element):
                continue
            if any(degree[node] == 1 and not is_terminal(node) for node in ends):
                dead.append(element)
        if not dead:
            break
        alive = [element for element in alive if element not in dead]

    pruned = [element for element in split if element not in alive]
    wires = collections.Counter()
    vias = collections.Counter()
    for element in alive:
        for node in nodes_of(element):
            if element[0] == "via":
                vias[node] += 1
            elif element[0] == "wire":
                wires[node] += 1
    patches = []
    for node in list(vias):
        if wires[node] or is_terminal(node):
            continue
        layer, (x, y) = node
        for element in pruned:
            if element[0] == "via" and element[2] == (x, y) and layer in via_rects[element[3]]:
                patches.append(("rect", layer, (x, y), via_rects[element[3]][layer], element[-1]))
                continue
            if element[0] != "wire" or element[1] != layer or (x, y) not in (element[2], element[3]):
                continue
            other = element[3] if element[2] == (x, y) else element[2]
            half = layer_width[layer] // 2
            length = abs(other[0] - x) + abs(other[1] - y) + half
            if int(layer[1:]) <= 2:
                # Near the cells' pins the patch stays short, so that it does not block pin access.
                length = min(-(-layer_area[layer] // layer_width[layer]) + 4, length)
            if other[0] > x:
                rect = (-half, -half, length, half)
            elif other[0] < x:
                rect = (-length, -half, half, half)
            elif other[1] > y:
                rect = (-half, -half, half, length)
            else:
                rect = (-half, -length, half, half)
            patches.append(("rect", layer, (x, y), rect, element[-1]))
    # A cut via leaves its metal on the layer above, which is kept, so that layer keeps its shape.
    for element in pruned:
        if element[0] != "via":
            continue
        for layer in via_layers[element[3]]:
            if layer.startswith("M") and int(layer[1:]) > top_layer and layer in via_rects[element[3]]:
                patches.append(("rect", layer, element[2], via_rects[element[3]][layer], element[-1]))
    alive.extend(patches)

    # The remaining pins must still be joined by the remaining wiring.
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for element in alive:
        ends = nodes_of(element)
        for node in ends[1:]:
            parent[find(node)] = find(ends[0])
    groups = set()
    for inst, pin in remaining:
        rects = pin_rects(inst, pin)
        touching = [node for node in parent
                    if any(r[0] == node[0] and r[1] <= node[1][0] <= r[3] and r[2] <= node[1][1] <= r[4] for r in rects)]
        groups.update(find(node) for node in touching)
    if len(remaining) > 1 and len(groups) > 1:
        sys.exit(f"trim: cutting {name} would split the wiring between its remaining pins")

    kept = set(id(element) for element in alive)
    whole = collections.defaultdict(list)
    for element, number_in_net in zip(split, origin):
        whole[number_in_net].append(id(element) in kept)
    emitted = []
    for number_in_net, element in enumerate(elements):
        if all(whole[number_in_net]):
            emitted.append(element)
        else:
            emitted.extend(piece for piece, source in zip(split, origin) if source == number_in_net and id(piece) in kept)
    emitted.extend(patches)
    removed = len(split) - len(alive) + len(patches)
    report.append(f"{name}: {len(split)} wiring elements, {removed} cut and {len(patches)} minimum-area patches for {' '.join(i + '/' + p for i, p in sorted(lost))}")
    replacement[first] = (last, [head.rstrip()] + emit(emitted) + ["      ;"] if emitted else [head.rstrip() + " ;"])

out = []
number = 0
while number < len(lines):
    if number in replacement:
        last, entry = replacement[number]
        out.extend(entry)
        number = last + 1
        continue
    out.append(lines[number])
    number += 1
open(args.def_out, "w").write("\n".join(out))
open(args.report, "w").write("\n".join(report) + "\n")
print(f"trim: {len(replacement)} nets cut back")
