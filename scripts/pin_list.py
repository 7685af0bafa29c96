#!/usr/bin/env python3
"""Write the pin list of a layout: every signal pin's layer, shape, edge and order, from the DEF."""
import argparse
import sys

EDGES = ("bottom", "right", "top", "left")

# Pin orientations as DEF names them, each a map of a shape point about the pin's origin.
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def signal(self):
        return not self.special and self.use not in ("POWER", "GROUND")

    def shapes(self):
        """Every placed shape as (layer, x0, y0, x1, y1) in database units."""
        found = []
        for port in self.ports:
            if port["place"] is None:
                continue
            status, px, py, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, (ax, ay, bx, by) in port["layers"]:
                (cx, cy), (dx, dy) = turn(ax, ay), turn(bx, by)
                found.append((layer, px + min(cx, dx), py + min(cy, dy), px + max(cx, dx), py + max(cy, dy)))
        return found

    def placed(self):
        return any(port["place"] is not None for port in self.ports)


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.pin_count = None


def point(tokens, at, where):
    if tokens[at:at + 1] != ["("] or len(tokens) < at + 4 or tokens[at + 3] != ")":
        raise DefError(f"{where}: point expected at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2]), at + 4
    except ValueError:
        raise DefError(f"{where}: coordinates not integers in '{' '.join(tokens[at:at + 4])}'")


def parse_pin(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement not understood: {' '.join(tokens[:6])}")
    pin = Pin(tokens[1])
    where = f"pin {pin.name}"
    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise DefError(f"{where}: '{token}' outside a + group")
        else:
            groups[-1].append(token)
    port = None
    for group in groups:
        if not group:
            raise DefError(f"{where}: empty + group")
        keyword, args = group[0], group[1:]
        if keyword in ("NET", "DIRECTION", "USE") and len(args) == 1:
            if keyword == "DIRECTION":
                pin.direction = args[0]
            elif keyword == "USE":
                pin.use = args[0]
            continue
        if keyword == "SPECIAL" and not args:
            pin.special = True
            continue
        if keyword == "PORT" and not args:
            port = {"layers": [], "place": None}
            pin.ports.append(port)
            continue
        if port is None:
            port = {"layers": [], "place": None}
            pin.ports.append(port)
        if keyword == "LAYER" and args:
            layer = args[0]
            at = 1
            while at < len(args) and args[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            ax, ay, at = point(args, at, where)
            bx, by, at = point(args, at, where)
            if at != len(args):
                raise DefError(f"{where}: trailing '{' '.join(args[at:])}' after the LAYER rectangle")
            port["layers"].append((layer, (ax, ay, bx, by)))
            continue
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y, at = point(args, 0, where)
            if at != len(args) - 1 or args[at] not in ORIENTATIONS:
                raise DefError(f"{where}: orientation not understood in '{' '.join(group)}'")
            if port["place"] is not None:
                raise DefError(f"{where}: a port placed twice")
            port["place"] = (keyword, x, y, args[at])
            continue
        if keyword in ("POLYGON", "VIA") and pin.special:
            continue
        raise DefError(f"{where}: '{' '.join(group)}' not understood")
    return pin


def read_def(path):
    """Reads the header and the PINS section, and stops at its end."""
    layout = Layout()
    section = None
    statement = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if section is None:
                if tokens[0] == "DESIGN" and len(tokens) >= 2:
                    layout.design = tokens[1]
                elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(tokens) >= 4:
                    layout.units = int(tokens[3])
                elif tokens[0] == "DIEAREA":
                    numbers = [int(t) for t in tokens if t.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise DefError(f"{path}:{number}: only a rectangular DIEAREA is handled")
                    layout.die = tuple(numbers)
                elif tokens[0] == "PINS" and len(tokens) >= 2:
                    layout.pin_count = int(tokens[1])
                    section = "pins"
                continue
            if tokens[:2] == ["END", "PINS"]:
                if statement:
                    raise DefError(f"{path}:{number}: END PINS inside a pin statement")
                break
            for token in tokens:
                if token == ";":
                    pin = parse_pin(statement)
                    if pin.name in layout.pins:
                        raise DefError(f"{path}: pin {pin.name} defined twice")
                    layout.pins[pin.name] = pin
                    statement = []
                else:
                    statement.append(token)
        else:
            raise DefError(f"{path}: no complete PINS section")
    for field in ("design", "units", "die"):
        if getattr(layout, field) is None:
            raise DefError(f"{path}: no {field.upper() if field != 'die' else 'DIEAREA'} before PINS")
    if len(layout.pins) != layout.pin_count:
        raise DefError(f"{path}: PINS says {layout.pin_count}, {len(layout.pins)} read")
    return layout


def decimals(units):
    for count in range(7):
        if 10 ** count % units == 0:
            return count
    raise DefError(f"{units} database units per um cannot be written as decimals")


def edge_of(die, box):
    x0, y0, x1, y1 = box
    distances = {"bottom": y0 - die[1], "right": die[2] - x1, "top": die[3] - y1, "left": x0 - die[0]}
    return min(EDGES, key=lambda edge: distances[edge])


def signal_rows(layout):
    """One row per signal pin: name, direction, layer, centre and size in units, edge and order."""
    rows = []
    for pin in layout.pins.values():
        if not pin.signal():
            continue
        shapes = pin.shapes()
        layers = {shape[0] for shape in shapes}
        box = None
        if shapes:
            box = (min(s[1] for s in shapes), min(s[2] for s in shapes),
                   max(s[3] for s in shapes), max(s[4] for s in shapes))
        rows.append({
            "name": pin.name,
            "direction": pin.direction,
            "shapes": len(shapes),
            "layer": "/".join(sorted(layers)) if layers else None,
            "centre": None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
            "size": None if box is None else (box[2] - box[0], box[3] - box[1]),
            "edge": None if box is None else edge_of(layout.die, box),
        })
    for edge in EDGES:
        axis = 0 if edge in ("bottom", "top") else 1
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row["centre"][axis], row["name"]))
        for order, row in enumerate(on_edge):
            row["order"] = order
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_def")
    parser.add_argument("pin_list")
    parser.add_argument("--source", required=True,
                        help="the layout as the list's first line names it, such as a release and its commit")
    args = parser.parse_args()
    if "/" in args.source:
        sys.exit("pin_list: --source names the layout by release and commit, not by a path")

    try:
        layout = read_def(args.layout_def)
        places = decimals(layout.units)
    except (DefError, OSError, ValueError) as error:
        sys.exit(f"pin_list: {error}")
    rows = signal_rows(layout)
    for row in rows:
        if row["shapes"] != 1:
            sys.exit(f"pin_list: signal pin {row['name']} has {row['shapes']} placed shapes, one is handled")

    def um(value):
        digits = places if float(value).is_integer() else places + 1
        return f"{value / layout.units:.{digits}f}"

    lines = [
        f"# Generated by scripts/pin_list.py from {args.source}. Remade by make pin-list, never edited.",
        "# pin NAME DIRECTION LAYER X Y WIDTH HEIGHT EDGE ORDER, in um. X Y is the centre of the pin shape.",
        "# ORDER counts from 0 along the edge, west to east on bottom and top, south to north on left and right.",
        f"design {layout.design}",
        "die " + " ".join(um(value) for value in layout.die),
    ]
    for edge in EDGES:
        for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"]):
            (x, y), (width, height) = row["centre"], row["size"]
            lines.append(" ".join(["pin", row["name"], row["direction"], row["layer"], um(x), um(y),
                                   um(width), um(height), edge, str(row["order"])]))
    with open(args.pin_list, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin_list: {len(rows)} signal pins of {layout.design} written to {args.pin_list}")


if __name__ == "__main__":
    main()
