#!/usr/bin/env python3
import argparse
import re
import subprocess

import numpy

DECAP_FF = {"DECAPx10": 6.20, "DECAPx6": 3.72, "DECAPx4": 2.48, "DECAPx2": 1.24, "DECAPx1": 0.62}


def read_def(path):
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / unit for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blockage = re.search(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.S)
    keepout = [int(value) / unit for value in blockage.groups()] if blockage else None
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = [(name, master, int(x) / unit, int(y) / unit) for name, master, x, y in
             re.findall(r"- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components)]
    return die, cells, keepout


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read()):
            sizes[name] = (float(width), float(height))
    return sizes


def read_png(path):
    ppm = subprocess.run(["convert", path, "-alpha", "off", "ppm:-"], capture_output=True, check=True).stdout
    magic, width, height, depth, data = ppm.split(maxsplit=4)
    return numpy.frombuffer(data, dtype=numpy.uint8).reshape(int(height), int(width), 3).copy()


def write_png(image, path, width):
    header = f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-resize", f"{width}x", "-colors", "64", "PNG8:" + path],
                   input=header + image.tobytes(), check=True)


# SPARE ISLANDS ON THE ROUTED PICTURE
# The picture shows the die inside a black border, so the die is the box of the lit pixels.
def mark_spares(arguments):
    die, cells, _keepout = read_def(arguments.def_file)
    image = read_png(arguments.picture)
    lit = numpy.argwhere(image.sum(axis=2) > 60)
    (top, left), (bottom, right) = lit.min(axis=0), lit.max(axis=0)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    islands = {}
    for name, master, x, y in cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            islands.setdefault(match.group(1), []).append((x, y))
    half = max(4, int(arguments.mark_um * scale_x / 2))
    for points in islands.values():
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        column = int(left + (x - die[0]) * scale_x)
        row = int(bottom - (y - die[1]) * scale_y)
        image[max(0, row - half - 2):row + half + 3, max(0, column - half - 2):column + half + 3] = (255, 255, 255)
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = (230, 20, 20)
    write_png(image, arguments.out, arguments.width)
    print(f"{len(islands)} spare islands marked on {arguments.out}")


# MACRO CLOCK GATES ON THE ROUTED PICTURE
# Each macro clock gate as a red square and each macro clock buffer as a yellow one, both with a
# white border; every gate that the flow hangs on the tree must be found.
MACRO_GATE = re.compile(r"\.u_(macro|read|write)_gate\.u_icg$")


def mark_gates(arguments):
    die, cells, _keepout = read_def(arguments.def_file)
    image = read_png(arguments.picture)
    lit = numpy.argwhere(image.sum(axis=2) > 60)
    (top, left), (bottom, right) = lit.min(axis=0), lit.max(axis=0)
    scale_x = (right - left) / (die[2] - die[0])
    scale_y = (bottom - top) / (die[3] - die[1])
    half = max(3, int(arguments.mark_um * scale_x / 2))
    counts = {"gates": 0, "buffers": 0}
    for name, master, x, y in cells:
        if MACRO_GATE.search(name.replace("\\", "")):
            kind, colour = "gates", (230, 20, 20)
        elif name.startswith("macro_clock_buffer_"):
            kind, colour = "buffers", (255, 230, 0)
        else:
            continue
        column = int(left + (x - die[0]) * scale_x)
        row = int(bottom - (y - die[1]) * scale_y)
        image[max(0, row - half - 2):row + half + 3, max(0, column - half - 2):column + half + 3] = (255, 255, 255)
        image[max(0, row - half):row + half + 1, max(0, column - half):column + half + 1] = colour
        counts[kind] += 1
    if counts["gates"] != arguments.expect or counts["buffers"] != arguments.expect:
        raise SystemExit(f"layout_marks: {counts['gates']} macro clock gates and {counts['buffers']} buffers "
                         f"in {arguments.def_file}, expected {arguments.expect} of each")
    write_png(image, arguments.out, arguments.width)
    print(f"{counts['gates']} macro clock gates and {counts['buffers']} buffers marked on {arguments.out}")


# DECAP MAP
# Decap capacitance per bin, from white (none) to dark blue (the fullest bin), with macros in
# grey and the keep-out, the first placement blockage of the DEF, in black.
def decap_map(arguments):
    die, cells, keepout = read_def(arguments.def_file)
    if keepout is None:
        raise SystemExit(f"{arguments.def_file} has no placement blockage for the keep-out")
    sizes = macro_sizes(arguments.lef)
    step = arguments.bin_um
    columns = int((die[2] - die[0]) / step) + 1
    rows = int((die[3] - die[1]) / step) + 1
    capacitance = numpy.zeros((rows, columns))
    macros = numpy.zeros((rows, columns), dtype=bool)
    total = 0.0
    for name, master, x, y in cells:
        kind = master.split("_")[0]
        if kind in DECAP_FF and name.startswith("decap_"):
            capacitance[int((y - die[1]) / step), int((x - die[0]) / step)] += DECAP_FF[kind]
            total += DECAP_FF[kind]
        elif master.startswith("fake"):
            width, height = sizes[master]
            macros[int(y / step):int((y + height) / step) + 1, int(x / step):int((x + width) / step) + 1] = True
    share = capacitance / max(capacitance.max(), 1e-9)
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    for channel, dark in enumerate((20, 40, 140)):
        image[:, :, channel] = numpy.round(255 - share * (255 - dark)).astype(numpy.uint8)
    image[macros] = (170, 170, 170)
    x0, y0, x1, y1 = keepout
    image[int(y0 / step):int(y1 / step), int(x0 / step):int(x1 / step)] = (0, 0, 0)
    image = numpy.flipud(image).repeat(arguments.pixels, axis=0).repeat(arguments.pixels, axis=1)
    write_png(numpy.ascontiguousarray(image), arguments.out, arguments.width)
    print(f"decap map: {total / 1000:.1f} pF, fullest bin {capacitance.max():.0f} fF in {step} um squares, {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("spares", "decap", "gates"))
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--picture")
    parser.add_argument("--mark-um", type=float, default=6.0)
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--pixels", type=int, default=4)
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--expect", type=int, default=24, help="macro clock gates and buffers that must be found")
    arguments = parser.parse_args()
    if arguments.kind == "spares":
        mark_spares(arguments)
    elif arguments.kind == "gates":
        mark_gates(arguments)
    else:
        decap_map(arguments)


if __name__ == "__main__":
    main()
