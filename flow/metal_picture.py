#!/usr/bin/env python3
"""Draw release 1.5's metal-only change on the routed block: cells in light grey, macros in dark grey, the free
spare cells in light blue, the spares that the change took in red (the flag's flop in yellow), and in blue, by
layer shade, the wire segments of the changed nets that the 1.4 routed DEF does not have. The changed nets are
those of the stage's net report (new, lost or gained a pin)."""

import argparse
import re
import sys

import numpy

from density_picture import read_sizes

# Wire colours by layer: darker on the higher layers.
WIRE_COLOURS = {"M1": (120, 170, 255), "M2": (80, 140, 255), "M3": (40, 110, 235), "M4": (20, 80, 200),
                "M5": (10, 50, 160)}


def read_def(path, changed):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = [int(v) / units for v in
           re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("metal picture: no COMPONENTS section in %s" % path)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section.group(1), re.M):
        cells[name] = (master, int(x) / units, int(y) / units, orient)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("metal picture: no NETS section in %s" % path)
    wires = {}
    pins = {}
    for block in re.split(r"\n\s*-\s+", nets.group(1)):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name not in changed:
            continue
        pins[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+", 1)[0])
        segments = []
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            layer = piece.split(None, 1)[0]
            # A patch (RECT) is drawn as no wire; the points of a statement are joined in order.
            body = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", body):
                x = points[-1][0] if x == "*" else int(x)
                y = points[-1][1] if y == "*" else int(y)
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((layer, (x0 / units, y0 / units), (x1 / units, y1 / units)))
        wires[name] = segments
    missing = sorted(set(changed) - set(wires))
    if missing:
        sys.exit("metal picture: changed nets not in %s: %s" % (path, ", ".join(missing)))
    return die, cells, wires, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the changed routed DEF")
    parser.add_argument("--before", required=True, help="the 1.4 routed DEF")
    parser.add_argument("--nets", required=True, help="the stage's net report (new, lost, gained NAME)")
    parser.add_argument("--flop", required=True, help="the spare flop that holds the flag")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("-o", "--output", required=True, help="PPM picture")
    args = parser.parse_args()

    changed = {}
    with open(args.nets) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("new", "lost", "gained"):
                sys.exit("metal picture: unparsed line in %s: %s" % (args.nets, line.rstrip()))
            changed[fields[1]] = fields[0]
    if not changed:
        sys.exit("metal picture: no nets in %s" % args.nets)
    sizes = read_sizes(args.lef_dir)
    die, cells, wires, pins = read_def(args.def_path, changed)
    old_nets = {name for name, kind in changed.items() if kind != "new"}
    _, _, old_wires, _ = read_def(args.before, old_nets)
    unchanged_segments = 0
    for name in old_nets:
        kept = set(old_wires[name])
        unchanged_segments += sum(1 for segment in wires[name] if segment in kept)
        wires[name] = [segment for segment in wires[name] if segment not in kept]
    if args.flop not in cells:
        sys.exit("metal picture: no cell %s" % args.flop)
    # A spare is taken when a net that the change made reaches one of its pins.
    taken = {cell for name, kind in changed.items() if kind == "new" for cell, _ in pins[name]
             if cell.startswith("spare_")}
    width = int(numpy.ceil((die[2] - die[0]) * args.scale))
    height = int(numpy.ceil((die[3] - die[1]) * args.scale))
    picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
    layers = {"cell": [], "macro": [], "free": [], "taken": [], "flop": []}
    for name, (master, x, y, orient) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit("metal picture: no LEF size for %s" % master)
        if master.startswith("fakeram"):
            kind = "macro"
        elif name == args.flop:
            kind = "flop"
        elif name in taken:
            kind = "taken"
        elif name.startswith("spare_"):
            kind = "free"
        else:
            kind = "cell"
        layers[kind].append((master, x, y, orient))
    colours = {"cell": (225, 225, 225), "macro": (110, 110, 110), "free": (150, 200, 240), "taken": (220, 30, 30),
               "flop": (240, 200, 0)}

    def box(x0, y0, x1, y1, colour):
        left = int((x0 - die[0]) * args.scale)
        right = max(int((x1 - die[0]) * args.scale), left + 1)
        bottom = int((y0 - die[1]) * args.scale)
        top = max(int((y1 - die[1]) * args.scale), bottom + 1)
        picture[max(height - top, 0):max(height - bottom, 0), max(left, 0):max(right, 0)] = colour

    for kind in ("cell", "macro", "free"):
        for master, x, y, orient in layers[kind]:
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box(x, y, x + cell_width, y + cell_height, colours[kind])
    # Wires half a pixel either side of their centre line, so that each shows.
    half = 0.5 / args.scale
    segments = 0
    for name in sorted(wires):
        for layer, (x0, y0), (x1, y1) in wires[name]:
            box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                WIRE_COLOURS.get(layer, (0, 0, 120)))
            segments += 1
    # The taken spares on top, drawn a pixel larger on each side.
    grow = 1.0 / args.scale
    for kind in ("taken", "flop"):
        for master, x, y, orient in layers[kind]:
            cell_width, cell_height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            box(x - grow, y - grow, x + cell_width + grow, y + cell_height + grow, colours[kind])
    with open(args.output, "wb") as handle:
        handle.write(b"P6\n%d %d\n255\n" % (width, height))
        handle.write(picture.tobytes())
    print("metal picture: %d spares taken (%s), %d changed nets, %d new wire segments drawn, %d kept from 1.4"
          % (len(taken), ", ".join(sorted(taken)), len(wires), segments, unchanged_segments))


if __name__ == "__main__":
    main()
