#!/usr/bin/env python3
"""Holds the hand-off abstract LEF to the routed DEF and to the reserved-track rule.

It fails, with one line for each miss, when:
- the macro's size is not the DEF's die;
- a DEF pin is missing from the LEF, or its shapes differ (supply pins: their M8 and M9 shapes);
- a shape of the LEF on the reserved layer (obstruction or pin) comes within the layer's minimum
  spacing of a reserved track's wire, or a free track's wire is not obstructed over the die's height;
- an obstruction covers a signal pin's shape, or any shape stands on M8 or M9 besides the supply pins;
- an obstruction on M1 to M6 leaves more than 5% of the die open.
Reserved track k of the reserved layer lies at offset + k * pitch from the die's west edge and is
reserved when k mod the modulus is 0, as the rules file (flow/rules.py) gives them.

Usage: abstract_check.py --lef BLOCK.lef --def final.def --rules rules.tcl
"""
import argparse
import re
import sys

LOWER_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
SUPPLY_LAYERS = ("M8", "M9")
EPSILON = 1e-6


def read_rules(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (rules_reserved_\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    for name in ("layer", "pitch", "offset", "width", "modulus"):
        if "rules_reserved_" + name not in values:
            sys.exit("abstract check: %s lacks rules_reserved_%s" % (path, name))
    return (values["rules_reserved_layer"], float(values["rules_reserved_pitch"]),
            float(values["rules_reserved_offset"]), float(values["rules_reserved_width"]),
            int(values["rules_reserved_modulus"]))


def read_lef(path):
    """Returns (size, {pin: (use, [(layer, rect)])}, [(layer, rect)] of obstructions)."""
    size = None
    pins = {}
    obstructions = []
    section = None
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif words[0] == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                sys.exit("abstract check: %s line %d: unread RECT: %s" % (path, number, line.strip()))
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin][1].append((layer, rect))
            elif section == "obs":
                obstructions.append((layer, rect))
            else:
                sys.exit("abstract check: %s line %d: RECT outside a pin or OBS" % (path, number))
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    if size is None:
        sys.exit("abstract check: %s has no SIZE" % path)
    return size, pins, obstructions


def read_def(path):
    """Returns (die size in microns, {pin: (use, [(layer, rect in microns)])})."""
    units = None
    die = None
    pins = {}
    in_pins = False
    name = None
    pending = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = numbers
        elif words[0] == "PINS":
            in_pins = True
        elif in_pins and words[:2] == ["END", "PINS"]:
            break
        elif in_pins and words[0] == "-":
            name = words[1]
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            pins.setdefault(name, [use, []])
            pending = []
        elif in_pins and words[:2] == ["+", "LAYER"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            pending.append((words[2], numbers))
        elif in_pins and words[0] == "+" and words[1] in ("PLACED", "FIXED"):
            x, y = int(words[3]), int(words[4])
            if words[6] != "N":
                sys.exit("abstract check: pin %s has orientation %s, which the check does not read" % (name, words[6]))
            for layer, (x1, y1, x2, y2) in pending:
                pins[name][1].append((layer, ((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units)))
            pending = []
    if units is None or die is None or len(die) != 4 or die[:2] != [0, 0]:
        sys.exit("abstract check: %s has no UNITS or no DIEAREA from the origin" % path)
    if not pins:
        sys.exit("abstract check: %s has no pins" % path)
    return (die[2] / units, die[3] / units), pins


def rounded(rect):
    return tuple(round(value, 4) for value in rect)


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def covered_length(intervals, low, high):
    """Length of [low, high] covered by the union of intervals."""
    total = 0.0
    position = low
    for start, end in sorted(intervals):
        if end <= position:
            continue
        start = max(start, position)
        if start >= high:
            break
        end = min(end, high)
        if end > start:
            total += end - start
            position = end
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()

    layer_name, pitch, offset, wire, modulus = read_rules(args.rules)
    size, lef_pins, obstructions = read_lef(args.lef)
    die, def_pins = read_def(args.def_file)
    misses = []

    if abs(size[0] - die[0]) > EPSILON or abs(size[1] - die[1]) > EPSILON:
        misses.append("size %s x %s, while the die is %s x %s" % (size + die))

    for name, (use, shapes) in sorted(def_pins.items()):
        if name not in lef_pins:
            misses.append("pin %s is missing" % name)
            continue
        lef_use, lef_shapes = lef_pins[name]
        if lef_use != use:
            misses.append("pin %s has USE %s, the DEF %s" % (name, lef_use, use))
        if use in ("POWER", "GROUND"):
            wanted = sorted((layer, rounded(rect)) for layer, rect in shapes if layer in SUPPLY_LAYERS)
            got = sorted((layer, rounded(rect)) for layer, rect in lef_shapes)
        else:
            wanted = sorted((layer, rounded(rect)) for layer, rect in shapes)
            got = sorted((layer, rounded(rect)) for layer, rect in lef_shapes)
        if not wanted:
            misses.append("pin %s has no shapes in the DEF" % name)
        if wanted != got:
            misses.append("pin %s: %d shapes in the LEF, %d in the DEF, not the same" % (name, len(got), len(wanted)))
    for name in sorted(set(lef_pins) - set(def_pins)):
        misses.append("pin %s is not in the DEF" % name)

    # Reserved tracks: nothing within spacing of a reserved wire; every free wire obstructed.
    spacing = pitch - wire
    layer_shapes = [rect for layer, rect in obstructions if layer == layer_name]
    layer_shapes += [rect for _, shapes in lef_pins.values() for layer, rect in shapes if layer == layer_name]
    obstruction_strips = [rect for layer, rect in obstructions if layer == layer_name]
    tracks = int((die[0] - offset) / pitch) + 1
    blocked = []
    uncovered = []
    for track in range(tracks):
        centre = offset + track * pitch
        if centre + wire / 2 > die[0] + EPSILON:
            continue
        if track % modulus == 0:
            keep_out = (centre - wire / 2 - spacing, 0.0, centre + wire / 2 + spacing, die[1])
            if any(overlaps(rect, keep_out) for rect in layer_shapes):
                blocked.append(track)
        else:
            intervals = [(rect[1], rect[3]) for rect in obstruction_strips
                         if rect[0] <= centre - wire / 2 + EPSILON and rect[2] >= centre + wire / 2 - EPSILON]
            if covered_length(intervals, 0.0, die[1]) < die[1] - EPSILON:
                uncovered.append(track)
    if blocked:
        misses.append("%d reserved tracks of %s have a shape within spacing, the first track %d" % (
            len(blocked), layer_name, blocked[0]))
    if uncovered:
        misses.append("%d free tracks of %s are not obstructed over the die, the first track %d" % (
            len(uncovered), layer_name, uncovered[0]))

    for name, (use, shapes) in sorted(lef_pins.items()):
        if use != "SIGNAL":
            continue
        for layer, rect in shapes:
            if any(obstruction_layer == layer and overlaps(obstruction, rect)
                   for obstruction_layer, obstruction in obstructions):
                misses.append("pin %s on %s lies under an obstruction" % (name, layer))
    for layer, rect in obstructions:
        if layer in SUPPLY_LAYERS:
            misses.append("obstruction on %s at %s, where only the supply pins stand" % (layer, rect))
            break
    die_area = die[0] * die[1]
    for layer in LOWER_LAYERS:
        area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for obstruction_layer, rect in obstructions
                   if obstruction_layer == layer)
        if area < 0.95 * die_area:
            misses.append("obstructions on %s cover %.1f%% of the die" % (layer, 100.0 * area / die_area))

    print("abstract check: %d pins, %d obstructions, %d tracks of %s (k mod %d = 0 reserved)" % (
        len(lef_pins), len(obstructions), tracks, layer_name, modulus))
    for miss in misses:
        print("abstract check: MISS " + miss)
    if misses:
        print("abstract check: FAIL, %d misses" % len(misses))
        sys.exit(1)
    print("abstract check: PASS")


if __name__ == "__main__":
    main()
