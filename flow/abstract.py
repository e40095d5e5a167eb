#!/usr/bin/env python3
"""Makes the block's abstract LEF for chip integration from the router's raw abstract.

The raw abstract (write_abstract_lef -bloat_occupied_layers) covers every layer that the block uses with
one obstruction over the whole die and has no supply pins. This script keeps its signal pins and
rewrites the rest:

- M1 to M6: the die is obstructed, except a window at each signal pin on that layer, one track wider
  than the pin on each side along the edge, so that a wire can reach the pin from outside.
- M7: only the block's free tracks are obstructed. Track k of M7, counted from the die's west edge, is
  reserved when k mod 3 = 0 (the plan's section on product rules); each obstruction strip covers the
  two free tracks between two reserved ones, from one wire edge to the other, so the reserved tracks
  stay open with the layer's minimum spacing on both sides.
- M8 and M9: no obstruction. The block draws nothing there but its supply straps, the shapes of the
  VDD and VSS pins. The raw abstract also gives those pins the M7 straps, which reach the die edge; they
  are left out, under the free-track obstruction, since the top joins the supplies on M8 and M9.

Generated output; the file it writes says so. Usage:
    abstract.py --raw RAW.lef --rules rules.tcl --tech TECH.lef -o OUT.lef
"""
import argparse
import re
import sys

OPEN_LAYERS = ("M8", "M9")
PIN_WINDOW_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    sys.exit("abstract: " + message)


def read_rules(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (rules_reserved_\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    needed = ("rules_reserved_layer", "rules_reserved_pitch", "rules_reserved_offset", "rules_reserved_width",
              "rules_reserved_modulus")
    missing = [name for name in needed if name not in values]
    if missing:
        fail("%s lacks %s" % (path, ", ".join(missing)))
    return (values["rules_reserved_layer"], float(values["rules_reserved_pitch"]),
            float(values["rules_reserved_offset"]), float(values["rules_reserved_width"]),
            int(values["rules_reserved_modulus"]))


def read_pitches(path):
    """The first PITCH of each routing layer in the technology LEF."""
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "PITCH":
            pitches.setdefault(layer, float(words[1]))
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


def parse_raw(path):
    """Returns (lines before the first PIN, pin blocks as text, pin shapes, obstructed layers, size)."""
    text = open(path).read()
    lines = text.splitlines()
    head = []
    pins = []
    shapes = []
    obs_layers = []
    size = None
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("PIN "):
        line = lines[index]
        if line.startswith("#"):
            index += 1
            continue
        match = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        head.append(line)
        index += 1
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            block = []
            layer = None
            use = "SIGNAL"
            while True:
                if index >= len(lines):
                    fail("pin %s has no END" % name)
                block.append(lines[index])
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["USE"]:
                    use = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((name, use, layer, tuple(float(value) for value in words[1:5])))
                if words == ["END", name]:
                    break
                index += 1
            if use == "SIGNAL":
                pins.append("\n".join(block))
        elif stripped == "OBS":
            index += 1
            while lines[index].strip() != "END":
                words = lines[index].split()
                if words[:1] == ["LAYER"]:
                    obs_layers.append(words[1])
                index += 1
        index += 1
    if size is None:
        fail("%s has no SIZE" % path)
    if not pins:
        fail("%s has no pins" % path)
    if not obs_layers:
        fail("%s has no obstructions" % path)
    return head, pins, shapes, obs_layers, size


def subtract(rects, window):
    """The parts of rects outside window, as rectangles."""
    wx1, wy1, wx2, wy2 = window
    result = []
    for x1, y1, x2, y2 in rects:
        if wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1:
            result.append((x1, y1, x2, y2))
            continue
        if y1 < wy1:
            result.append((x1, y1, x2, wy1))
        if wy2 < y2:
            result.append((x1, wy2, x2, y2))
        middle_y1 = max(y1, wy1)
        middle_y2 = min(y2, wy2)
        if x1 < wx1:
            result.append((x1, middle_y1, wx1, middle_y2))
        if wx2 < x2:
            result.append((wx2, middle_y1, x2, middle_y2))
    return result


def pin_window(rect, size, pitch):
    """The pin's rectangle, one pitch wider along the die edge that it touches, clipped to the die."""
    x1, y1, x2, y2 = rect
    width, height = size
    on_west_or_east = x1 <= 0.0 or x2 >= width
    on_south_or_north = y1 <= 0.0 or y2 >= height
    if on_west_or_east and not on_south_or_north:
        y1, y2 = y1 - pitch, y2 + pitch
    elif on_south_or_north and not on_west_or_east:
        x1, x2 = x1 - pitch, x2 + pitch
    else:
        fail("pin shape %s is not on exactly one die edge" % (rect,))
    return (max(0.0, x1), max(0.0, y1), min(width, x2), min(height, y2))


def free_track_strips(size, pitch, offset, wire, modulus):
    """Strips over the free tracks of the reserved layer, from the first free wire's edge to the last's."""
    width, height = size
    strips = []
    first = 0
    while True:
        low_track = first + 1
        high_track = first + modulus - 1
        low = offset + low_track * pitch - wire / 2
        if low >= width:
            break
        high = min(width, offset + high_track * pitch + wire / 2)
        strips.append((low, 0.0, high, height))
        first += modulus
    return strips


def number(value):
    text = ("%.4f" % value).rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--raw", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    reserved_layer, reserved_pitch, reserved_offset, reserved_width, modulus = read_rules(args.rules)
    pitches = read_pitches(args.tech)
    head, pins, shapes, obs_layers, size = parse_raw(args.raw)
    width, height = size

    supply = {}
    covered = 0
    signal_shapes = []
    for name, use, layer, rect in shapes:
        if use == "SIGNAL":
            signal_shapes.append((name, layer, rect))
            continue
        if use not in ("POWER", "GROUND"):
            fail("pin %s has USE %s" % (name, use))
        if layer == reserved_layer:
            covered += 1
            continue
        if layer not in OPEN_LAYERS:
            fail("supply pin shape of %s on %s, where the abstract obstructs the layer" % (name, layer))
        supply.setdefault((name, use), []).append((layer, rect))
    uses = sorted(use for _, use in supply)
    if uses != ["GROUND", "POWER"]:
        fail("the raw abstract must have one power and one ground pin on %s, not %s" % ("/".join(OPEN_LAYERS), uses))

    for name, layer, rect in signal_shapes:
        if layer in OPEN_LAYERS:
            fail("signal pin %s on %s, which the abstract leaves open" % (name, layer))
        if layer not in PIN_WINDOW_LAYERS:
            fail("signal pin %s on %s, which the script does not handle" % (name, layer))

    obstructions = {}
    for layer in obs_layers:
        if layer in OPEN_LAYERS:
            continue
        if layer == reserved_layer:
            rects = free_track_strips(size, reserved_pitch, reserved_offset, reserved_width, modulus)
        else:
            rects = [(0.0, 0.0, width, height)]
        if layer in PIN_WINDOW_LAYERS:
            for _, pin_layer, rect in signal_shapes:
                if pin_layer == layer:
                    rects = subtract(rects, pin_window(rect, size, pitches[layer]))
        obstructions[layer] = rects

    out = ["# Abstract of the routed danube_acq for chip integration. Generated by flow/abstract.py (make handoff)",
           "# from the router's abstract of the final database; do not edit. Reserved M7 tracks are open."]
    out += head
    out += pins
    for (net, use), items in sorted(supply.items(), key=lambda item: item[0][1], reverse=True):
        out.append("  PIN %s" % net)
        out.append("    DIRECTION INOUT ;")
        out.append("    USE %s ;" % use)
        out.append("    PORT")
        for layer in OPEN_LAYERS:
            rects = sorted(rect for shape_layer, rect in items if shape_layer == layer)
            if rects:
                out.append("      LAYER %s ;" % layer)
                out += ["        RECT  %s ;" % " ".join(number(value) for value in rect) for rect in rects]
        out.append("    END")
        out.append("  END %s" % net)
    out.append("  OBS")
    for layer in obs_layers:
        if layer not in obstructions:
            continue
        out.append("    LAYER %s ;" % layer)
        out += ["     RECT  %s ;" % " ".join(number(value) for value in rect) for rect in sorted(obstructions[layer])]
    out.append("  END")
    out.append("END danube_acq")
    out.append("END LIBRARY")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("abstract: %d signal pins, %d supply shapes (%d more on %s left under its obstruction), "
          "%d obstructed layers, %d %s strips -> %s" % (
        len(pins), sum(len(items) for items in supply.values()), covered, reserved_layer, len(obstructions),
        len(obstructions.get(reserved_layer, [])), reserved_layer, args.output))


if __name__ == "__main__":
    main()
