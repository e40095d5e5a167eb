#!/usr/bin/env python3
"""Copy a DEF with one fault of a product rule planted, for the rules report's self-test."""

import argparse
import re
import sys

import rules_report

WIRE = r"((?:ROUTED|NEW)\s+)(%s)(\s+(?:\d+\s+\+\s+SHAPE\s+\w+\s+)?)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"


def section_span(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name, start.end()) if start else -1
    if not start or end < 0:
        sys.exit("rules corrupt: no %s section" % name)
    return start.end(), end


def reserved(text, tech_lef):
    """An M7 wire of a signal net, or else a supply strap, moved sideways onto the nearest reserved track."""
    dbu, layers, _, _ = rules_report.read_tech(tech_lef)
    layer = layers[rules_report.RESERVED_LAYER]
    pitch = round(layer["pitch"] * dbu)
    offset = round((layer["offset"] if layer["offset"] is not None else layer["pitch"] / 2) * dbu)
    die_x = int(re.search(r"^DIEAREA\s+\(\s*(-?\d+)", text, re.M).group(1))
    for name in ("NETS", "SPECIALNETS"):
        start, end = section_span(text, name)
        for match in re.finditer(WIRE % rules_report.RESERVED_LAYER, text[start:end]):
            x0, x1 = match.group(4), match.group(6)
            if x1 not in ("*", x0):
                continue
            track = (int(x0) - die_x - offset) / pitch
            if track != int(track) or int(track) % rules_report.RESERVED_MODULUS == 0:
                continue
            track = int(track)
            moved = track - track % rules_report.RESERVED_MODULUS
            if track % rules_report.RESERVED_MODULUS == rules_report.RESERVED_MODULUS - 1:
                moved = track + 1
            x = die_x + offset + moved * pitch
            old = match.group(0)
            new = old.replace("( %s %s )" % (x0, match.group(5)), "( %d %s )" % (x, match.group(5)), 1)
            if x1 != "*":
                new = new.replace("( %s %s )" % (x1, match.group(7)), "( %d %s )" % (x, match.group(7)), 1)
            if new == old:
                sys.exit("rules corrupt: could not rewrite %s" % old)
            position = start + match.start()
            print("rules corrupt: %s wire moved from track %d to reserved track %d: %s -> %s" %
                  (name, track, moved, " ".join(old.split()), " ".join(new.split())))
            return text[:position] + new + text[position + len(old):]
    sys.exit("rules corrupt: no %s wire on a free track" % rules_report.RESERVED_LAYER)


def trunk(text, path, tech_lef, lefs, sdcs):
    """One clock trunk wire on M6 or M7, longer than the access allowance, put on M4."""
    dbu, layers, vias, _ = rules_report.read_tech(tech_lef)
    masters, _ = rules_report.read_masters(lefs)
    layout = rules_report.read_def(path, dbu, layers, vias)
    trunks, _, _ = rules_report.clock_trunks(layout, masters, rules_report.read_clock_ports(sdcs))
    allowance = rules_report.ACCESS_ALLOWANCE_UM * layout["units"]
    start, end = section_span(text, "NETS")
    layers_pattern = "|".join(rules_report.TRUNK_LAYERS)
    for statement in re.finditer(r"^\s*-\s+(\S+)\s[^;]*;", text[start:end], re.M):
        net = statement.group(1).replace("\\", "")
        if net not in trunks:
            continue
        for match in re.finditer(WIRE % layers_pattern, statement.group(0)):
            x0, y0, x1, y1 = match.group(4), match.group(5), match.group(6), match.group(7)
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
            if length <= 2 * allowance:
                continue
            old = match.group(0)
            new = match.group(1) + "M4" + old[len(match.group(1)) + len(match.group(2)):]
            position = start + statement.start() + match.start()
            print("rules corrupt: trunk net %s, %.3f um of %s put on M4: %s" %
                  (net, length / layout["units"], match.group(2), " ".join(new.split())))
            return text[:position] + new + text[position + len(old):]
    sys.exit("rules corrupt: no trunk wire on %s longer than %.2f um" % (layers_pattern, 2 * rules_report.ACCESS_ALLOWANCE_UM))


def padding(text, lefs):
    """A padded cell moved west until it abuts the padded cell before it in its row."""
    masters, sites = rules_report.read_masters(lefs)
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    row_site = re.search(r"^ROW\s+\S+\s+(\S+)\s", text, re.M)
    if not row_site or row_site.group(1) not in sites:
        sys.exit("rules corrupt: no row site from the LEF")
    site_width = round(sites[row_site.group(1)][0] * units)
    padded = {name for name, master in masters.items()
              if master["class"][0] == "CORE" and len(master["signal"]) >= rules_report.PADDING_MIN_SIGNAL_PINS}
    start, end = section_span(text, "COMPONENTS")
    component = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+PLACED\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M)
    rows = {}
    for match in component.finditer(text, start, end):
        if match.group(3) in padded:
            width = round(masters[match.group(3)]["size"][0] * units)
            rows.setdefault(int(match.group(5)), []).append((int(match.group(4)), width, match))
    for y in sorted(rows):
        cells = sorted(rows[y], key=lambda entry: entry[0])
        for (x, width, first), (next_x, _, second) in zip(cells, cells[1:]):
            if next_x - (x + width) < rules_report.PADDING_SITES * site_width:
                continue
            old = second.group(0)
            new = "%s( %d %s ) %s" % (second.group(1), x + width, second.group(5), second.group(6))
            print("rules corrupt: %s moved from x %d to %d, against %s" % (second.group(2), next_x, x + width, first.group(2)))
            return text[:second.start()] + new + text[second.start() + len(old):]
    sys.exit("rules corrupt: no two padded cells with a gap to close")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("reserved", "trunk", "padding"), required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--sdc", action="append", default=[])
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    if args.fault == "reserved":
        text = reserved(text, args.tech_lef)
    elif args.fault == "trunk":
        text = trunk(text, args.def_file, args.tech_lef, args.lef, args.sdc)
    else:
        text = padding(text, args.lef)
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
