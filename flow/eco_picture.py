#!/usr/bin/env python3
"""Draw the ECO's cells on the routed block: 1.0 cells in grey, macros in dark grey, cells that the ECO added in
red, the new register and its clock gate in yellow."""

import argparse
import re
import sys

import numpy

from density_picture import read_sizes


def components(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = [int(v) / units for v in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("eco picture: no COMPONENTS section in %s" % path)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1), re.M | re.S):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="the 1.0 routed DEF")
    parser.add_argument("--after", required=True, help="the ECO's routed DEF")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True, help="PPM picture")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    _, before = components(args.before)
    die, after = components(args.after)
    width = int(numpy.ceil((die[2] - die[0]) * args.scale))
    height = int(numpy.ceil((die[3] - die[1]) * args.scale))
    picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    added = 0
    layers = {"old": [], "macro": [], "new": [], "register": []}
    for name, (master, x, y, orient) in after.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit("eco picture: no LEF size for %s" % master)
        if master.startswith("fakeram"):
            kind = "macro"
        elif name in before:
            kind = "old"
        elif "cfar_floor" in name:
            kind = "register"
        else:
            kind = "new"
        if kind in ("new", "register"):
            added += 1
        layers[kind].append((master, x, y, orient))
    colours = {"old": (205, 205, 205), "macro": (110, 110, 110), "new": (220, 30, 30), "register": (240, 200, 0)}
    for kind in ("old", "macro", "new", "register"):
        for master, x, y, orient in layers[kind]:
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            # ECO cells are drawn at least 3 pixels wide, so that each one shows.
            grow = 1.0 / args.scale if kind in ("new", "register") else 0.0
            left = int((x - die[0] - grow) * args.scale)
            right = max(int((x - die[0] + cell_width + grow) * args.scale), left + 1)
            bottom = int((y - die[1] - grow) * args.scale)
            top = max(int((y - die[1] + cell_height + grow) * args.scale), bottom + 1)
            picture[max(height - top, 0):height - max(bottom, 0), max(left, 0):right] = colours[kind]
    with open(args.output, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(picture.tobytes())
    print("eco picture: %d cells added by the ECO, of %d placed" % (added, sum(len(v) for v in layers.values())))


if __name__ == "__main__":
    main()
