#!/usr/bin/env python3
import argparse
import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                      text, re.M)
    if len(rows) < 2:
        sys.exit(f"{path}: too few ROW statements to find the core")
    heights = sorted({int(row[1]) for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    left = min(int(row[0]) for row in rows)
    bottom = heights[0]
    right = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows)
    top = heights[-1] + row_height
    core = [value / units for value in (left, bottom, right, top)]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS, so the grid is unknown")
    straps = {net: [] for net in NETS}
    for entry in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in NETS:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:\d+\s*)?\)\s*){2})", entry):
            if layer != LAYER:
                continue
            ends = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            (x1, y1), (x2, y2) = ends
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / units for value in (x1, y1, x2, y2))
            straps[name.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    for net in NETS:
        if not straps[net]:
            sys.exit(f"{path}: {net} has no {LAYER} strap")
    return core, straps


# One bump array at PITCH_UM covers the core, centered on it, with round(width / pitch) columns and
# round(height / pitch) rows, VDD and VSS in a checkerboard with VDD at the south-west corner. A
# bump feeds each M9 strap of its net that passes under its pad, where the strap crosses the bump's
# center line. A bump with no strap of its net under the pad is an error.
def feed_points(core, straps):
    left, bottom, right, top = core
    columns = max(1, round((right - left) / PITCH_UM))
    rows = max(1, round((top - bottom) / PITCH_UM))
    center_x = (left + right) / 2
    center_y = (bottom + top) / 2
    points = {net: [] for net in NETS}
    for row in range(rows):
        y = center_y + (row - (rows - 1) / 2) * PITCH_UM
        for column in range(columns):
            x = center_x + (column - (columns - 1) / 2) * PITCH_UM
            net = NETS[(row + column) % 2]
            found = []
            for x1, y1, x2, y2 in straps[net]:
                upright = (x2 - x1) < (y2 - y1)
                if upright and abs((x1 + x2) / 2 - x) <= PAD_UM / 2 and y1 <= y <= y2:
                    found.append(((x1 + x2) / 2, y))
                elif not upright and abs((y1 + y2) / 2 - y) <= PAD_UM / 2 and x1 <= x <= x2:
                    found.append((x, (y1 + y2) / 2))
            if not found:
                sys.exit(f"bump {net} at ({x:.3f}, {y:.3f}) has no {LAYER} strap of its net under its pad")
            points[net].extend(sorted(set(found)))
    return columns, rows, points


def toml_lines(columns, rows, points):
    lines = []
    for net in NETS:
        cells = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{cells}]")
    return lines


def main():
    parser = argparse.ArgumentParser(description="bump feed points of the sign-off configuration, from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--write", metavar="TOML", help="replace the sources lines of this configuration")
    arguments = parser.parse_args()
    core, straps = read_def(arguments.def_file)
    columns, rows, points = feed_points(core, straps)
    lines = toml_lines(columns, rows, points)
    print(f"core {core}, {columns} x {rows} bumps, "
          + ", ".join(f"{len(points[net])} {net} points" for net in NETS), file=sys.stderr)
    if not arguments.write:
        print("\n".join(lines))
        return
    text = open(arguments.write).read().splitlines()
    kept = [line for line in text if not line.startswith("sources.")]
    at = kept.index("[power]") + 1
    while at < len(kept) and kept[at].startswith("#"):
        at += 1
    open(arguments.write, "w").write("\n".join(kept[:at] + lines + kept[at:]) + "\n")


if __name__ == "__main__":
    main()
