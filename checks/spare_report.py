#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF against their table, grid, reach, ties, clocks and port keep-out,
and on a metal-only change's DEF the spares it took."""

import argparse
import math
import re
import sys

# CLUSTER TABLE
# Kind (the name's letters before the index), master and count of every cluster.
CLUSTER_TABLE = (
    ("dff", "SDFHx1_ASAP7_75t_L", 2),
    ("nand", "NAND2x1_ASAP7_75t_L", 3),
    ("nor", "NOR2x1_ASAP7_75t_L", 3),
    ("inv", "INVx1_ASAP7_75t_L", 3),
    ("aoi", "AOI22x1_ASAP7_75t_L", 2),
    ("oai", "OAI22x1_ASAP7_75t_L", 2),
    ("xor", "XOR2x1_ASAP7_75t_L", 2),
    ("buf", "BUFx4_ASAP7_75t_L", 1),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1),
)
FLOP_KIND = "dff"
FLOP_CLOCK_PIN = "CLK"
TIE_KIND = "tielo"
TIE_PIN = "L"

# GRID AND LIMITS
PITCH_SITES = 463
PITCH_ROWS = 93
REACH_LIMIT_UM = 35.0
PORT_BAND_UM = 10.0

# CLOCK TRACE
CLOCK_PORT = "clk_smp"
BUFFER_PREFIX = "BUF"
BUFFER_INPUT = "A"
BUFFER_OUTPUT = "Y"
GATE_PREFIX = "ICG"

# Output pin names of the kit, for a pin whose LEF gives no DIRECTION.
OUTPUT_NAMES = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}

# Taps, end cells, fill and decap are left out of the reach: an ECO never connects to them.
REACH_SKIPPED_CLASSES = ("WELLTAP", "SPACER")

NAME = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z]+)(\d+)$")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


# LEF

def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*DATABASE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise Unreadable("%s has no DATABASE MICRONS" % path)
    return int(units.group(1))


def read_masters(paths):
    masters = {}
    sites = {}
    inferred = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END\s+\1",
                                              text, re.M | re.S):
            sites[name] = (float(width), float(height))
        found = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not found:
            raise Unreadable("no MACRO in %s" % path)
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable("%s: %s has no SIZE or CLASS" % (path, name))
            inputs = set()
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                if direction:
                    output = direction.group(1) == "OUTPUT"
                else:
                    output = pin in OUTPUT_NAMES
                    inferred += 1
                (outputs if output else inputs).add(pin)
            masters[name] = {"class": kind.group(1).split(), "size": (float(size.group(1)), float(size.group(2))),
                             "inputs": inputs, "outputs": outputs}
    return masters, sites, inferred


# DEF

def section(text, name, required=True):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    if not start:
        if required:
            raise Unreadable("no %s section" % name)
        return 0, ""
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise Unreadable("section %s has no END" % name)
    return int(start.group(1)), text[start.end():end]


def statements(body):
    for statement in body.split(";"):
        if statement.strip():
            yield statement


def transform(rect, orient, x, y):
    x0, y0, x1, y1 = rect
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    if orient not in turn:
        raise Unreadable("orientation %s" % orient)
    moved = [turn[orient](a, b) for a, b in ((x0, y0), (x1, y1))]
    return (min(p[0] for p in moved) + x, min(p[1] for p in moved) + y,
            max(p[0] for p in moved) + x, max(p[1] for p in moved) + y)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("%s has no UNITS or rectangular DIEAREA" % path)
    layout = {"units": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}

    row_lines = re.findall(r"^ROW\b.*$", text, re.M)
    rows = []
    for line in row_lines:
        match = re.match(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;$",
                         line.strip())
        if not match:
            raise Unreadable("unparsed ROW line: %s" % line.strip())
        site, x, y, orient, count, step = match.groups()
        rows.append((site, int(x), int(y), orient, int(count), int(step)))
    if not rows:
        raise Unreadable("%s has no ROW" % path)
    layout["rows"] = rows

    components = {}
    count, body = section(text, "COMPONENTS")
    for statement in statements(body):
        tokens = statement.split()
        if tokens[0] != "-" or len(tokens) < 3:
            raise Unreadable("unparsed component statement: %s" % " ".join(tokens[:6]))
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                if tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise Unreadable("unparsed placement of %s" % tokens[1])
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[tokens[1].replace("\\", "")] = (tokens[2], place)
    if len(components) != count:
        raise Unreadable("COMPONENTS declares %d, %d read" % (count, len(components)))
    layout["components"] = components

    pins = {}
    count, body = section(text, "PINS")
    for statement in statements(body):
        tokens = statement.split()
        if tokens[0] != "-":
            raise Unreadable("unparsed pin statement: %s" % " ".join(tokens[:6]))
        pins[tokens[1].replace("\\", "")] = read_pin(tokens)
    if len(pins) != count:
        raise Unreadable("PINS declares %d, %d read" % (count, len(pins)))
    layout["pins"] = pins

    nets = {}
    count, body = section(text, "NETS")
    for statement in statements(body):
        # Only the connections are read: they end at the first "+", after which come the net's properties
        # and routing.
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        tokens = head.split()
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable("unparsed net statement: %s" % " ".join(tokens[:6]))
        name = tokens[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(tokens):
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Unreadable("net %s: unparsed connection at '%s'" % (name, " ".join(tokens[index:index + 4])))
            instance = tokens[index + 1].replace("\\", "")
            if instance == "*":
                raise Unreadable("net %s joins every instance's %s, which this report does not read" % (name, tokens[index + 2]))
            connections.append((instance, tokens[index + 2].replace("\\", "")))
            index += 4
        nets[name] = connections
    if len(nets) != count:
        raise Unreadable("NETS declares %d, %d read" % (count, len(nets)))
    layout["nets"] = nets
    return layout


def read_pin(tokens):
    """Direction and every layer shape of a pin, in die coordinates: each port placed at its own point."""
    direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    ports = []
    current = []
    for index, token in enumerate(tokens):
        if token == "PORT":
            if current:
                ports.append(current)
            current = []
        elif token == "LAYER" and tokens[index + 2] == "(":
            numbers = [int(tokens[index + 3]), int(tokens[index + 4]), int(tokens[index + 7]), int(tokens[index + 8])]
            current.append(("shape", tuple(numbers)))
        elif token == "LAYER":
            raise Unreadable("pin %s: a LAYER form this report does not read" % tokens[1])
        elif token in ("POLYGON", "VIA"):
            raise Unreadable("pin %s has a %s, which this report does not read" % (tokens[1], token))
        elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            current.append(("place", int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
    if current:
        ports.append(current)
    shapes = []
    for port in ports:
        places = [entry for entry in port if entry[0] == "place"]
        rects = [entry for entry in port if entry[0] == "shape"]
        if rects and len(places) != 1:
            raise Unreadable("pin %s has a shape without one placement" % tokens[1])
        for _, rect in rects:
            _, x, y, orient = places[0]
            shapes.append(transform(rect, orient, x, y))
    return {"direction": direction, "use": use, "shapes": shapes}


# GEOMETRY

def tcl_round(value):
    """Tcl's round(), which takes halves away from zero, as the placement script does."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def cell_box(place, master, dbu):
    width, height = (round(v * dbu) for v in master["size"])
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[1], place[2], place[1] + width, place[2] + height)


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def gap(first, second):
    """Manhattan distance between two boxes, zero where they touch or overlap."""
    return (max(0, second[0] - first[2], first[0] - second[2]) +
            max(0, second[1] - first[3], first[1] - second[3]))


def um(value, dbu):
    return "%.3f" % (value / dbu)


# CHECKS

def clusters_of(layout, masters, dbu, faults):
    kinds = {kind: master for kind, master, _ in CLUSTER_TABLE}
    clusters = {}
    for name, (master, place) in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            faults.append("spare cell %s does not follow spare_c<column>_r<row>_<kind><index>" % name)
            continue
        column, row, kind, _ = match.groups()
        key = (int(column), int(row))
        cluster = clusters.setdefault(key, {"name": "spare_c%s_r%s" % key, "cells": {}, "box": None})
        cluster["cells"][name] = (kind, master, place)
        if kind not in kinds:
            faults.append("%s: kind %s is not in the cluster table" % (name, kind))
        elif master != kinds[kind]:
            faults.append("%s is %s, the table has %s for %s" % (name, master, kinds[kind], kind))
        if place is None:
            faults.append("%s is not placed" % name)
            continue
        if place[0] != "FIXED":
            faults.append("%s is %s, not FIXED" % (name, place[0]))
        box = cell_box(place, masters[master], dbu)
        old = cluster["box"]
        cluster["box"] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                  max(old[2], box[2]), max(old[3], box[3]))
    for cluster in clusters.values():
        counts = {}
        for _, master, _ in cluster["cells"].values():
            counts[master] = counts.get(master, 0) + 1
        cluster["counts"] = counts
        expected = {master: count for _, master, count in CLUSTER_TABLE}
        for master in sorted(set(expected) | set(counts)):
            if counts.get(master, 0) != expected.get(master, 0):
                faults.append("cluster %s holds %d %s, the table %d" %
                              (cluster["name"], counts.get(master, 0), master, expected.get(master, 0)))
        box = cluster["box"]
        cluster["centre"] = None if box is None else ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    return clusters


def core_and_grid(layout, sites, dbu):
    names = {row[0] for row in layout["rows"]}
    if len(names) != 1 or next(iter(names)) not in sites:
        raise Unreadable("rows use sites %s, expected one site from the LEF" % sorted(names))
    site_width, row_height = (round(v * dbu) for v in sites[next(iter(names))])
    if any(row[5] != site_width for row in layout["rows"]):
        raise Unreadable("a ROW steps by other than the site width %d" % site_width)
    core = (min(row[1] for row in layout["rows"]), min(row[2] for row in layout["rows"]),
            max(row[1] + row[4] * row[5] for row in layout["rows"]), max(row[2] for row in layout["rows"]) + row_height)
    pitch_x = PITCH_SITES * site_width
    pitch_y = PITCH_ROWS * row_height
    width = core[2] - core[0]
    height = core[3] - core[1]
    columns = int(math.ceil(width / pitch_x))
    rows = int(math.ceil(height / pitch_y))
    x0 = core[0] + tcl_round((width - (columns - 1) * pitch_x) / 2.0 / site_width) * site_width
    y0 = core[1] + tcl_round((height - (rows - 1) * pitch_y) / 2.0 / row_height) * row_height
    grid = {"columns": columns, "rows": rows, "x0": x0, "y0": y0, "pitch_x": pitch_x, "pitch_y": pitch_y}
    return core, grid


def grid_points(layout, masters, grid, clusters, dbu, faults, lines):
    macros = []
    for name, (master, place) in layout["components"].items():
        if masters[master]["class"][0] == "BLOCK":
            if place is None:
                raise Unreadable("macro %s is not placed" % name)
            macros.append((name, cell_box(place, masters[master], dbu)))
    points = set()
    moves = []
    dropped = 0
    for row in range(grid["rows"]):
        for column in range(grid["columns"]):
            x = grid["x0"] + column * grid["pitch_x"]
            y = grid["y0"] + row * grid["pitch_y"]
            name = "spare_c%d_r%d" % (column, row)
            inside = [macro for macro, box in macros if box[0] < x < box[2] and box[1] < y < box[3]]
            cluster = clusters.get((column, row))
            points.add((column, row))
            if inside:
                if cluster:
                    faults.append("cluster %s stands for a grid point inside macro %s" % (name, inside[0]))
                lines.append("%-14s %8s %8s   inside %s" % (name, um(x, dbu), um(y, dbu), inside[0]))
                dropped += 1
                continue
            if not cluster:
                faults.append("grid point %s (%s, %s um) has no cluster" % (name, um(x, dbu), um(y, dbu)))
                lines.append("%-14s %8s %8s   missing" % (name, um(x, dbu), um(y, dbu)))
                continue
            if cluster["centre"] is None:
                lines.append("%-14s %8s %8s   no placed cell" % (name, um(x, dbu), um(y, dbu)))
                continue
            moved = abs(cluster["centre"][0] - x) + abs(cluster["centre"][1] - y)
            moves.append((moved, name))
            lines.append("%-14s %8s %8s   %8s %8s %8s" % (name, um(x, dbu), um(y, dbu), um(cluster["centre"][0], dbu),
                                                            um(cluster["centre"][1], dbu), um(moved, dbu)))
    for key, cluster in sorted(clusters.items()):
        if key not in points:
            faults.append("cluster %s has no grid point" % cluster["name"])
    return max(moves) if moves else None, dropped


def connections(layout, masters, clusters, faults, change=False):
    """Every spare's inputs against its cluster's TIELO net and its outputs against loads. On a metal-only
    change's DEF a spare with an input off the tie or an output with a load is taken, not a fault."""
    pin_net = {}
    for net, joined in layout["nets"].items():
        for instance, pin in joined:
            pin_net[(instance, pin)] = net
    members = {}
    for cluster in clusters.values():
        for name in cluster["cells"]:
            members[name] = cluster["name"]
    inputs = 0
    outputs = 0
    taken = {}
    for cluster in clusters.values():
        ties = [name for name, (kind, _, _) in cluster["cells"].items() if kind == TIE_KIND]
        tie_nets = {pin_net.get((name, TIE_PIN)) for name in ties} - {None}
        if len(tie_nets) != 1:
            faults.append("cluster %s has %d TIELO nets" % (cluster["name"], len(tie_nets)))
        tie_net = next(iter(tie_nets)) if len(tie_nets) == 1 else None
        if tie_net:
            strangers = [instance for instance, _ in layout["nets"][tie_net] if members.get(instance) != cluster["name"]]
            if strangers:
                faults.append("TIELO net %s of %s also reaches %s" % (tie_net, cluster["name"], strangers[0]))
        for name, (kind, master, _) in sorted(cluster["cells"].items()):
            cell_faults = []
            used = False
            for pin in sorted(masters[master]["inputs"]):
                if kind == FLOP_KIND and pin == FLOP_CLOCK_PIN:
                    continue
                net = pin_net.get((name, pin))
                if net is None or net != tie_net:
                    cell_faults.append("input %s/%s is on %s, not on its cluster's TIELO net" % (name, pin, net or "no net"))
                    used = used or net is not None
            for pin in sorted(masters[master]["outputs"]):
                if kind == TIE_KIND and pin == TIE_PIN:
                    continue
                net = pin_net.get((name, pin))
                if net is not None and len(layout["nets"][net]) > 1:
                    others = [entry for entry in layout["nets"][net] if entry != (name, pin)]
                    cell_faults.append("output %s/%s is not open: net %s reaches %s/%s" % (name, pin, net, *others[0]))
                    used = True
            if change and used:
                # A taken cell's other inputs may stay on the tie, but one on no net fails.
                taken[name] = cluster["name"]
                faults.extend("input %s/%s of a taken spare is on no net" % (name, pin)
                              for pin in sorted(masters[master]["inputs"])
                              if pin_net.get((name, pin)) is None and not (kind == FLOP_KIND and pin == FLOP_CLOCK_PIN))
                continue
            faults.extend(cell_faults)
            inputs += sum(1 for pin in masters[master]["inputs"] if not (kind == FLOP_KIND and pin == FLOP_CLOCK_PIN))
            outputs += sum(1 for pin in masters[master]["outputs"] if not (kind == TIE_KIND and pin == TIE_PIN))
    return pin_net, inputs, outputs, taken


def net_drivers(layout, masters):
    drivers = {}
    for net, joined in layout["nets"].items():
        for instance, pin in joined:
            if instance == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers.setdefault(net, []).append((instance, pin))
            elif pin in masters[layout["components"][instance][0]]["outputs"]:
                drivers.setdefault(net, []).append((instance, pin))
    return drivers


def trace(layout, drivers, pin_net, flop):
    """The nets from a flop's clock pin up to a port, and what stopped the trace short of the clock port."""
    chain = []
    net = pin_net.get((flop, FLOP_CLOCK_PIN))
    while True:
        if net is None:
            return chain, "its clock pin has no net" if not chain else "buffer %s has no input net" % chain[-1]
        if net in chain:
            return chain, "a loop at %s" % net
        chain.append(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return chain, "net %s has %d drivers" % (net, len(found))
        instance, pin = found[0]
        if instance == "PIN":
            if pin == CLOCK_PORT:
                return chain, None
            return chain, "it reaches port %s" % pin
        master = layout["components"][instance][0]
        if master.startswith(GATE_PREFIX):
            return chain, "it passes clock gate %s (%s)" % (instance, master)
        if not master.startswith(BUFFER_PREFIX) or pin != BUFFER_OUTPUT:
            return chain, "it reaches %s/%s (%s)" % (instance, pin, master)
        net = pin_net.get((instance, BUFFER_INPUT))
        if net is None:
            return chain, "buffer %s has no input net" % instance


def port_bands(layout, core, dbu):
    die = layout["die"]
    spans = {}
    counts = {}
    supplies = []
    for name, pin in layout["pins"].items():
        # Port registers sit behind signal pins only. The supply pins' stripes reach the north and south
        # edges over the whole width, and would stretch those bands across the core.
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        if not pin["shapes"]:
            raise Unreadable("signal pin %s has no shape" % name)
        edges = set()
        for box in pin["shapes"]:
            if box[0] <= die[0]:
                edge, low, high = "west", box[1], box[3]
            elif box[2] >= die[2]:
                edge, low, high = "east", box[1], box[3]
            elif box[1] <= die[1]:
                edge, low, high = "south", box[0], box[2]
            elif box[3] >= die[3]:
                edge, low, high = "north", box[0], box[2]
            else:
                continue
            edges.add(edge)
            old = spans.get(edge)
            spans[edge] = (low, high) if old is None else (min(old[0], low), max(old[1], high))
        if not edges:
            raise Unreadable("signal pin %s touches no die edge" % name)
        for edge in edges:
            counts[edge] = counts.get(edge, 0) + 1
    if not spans:
        raise Unreadable("no pin on a die edge")
    band = round(PORT_BAND_UM * dbu)
    bands = {}
    for edge, (low, high) in spans.items():
        bands[edge] = {"west": (core[0], low, core[0] + band, high),
                       "east": (core[2] - band, low, core[2], high),
                       "south": (low, core[1], high, core[1] + band),
                       "north": (low, core[3] - band, high, core[3])}[edge]
    return bands, counts, supplies


def reach(layout, masters, clusters, dbu, names=None):
    """The largest distance from a placed standard cell to its nearest cluster, of those named where names
    is given."""
    centres = [(cluster["centre"], cluster["name"]) for cluster in clusters.values()
               if cluster["centre"] and (names is None or cluster["name"] in names)]
    if not centres:
        return (-1, None, None), 0, 0, 0
    worst = (-1, None, None)
    limit = REACH_LIMIT_UM * dbu
    above = 0
    cells = 0
    skipped = 0
    for name, (master, place) in layout["components"].items():
        kind = masters[master]["class"]
        if kind[0] != "CORE" or name.startswith("spare_"):
            continue
        if len(kind) > 1 and kind[1] in REACH_SKIPPED_CLASSES:
            skipped += 1
            continue
        if place is None:
            raise Unreadable("standard cell %s is not placed" % name)
        box = cell_box(place, masters[master], dbu)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        nearest = min((abs(x - cx) + abs(y - cy), cluster) for (cx, cy), cluster in centres)
        cells += 1
        if nearest[0] > limit:
            above += 1
        if nearest[0] > worst[0]:
            worst = (nearest[0], name, nearest[1], x, y)
    return worst, cells, skipped, above


def print_taken(layout, masters, clusters, pin_net, taken):
    """The taken cells by cluster, each with its input nets and what its outputs drive; then the free cells by
    cluster and kind."""
    print()
    print("TAKEN SPARES (an input off the cluster's TIELO net, or an output with a load)")
    print("%-14s %-20s %-9s %s" % ("cluster", "cell", "master", "inputs; outputs (net, first load)"))
    for key in sorted(clusters, key=lambda k: (k[1], k[0])):
        cluster = clusters[key]
        tie = {pin_net.get((name, TIE_PIN)) for name, (kind, _, _) in cluster["cells"].items() if kind == TIE_KIND} - {None}
        for name, (kind, master, _) in sorted(cluster["cells"].items()):
            if name not in taken:
                continue
            ins = []
            for pin in sorted(masters[master]["inputs"]):
                net = pin_net.get((name, pin))
                ins.append("%s=%s" % (pin, "tie" if net in tie else net or "none"))
            outs = []
            for pin in sorted(masters[master]["outputs"]):
                net = pin_net.get((name, pin))
                loads = [entry for entry in layout["nets"][net] if entry != (name, pin)] if net else []
                if loads:
                    more = " and %d more" % (len(loads) - 1) if len(loads) > 1 else ""
                    outs.append("%s=%s (%s/%s%s)" % (pin, net, loads[0][0], loads[0][1], more))
                else:
                    outs.append("%s open" % pin)
            print("%-14s %-20s %-9s %s; %s" % (cluster["name"], name, master.replace("_ASAP7_75t_L", ""), " ".join(ins),
                                              " ".join(outs)))
    if not taken:
        print("none")
    print()
    print("FREE SPARES (free cells of each kind by cluster; the TIELO is never taken)")
    kinds = [kind for kind, _, _ in CLUSTER_TABLE if kind != TIE_KIND]
    print("%-14s %s" % ("cluster", " ".join("%5s" % kind for kind in kinds)))
    for key in sorted(clusters, key=lambda k: (k[1], k[0])):
        cluster = clusters[key]
        free = {}
        for name, (kind, _, _) in cluster["cells"].items():
            if name not in taken:
                free[kind] = free.get(kind, 0) + 1
        print("%-14s %s" % (cluster["name"], " ".join("%5d" % free.get(kind, 0) for kind in kinds)))


def free_reach(layout, masters, clusters, dbu, taken):
    """The reach of each kind but the TIELO, counting only the clusters that still hold a free cell of it."""
    free = {}
    for cluster in clusters.values():
        for name, (kind, _, _) in cluster["cells"].items():
            if kind != TIE_KIND and name not in taken:
                free.setdefault(kind, set()).add(cluster["name"])
    results = {}
    measured = {}
    gates = [names for kind, names in free.items() if kind != "tiehi"]
    names = frozenset(set().union(*gates)) if gates else frozenset()
    results["any"] = (len(names), reach(layout, masters, clusters, dbu, names)[0] if names else None)
    measured[names] = results["any"][1]
    for kind, _, _ in CLUSTER_TABLE:
        if kind == TIE_KIND:
            continue
        names = frozenset(free.get(kind, ()))
        if names not in measured:
            measured[names] = reach(layout, masters, clusters, dbu, names)[0] if names else None
        results[kind] = (len(names), measured[names])
    return results


# REPORT

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a cell or macro LEF file")
    parser.add_argument("--metal-change", action="store_true",
                        help="the DEF is a metal-only change's: list the spares it took and the reach of the free ones")
    args = parser.parse_args()

    faults = []
    notes = []
    try:
        tech_units = read_tech(args.tech_lef)
        masters, sites, inferred = read_masters(args.lef)
        layout = read_def(args.def_file)
        dbu = layout["units"]
        if dbu % tech_units:
            raise Unreadable("DEF units %d are not a multiple of the LEF's %d" % (dbu, tech_units))
        missing = sorted({master for master, _ in layout["components"].values()} - set(masters))
        if missing:
            raise Unreadable("no LEF master for %s" % ", ".join(missing[:5]))
        for _, master, _ in CLUSTER_TABLE:
            if master not in masters:
                raise Unreadable("the cluster table's %s is in no LEF" % master)
        clusters = clusters_of(layout, masters, dbu, faults)
        if not clusters:
            raise Unreadable("no spare cell (spare_*) in %s" % args.def_file)

        core, grid = core_and_grid(layout, sites, dbu)
        grid_lines = []
        largest_move, dropped = grid_points(layout, masters, grid, clusters, dbu, faults, grid_lines)
        pin_net, inputs, outputs, taken = connections(layout, masters, clusters, faults, args.metal_change)
        drivers = net_drivers(layout, masters)
        clock_lines = []
        for cluster in sorted(clusters.values(), key=lambda c: c["name"]):
            for name, (kind, _, _) in sorted(cluster["cells"].items()):
                if kind != FLOP_KIND:
                    continue
                chain, stop = trace(layout, drivers, pin_net, name)
                clock_lines.append("%-22s %s%s" % (name, " < ".join(chain) or "-", "" if stop is None else "   (%s)" % stop))
                if stop is not None:
                    faults.append("clock of %s does not reach %s through buffers alone: %s" % (name, CLOCK_PORT, stop))
        bands, pin_counts, supply_pins = port_bands(layout, core, dbu)
        worst, reach_cells, reach_skipped, reach_above = reach(layout, masters, clusters, dbu)
        free_reaches = free_reach(layout, masters, clusters, dbu, taken) if args.metal_change else None
    except (Unreadable, OSError, IndexError, ValueError, KeyError) as error:
        print("FAIL cannot read: %s: %s" % (type(error).__name__, error))
        print("spare report: FAIL")
        sys.exit(2)

    print("spare report on %s" % args.def_file)
    print("read: components, rows, pins and net connections of the DEF; sizes, classes and pin directions of %d LEF masters"
          % len(masters))
    print("not read: routing, special nets, fills")
    if inferred:
        print("pin directions taken from the pin name, where the LEF gives none: %d pins" % inferred)
    print("core (the rows' extent): x %s to %s um, y %s to %s um" % (um(core[0], dbu), um(core[2], dbu),
                                                                    um(core[1], dbu), um(core[3], dbu)))
    print("grid: %d columns from x %s um and %d rows from y %s um, %s by %s um apart (%d sites by %d rows)" %
          (grid["columns"], um(grid["x0"], dbu), grid["rows"], um(grid["y0"], dbu), um(grid["pitch_x"], dbu),
           um(grid["pitch_y"], dbu), PITCH_SITES, PITCH_ROWS))

    print()
    print("CLUSTERS")
    short = [master.replace("_ASAP7_75t_L", "") for _, master, _ in CLUSTER_TABLE]
    print("%-14s %-35s %-17s %s" % ("cluster", "box_um", "centre_um", " ".join(short)))
    table_masters = [master for _, master, _ in CLUSTER_TABLE]
    for key in sorted(clusters, key=lambda k: (k[1], k[0])):
        cluster = clusters[key]
        box = cluster["box"]
        place = "-" if box is None else " ".join(um(v, dbu) for v in box)
        centre = "-" if box is None else "%s %s" % (um(cluster["centre"][0], dbu), um(cluster["centre"][1], dbu))
        counts = " ".join("%*d" % (len(label), cluster["counts"].get(master, 0)) for label, master in zip(short, table_masters))
        extra = ["%s %d" % (master, count) for master, count in sorted(cluster["counts"].items()) if master not in table_masters]
        print("%-14s %-35s %-17s %s%s" % (cluster["name"], place, centre, counts, "   + " + ", ".join(extra) if extra else ""))

    print()
    print("GRID")
    print("%-14s %8s %8s   %8s %8s %8s" % ("point", "x_um", "y_um", "centre_x", "centre_y", "moved_um"))
    for line in grid_lines:
        print(line)

    print()
    print("CONNECTIONS")
    if args.metal_change:
        print("free cells: inputs on their cluster's TIELO net checked: %d; outputs checked open: %d" % (inputs, outputs))
        print_taken(layout, masters, clusters, pin_net, taken)
    else:
        print("inputs on their cluster's TIELO net checked: %d; outputs checked open: %d" % (inputs, outputs))

    print()
    print("FLOP CLOCKS (net < driving net ... up to the port)")
    for line in clock_lines:
        print(line)

    print()
    print("PORT-REGISTER KEEP-OUT (band %.1f um inside the core edge over the edge's pin span)" % PORT_BAND_UM)
    for edge in ("west", "east", "south", "north"):
        if edge in bands:
            box = bands[edge]
            print("%-5s %3d signal pins, band x %s to %s um, y %s to %s um" % (edge, pin_counts[edge], um(box[0], dbu),
                                                                      um(box[2], dbu), um(box[1], dbu), um(box[3], dbu)))
        else:
            print("%-5s no pins" % edge)
    if supply_pins:
        print("supply pins left out: %s" % " ".join(sorted(supply_pins)))
    print("%-14s %-5s %s" % ("cluster", "band", "distance_um"))
    for key in sorted(clusters, key=lambda k: (k[1], k[0])):
        cluster = clusters[key]
        if cluster["box"] is None:
            continue
        distance, edge = min((gap(cluster["box"], box), edge) for edge, box in bands.items())
        print("%-14s %-5s %s" % (cluster["name"], edge, um(distance, dbu)))
        for edge, box in bands.items():
            if overlaps(cluster["box"], box):
                faults.append("cluster %s overlaps the %s port-register band" % (cluster["name"], edge))

    print()
    print("REACH")
    print("standard cells measured: %d (spares, and %d taps, end cells, fill and decap, left out)" %
          (reach_cells, reach_skipped))
    if worst[1] is None:
        faults.append("no standard cell to measure the reach from")
    else:
        print("farthest cell: %s at %s %s um, %s um from %s" % (worst[1], um(worst[3], dbu), um(worst[4], dbu),
                                                                um(worst[0], dbu), worst[2]))
        print("cells farther than %.1f um from every cluster: %d" % (REACH_LIMIT_UM, reach_above))
        if worst[0] > REACH_LIMIT_UM * dbu:
            faults.append("reach %s um above %.1f um: %s is %s um from its nearest cluster %s" %
                          (um(worst[0], dbu), REACH_LIMIT_UM, worst[1], um(worst[0], dbu), worst[2]))

    if args.metal_change:
        print()
        print("FREE REACH (as the reach above, but each cell to the nearest cluster that still holds a free cell: a free "
              "gate or flop, where the limit of %.1f um applies, and of each kind, as figures)" % REACH_LIMIT_UM)
        print("%-6s %-8s %-9s %s" % ("kind", "clusters", "reach_um", "farthest cell, nearest cluster with a free one"))
        for kind, (count, result) in free_reaches.items():
            if result is None or result[1] is None:
                print("%-6s %-8d %-9s -" % (kind, count, "-"))
                faults.append("no free %s left" % kind)
                continue
            print("%-6s %-8d %-9s %s, %s" % (kind, count, um(result[0], dbu), result[1], result[2]))
            if result[0] > REACH_LIMIT_UM * dbu and kind == "any":
                faults.append("free reach %s um above %.1f um: %s is %s um from %s, the nearest cluster with a free cell" %
                              (um(result[0], dbu), REACH_LIMIT_UM, result[1], um(result[0], dbu), result[2]))
            elif result[0] > REACH_LIMIT_UM * dbu:
                notes.append("free %s cells are farther than %.1f um from %s (%s um, nearest free one in %s)" %
                             (kind, REACH_LIMIT_UM, result[1], um(result[0], dbu), result[2]))
        for text in notes:
            print("note: " + text)

    print()
    print("SUMMARY")
    totals = {}
    area = 0.0
    for cluster in clusters.values():
        for _, master, _ in cluster["cells"].values():
            totals[master] = totals.get(master, 0) + 1
            width, height = masters[master]["size"]
            area += width * height
    print("clusters %d of %d grid points (%d inside macros)" % (len(clusters), grid["columns"] * grid["rows"], dropped))
    used = {}
    for cluster in clusters.values():
        for name, (_, master, _) in cluster["cells"].items():
            if name in taken:
                used[master] = used.get(master, 0) + 1
    for master in table_masters + sorted(set(totals) - set(table_masters)):
        if args.metal_change:
            print("  %-22s %d (taken %d, free %d)" % (master, totals.get(master, 0), used.get(master, 0),
                                                    totals.get(master, 0) - used.get(master, 0)))
        else:
            print("  %-22s %d" % (master, totals.get(master, 0)))
    print("spare_cells %d" % sum(totals.values()))
    print("spare_area_um2 %.3f" % area)
    if largest_move:
        print("largest_move_um %s (%s)" % (um(largest_move[0], dbu), largest_move[1]))
    if worst[1] is not None:
        print("reach_um %s (%s, nearest cluster %s)" % (um(worst[0], dbu), worst[1], worst[2]))
    print("reach_limit_um %.1f" % REACH_LIMIT_UM)
    if args.metal_change:
        print("spare_taken %d" % len(taken))
        print("spare_free %d" % (sum(totals.values()) - len(taken)))
        for kind, (_, result) in free_reaches.items():
            if result is not None and result[1] is not None:
                print("free_reach_um %s %s (%s, nearest cluster %s)" % (kind, um(result[0], dbu), result[1], result[2]))
    for text in faults:
        print("FAIL %s" % text)
    print("spare report: %s" % ("FAIL" if faults else "pass"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
