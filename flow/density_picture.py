#!/usr/bin/env python3
"""Draw the standard-cell density of a placed DEF as a picture, with the macros in grey."""

import argparse
import glob
import os
import re
import sys

import numpy


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("density picture: no LEF macros in %s" % lef_dir)
    return sizes


def colour(value):
    # Black through blue and red to yellow as the density rises from 0 to 1.
    stops = [(0.0, (0, 0, 0)), (0.35, (30, 60, 200)), (0.7, (220, 40, 40)), (1.0, (255, 240, 60))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um")
    parser.add_argument("-o", "--output", required=True, help="PPM picture")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = [int(v) / units for v in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    columns = int(numpy.ceil((die[2] - die[0]) / args.bin))
    rows = int(numpy.ceil((die[3] - die[1]) / args.bin))
    area = numpy.zeros((rows, columns))
    macros = numpy.zeros((rows, columns), dtype=bool)

    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("density picture: no COMPONENTS section in %s" % args.def_file)
    counted = 0
    for master, x, y, orient in re.findall(
            r"^\s*-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(1), re.M | re.S):
        if master not in sizes:
            sys.exit("density picture: no LEF size for %s" % master)
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units - die[0], int(y) / units - die[1]
        if master.startswith("fakeram"):
            first_col, last_col = int(left // args.bin), int((left + width) // args.bin)
            first_row, last_row = int(bottom // args.bin), int((bottom + height) // args.bin)
            macros[first_row:last_row + 1, first_col:last_col + 1] = True
            continue
        area[min(int((bottom + height / 2) // args.bin), rows - 1),
             min(int((left + width / 2) // args.bin), columns - 1)] += width * height
        counted += 1
    if counted == 0:
        sys.exit("density picture: no placed standard cells in %s" % args.def_file)

    density = area / (args.bin * args.bin)
    with open(args.output, "wb") as picture:
        picture.write(b"P6 %d %d 255\n" % (columns, rows))
        for row in range(rows - 1, -1, -1):
            line = bytearray()
            for column in range(columns):
                line += bytes((96, 96, 96) if macros[row, column] else colour(density[row, column]))
            picture.write(bytes(line))
    print("density picture: %d cells in %d x %d bins of %.2f um, peak %.2f, mean %.2f over bins with cells"
          % (counted, columns, rows, args.bin, density.max(), density[density > 0].mean()))


if __name__ == "__main__":
    main()
