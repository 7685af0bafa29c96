#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys

import numpy


# COLOUR SCALE
# Dark blue at no drop through green and yellow to red at the limit; white above the limit.
STOPS = [(0.0, (20, 30, 120)), (0.35, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]


def colour(share):
    if share > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, supply, ground):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = abs(volts) if ground else supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop * 1000.0))
    if not points:
        sys.exit(f"{path}: no voltages")
    return numpy.array(points)


def main():
    parser = argparse.ArgumentParser(description="picture of the static drop of one net")
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the judged DEF, for the die size")
    parser.add_argument("--scale", type=int, default=3, help="pixels per um")
    arguments = parser.parse_args()
    points = read_drops(arguments.voltage_csv, arguments.supply, arguments.ground)
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"{arguments.def_file}: no DIEAREA")
    width, height = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)

    # One pixel holds the worst drop of the pins in it; empty pixels take the worst neighbour.
    columns = int(width * arguments.scale) + 1
    rows = int(height * arguments.scale) + 1
    worst = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip((points[:, 0] * arguments.scale).astype(int), 0, columns - 1)
    y = numpy.clip((points[:, 1] * arguments.scale).astype(int), 0, rows - 1)
    for column, row, drop in zip(x, y, points[:, 2]):
        if numpy.isnan(worst[row, column]) or drop > worst[row, column]:
            worst[row, column] = drop
    for _ in range(3 * arguments.scale):
        empty = numpy.isnan(worst)
        if not empty.any():
            break
        padded = numpy.pad(worst, 1, constant_values=numpy.nan)
        around = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.nanmax(numpy.where(numpy.isnan(around), -1.0, around), axis=0)
        worst = numpy.where(empty & (filled >= 0), filled, worst)

    image = bytearray()
    for row in range(rows - 1, -1, -1):
        for column in range(columns):
            drop = worst[row, column]
            image.extend((0, 0, 0) if numpy.isnan(drop) else colour(drop / arguments.limit_mv))
    header = f"P6 {columns} {rows} 255\n".encode()
    subprocess.run(["convert", "ppm:-", "-colors", "64", "PNG8:" + arguments.png], input=header + bytes(image), check=True)
    print(f"{arguments.png}: worst {points[:, 2].max():.2f} mV, limit {arguments.limit_mv:g} mV")


if __name__ == "__main__":
    main()
