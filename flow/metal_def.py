#!/usr/bin/env python3
"""DEF steps of the metal-only change's route.

hold: every net that the change leaves as it was becomes a special net whose wires and vias are fixed shapes, so
that the router can route the changed nets without moving any other wire.
splice: the changed nets' routing from the router's DEF goes into the edited DEF, whose other nets keep their own
text; the result must keep every component and every wire of the unchanged nets, and each net's M6 and M7.
"""
import argparse
import re
import sys

ELEMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \)(?: (.*?))?\s*;?\s*$")
POINT = re.compile(r"^\( (\S+) (\S+) \)$")
RECT = re.compile(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")
UPPER = re.compile(r"\b(M6|M7|VIA56\w*|VIA67\w*|VIA78\w*)\b")


def sections(path):
    """The DEF's lines, with the NETS section's entries by name and the section's line span."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    begin = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[begin + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            entries[name] = []
            order.append(name)
        if name is None:
            sys.exit("metal def: %s: a NETS line outside an entry" % path)
        entries[name].append(line)
    return lines, begin, end, entries, order


def widths(tech_lef):
    found = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH":
                found.setdefault(layer, round(float(words[1]) * 1000))
            elif words[:1] == ["END"]:
                layer = None
    return found


def special_entry(lines, width):
    """A NETS entry as a SPECIALNETS entry: each wire as a rectangle with the default extension of half its
    width, each patch as a rectangle and each via at its point."""
    head = []
    shapes = []
    for line in lines:
        text = line.strip()
        match = ELEMENT.match(text)
        if not match:
            if text.startswith("+ ROUTED") or text.startswith("NEW"):
                sys.exit("metal def: unread routing line: %s" % text)
            head.append(text.rstrip(" ;"))
            continue
        layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), (match.group(4) or "").strip()
        if not rest:
            sys.exit("metal def: a point without a shape: %s" % text)
        rect = RECT.match(rest)
        point = POINT.match(rest)
        if rect:
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            shapes.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif point:
            x2 = x if point.group(1) == "*" else int(point.group(1))
            y2 = y if point.group(2) == "*" else int(point.group(2))
            half = width[layer] // 2
            shapes.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, min(x, x2) - half, min(y, y2) - half,
                                                          max(x, x2) + half, max(y, y2) + half))
        elif re.match(r"^\w+$", rest):
            shapes.append("+ ROUTED %s 0 ( %d %d ) %s" % (layer, x, y, rest))
        else:
            sys.exit("metal def: unread routing element: %s" % text)
    return head, shapes


def hold(args):
    lines, begin, end, entries, order = sections(args.def_file)
    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                changed.add(words[1])
    missing = changed - set(entries)
    if missing:
        sys.exit("metal def: changed nets not in the DEF: %s" % sorted(missing)[:5])
    width = widths(args.tech_lef)
    held = [name for name in order if name not in changed]
    special = []
    for name in held:
        head, shapes = special_entry(entries[name], width)
        special.append(" ".join(head))
        special.extend("      " + shape for shape in shapes)
        special.append("      ;")
    regular = [line for name in order if name in changed for line in entries[name]]
    sbegin = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    send = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    count = int(lines[sbegin].split()[1])
    out = lines[:sbegin] + ["SPECIALNETS %d ;" % (count + len(held))] + lines[sbegin + 1:send] + special
    out += lines[send:begin] + ["NETS %d ;" % len(changed)] + regular + lines[end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("metal def: %d nets held as special nets, %d changed nets left to route" % (len(held), len(changed)))


def components(lines):
    begin = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return lines[begin:end]


def upper(entry):
    return sorted(line.strip().rstrip(" ;").replace("+ ROUTED ", "NEW ") for line in entry[1:] if UPPER.search(line))


def splice(args):
    lines, begin, end, entries, order = sections(args.edited)
    _, _, _, routed, _ = sections(args.routed)
    start_lines, _, _, start, _ = sections(args.start)
    changed = set()
    with open(args.changed) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                changed.add(words[1])
    faults = []
    for name in changed:
        if name not in routed:
            faults.append("changed net %s is not in the routed DEF" % name)
        elif not any("+ ROUTED" in line for line in routed[name]) and len(routed[name]) > 1:
            faults.append("changed net %s has no routing" % name)
    body = []
    for name in order:
        body.extend(routed[name] if name in changed and name in routed else entries[name])
    out = lines[:begin + 1] + body + lines[end:]
    if components(out) != components(start_lines):
        faults.append("the components differ from the start DEF's")
    moved = [name for name in start if name not in changed and entries.get(name) != start[name]]
    if moved:
        faults.append("%d unchanged nets differ from the start DEF, such as %s" % (len(moved), moved[0]))
    upper_changed = [name for name in start if upper(start[name]) != upper(entries.get(name) if name not in changed
                                                                             else routed.get(name, [""]))]
    if upper_changed:
        faults.append("%d nets changed on M6, M7 or their vias, such as %s" % (len(upper_changed), upper_changed[0]))
    new_upper = [name for name in changed if name not in start and upper(routed.get(name, [""]))]
    if new_upper:
        faults.append("%d new nets have M6 or M7 wiring, such as %s" % (len(new_upper), new_upper[0]))
    if faults:
        for fault in faults:
            print("metal def: FAIL: " + fault)
        sys.exit(1)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("metal def: %d changed nets spliced; components, the %d unchanged nets and all M6/M7 wiring as in the start"
          % (len(changed), len(start) - len(changed & set(start))))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("def_file")
command.add_argument("--changed", required=True, help="the stage's list of new and changed nets")
command.add_argument("--tech-lef", required=True)
command.add_argument("-o", "--output", required=True)
command = commands.add_parser("splice")
command.add_argument("--edited", required=True, help="the DEF after the netlist edit")
command.add_argument("--routed", required=True, help="the router's DEF")
command.add_argument("--start", required=True, help="the start layout's DEF")
command.add_argument("--changed", required=True)
command.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()
hold(arguments) if arguments.command == "hold" else splice(arguments)
