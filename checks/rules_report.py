#!/usr/bin/env python3
"""Count the product rules on a routed DEF: shapes on reserved M7 tracks, clock trunk wire off M6/M7, missing padding."""

import argparse
import re
import sys

# PRODUCT RULES
RESERVED_LAYER = "M7"
RESERVED_MODULUS = 3
TRUNK_LAYERS = ("M6", "M7")
LOWER_LAYERS = ("M1", "M2", "M3", "M4", "M5")
PADDING_MIN_SIGNAL_PINS = 4
PADDING_SITES = 1

# Pin access on a trunk net: a wire segment below M6 up to this long is taken as the way from a cell pin
# to its via stack and is not counted. Every longer segment counts with its whole length.
ACCESS_ALLOWANCE_UM = 0.5

# Cell roles by their signal pins, since the kit's LEF gives no pin directions.
STAGE_PINS = {"A", "Y"}
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


# LEF

def read_tech(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise Unreadable("%s has no DATABASE MICRONS" % path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        layer = {"type": kind.group(1) if kind else None}
        for key in ("DIRECTION",):
            match = re.search(r"^\s*%s\s+(\w+)\s*;" % key, body, re.M)
            layer[key.lower()] = match.group(1) if match else None
        for key in ("PITCH", "WIDTH", "OFFSET"):
            match = re.search(r"^\s*%s\s+([\d.]+)(?:\s+[\d.]+)?\s*;" % key, body, re.M)
            layer[key.lower()] = float(match.group(1)) if match else None
        layers[name] = layer
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S | re.I):
        shapes = []
        current = None
        for line in body.splitlines():
            layer = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if layer:
                current = layer.group(1)
                continue
            rect = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if rect and current:
                shapes.append((current, tuple(float(v) for v in rect.groups())))
        vias[name] = shapes
    sites = {name: (float(w), float(h)) for name, w, h in
             re.findall(r"^SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S)}
    return int(units.group(1)), layers, vias, sites


def read_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, w, h in re.findall(r"^SITE\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END\s+\1", text, re.M | re.S):
            sites[name] = (float(w), float(h))
        found = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
        if not found:
            raise Unreadable("no MACRO in %s" % path)
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable("%s: %s has no SIZE or CLASS" % (path, name))
            signal = []
            reserved = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    signal.append(pin)
                reserved += layer_rects(pin_body, RESERVED_LAYER)
            obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
            if obstruction:
                reserved += layer_rects(obstruction.group(1), RESERVED_LAYER)
            masters[name] = {"class": kind.group(1).split(), "size": (float(size.group(1)), float(size.group(2))),
                             "signal": set(signal), "reserved": reserved}
    return masters, sites


def layer_rects(body, wanted):
    rects = []
    current = None
    for line in body.splitlines():
        layer = re.match(r"^\s*LAYER\s+(\S+)", line)
        if layer:
            current = layer.group(1)
            continue
        rect = re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect and current == wanted:
            rects.append(tuple(float(v) for v in rect.groups()))
        elif current == wanted and re.match(r"^\s*(POLYGON|PATH)\b", line):
            raise Unreadable("a %s shape on %s in a cell LEF, which this report does not read" % (line.split()[0], wanted))
    return rects


# DEF

def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|FILLS)\s+(\d+)\s*;", text, re.M):
        end = text.find("\nEND %s" % match.group(1), match.end())
        if end < 0:
            raise Unreadable("section %s has no END" % match.group(1))
        found[match.group(1)] = (int(match.group(2)), text[match.end():end])
    return found


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_def(path, tech_units, lef_layers, lef_vias):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable("%s has no UNITS or rectangular DIEAREA" % path)
    layout = {"units": int(units.group(1)), "die": tuple(int(v) for v in die.groups())}
    scale = layout["units"] / tech_units
    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise Unreadable("%s has no %s section" % (path, name))

    layout["rows"] = [(site, int(x), int(y), orient, int(count), int(step)) for site, x, y, orient, count, step in
                      re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", text, re.M)]

    # Vias: the technology's, then the DEF's own.
    dbu = layout["units"]
    vias = {name: [(layer, tuple(round(v * dbu) for v in rect)) for layer, rect in shapes]
            for name, shapes in lef_vias.items()}
    for tokens in statements(found.get("VIAS", (0, ""))[1]):
        vias[tokens[1]] = def_via(tokens)
    layout["vias"] = vias

    widths = {name: round(layer["width"] * dbu) for name, layer in lef_layers.items() if layer.get("width")}
    rules = {}
    for tokens in statements(found.get("NONDEFAULTRULES", (0, ""))[1]):
        rule = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                rule[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = rule

    components = {}
    count, body = found["COMPONENTS"]
    for tokens in statements(body):
        if tokens[0] != "-":
            raise Unreadable("unparsed component statement: %s" % " ".join(tokens[:6]))
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[tokens[1].replace("\\", "")] = (tokens[2], place)
    if len(components) != count:
        raise Unreadable("COMPONENTS declares %d, %d read" % (count, len(components)))
    layout["components"] = components

    pins = {}
    count, body = found["PINS"]
    for tokens in statements(body):
        pins[tokens[1].replace("\\", "")] = pin_shapes(tokens)
    if len(pins) != count:
        raise Unreadable("PINS declares %d, %d read" % (count, len(pins)))
    layout["pins"] = pins

    special = []
    count, body = found["SPECIALNETS"]
    read = 0
    for tokens in statements(body):
        read += 1
        special.append((tokens[1], routing(tokens, vias, widths, True)))
    if read != count:
        raise Unreadable("SPECIALNETS declares %d, %d read" % (count, read))
    layout["special"] = special

    nets = {}
    count, body = found["NETS"]
    for tokens in statements(body):
        name = tokens[1].replace("\\", "")
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index = close + 1
        net_widths = widths
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
            if rule not in rules:
                raise Unreadable("net %s uses the undefined rule %s" % (name, rule))
            net_widths = dict(widths, **rules[rule])
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
        nets[name] = {"connections": connections, "use": use, "shapes": routing(tokens[index:], vias, net_widths, False)}
    if len(nets) != count:
        raise Unreadable("NETS declares %d, %d read" % (count, len(nets)))
    layout["nets"] = nets

    fills = []
    for tokens in statements(found.get("FILLS", (0, ""))[1]):
        if "LAYER" in tokens and "RECT" in tokens:
            layer = tokens[tokens.index("LAYER") + 1]
            numbers = [int(t) for t in tokens[tokens.index("RECT"):] if re.fullmatch(r"-?\d+", t)]
            for first in range(0, len(numbers) - 3, 4):
                fills.append((layer, tuple(numbers[first:first + 4])))
    layout["fills"] = fills
    return layout


def def_via(tokens):
    if "VIARULE" in tokens:
        value = {}
        for key, size in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("ORIGIN", 2),
                          ("OFFSET", 4), ("LAYERS", 3)):
            if key in tokens:
                start = tokens.index(key) + 1
                value[key] = tokens[start:start + size]
        if "PATTERN" in tokens:
            raise Unreadable("via %s has a cut PATTERN, which this report does not read" % tokens[1])
        bottom, _, top = value["LAYERS"]
        cut_x, cut_y = (int(v) for v in value["CUTSIZE"])
        space_x, space_y = (int(v) for v in value["CUTSPACING"])
        rows, cols = (int(v) for v in value.get("ROWCOL", (1, 1)))
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in value["ENCLOSURE"])
        origin_x, origin_y = (int(v) for v in value.get("ORIGIN", (0, 0)))
        offsets = [int(v) for v in value.get("OFFSET", (0, 0, 0, 0))]
        half_x = (cols * cut_x + (cols - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        shapes = []
        for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                              (top, top_x, top_y, offsets[2], offsets[3])):
            shapes.append((layer, (origin_x + shift_x - half_x - enclose_x, origin_y + shift_y - half_y - enclose_y,
                                   origin_x + shift_x + half_x + enclose_x, origin_y + shift_y + half_y + enclose_y)))
        return shapes
    shapes = []
    for index, token in enumerate(tokens):
        if token == "RECT":
            layer = tokens[index + 1]
            if tokens[index + 2] == "+" and tokens[index + 3] == "MASK":
                index += 2
            numbers = [tokens[index + 3], tokens[index + 4], tokens[index + 7], tokens[index + 8]]
            shapes.append((layer, tuple(int(v) for v in numbers)))
        elif token == "POLYGON":
            raise Unreadable("via %s has a POLYGON, which this report does not read" % tokens[1])
    return shapes


def transform(rect, orient, x, y):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    if orient not in turn:
        raise Unreadable("orientation %s" % orient)
    moved = [turn[orient](a, b) for a, b in corners]
    return (min(p[0] for p in moved) + x, min(p[1] for p in moved) + y,
            max(p[0] for p in moved) + x, max(p[1] for p in moved) + y)


def pin_shapes(tokens):
    """Every layer shape of a pin, in die coordinates: one list a port, each placed at its own point."""
    shapes = []
    ports = []
    current = []
    for index, token in enumerate(tokens):
        if token == "PORT":
            if current:
                ports.append(current)
            current = []
        elif token == "LAYER" and tokens[index + 2] == "(":
            numbers = [int(tokens[index + 3]), int(tokens[index + 4]), int(tokens[index + 7]), int(tokens[index + 8])]
            current.append(("shape", tokens[index + 1], tuple(numbers)))
        elif token == "LAYER" and tokens[index + 2] in ("+", "SPACING", "DESIGNRULEWIDTH", "MASK"):
            raise Unreadable("pin %s: a LAYER form this report does not read" % tokens[1])
        elif token == "POLYGON":
            raise Unreadable("pin %s has a POLYGON, which this report does not read" % tokens[1])
        elif token == "VIA":
            raise Unreadable("pin %s has a VIA, which this report does not read" % tokens[1])
        elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            current.append(("place", int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]))
    if current:
        ports.append(current)
    for port in ports:
        places = [entry for entry in port if entry[0] == "place"]
        rects = [entry for entry in port if entry[0] == "shape"]
        if rects and len(places) != 1:
            raise Unreadable("pin %s has a shape without one placement" % tokens[1])
        for _, layer, rect in rects:
            _, x, y, orient = places[0]
            shapes.append((layer, transform(rect, orient, x, y)))
    return shapes


def routing(tokens, vias, widths, special):
    """Wire segments, via layers and patches of one net's routing, each as (kind, layer, rect, length)."""
    shapes = []
    index = 0
    total = len(tokens)
    while index < total:
        token = tokens[index]
        if token not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            index += 1
            continue
        if token == "SHIELD":
            index += 1
        index += 1
        while special and index + 1 < total and tokens[index] == "+":
            keyword = tokens[index + 1]
            if keyword in ("SHAPE", "MASK"):
                index += 3
            elif keyword == "RECT":
                numbers = [int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])]
                shapes.append(("patch", tokens[index + 2], normal(numbers), 0))
                index += 11
            else:
                raise Unreadable("special routing form + %s, which this report does not read" % keyword)
        if index >= total or tokens[index] in ("NEW", "ROUTED", "FIXED", "COVER", "+"):
            continue
        layer = tokens[index]
        index += 1
        width = widths.get(layer)
        if special:
            width = int(tokens[index])
            index += 1
        last = None
        while index < total and tokens[index] not in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                if keyword == "RECT" and special:
                    rect_layer = tokens[index + 2]
                    numbers = [int(tokens[index + 4]), int(tokens[index + 5]), int(tokens[index + 8]), int(tokens[index + 9])]
                    shapes.append(("patch", rect_layer, normal(numbers), 0))
                    index += 11
                    continue
                if keyword == "POLYGON":
                    raise Unreadable("a POLYGON in routing, which this report does not read")
                break
            if token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                extension = None
                if tokens[index + 3] != ")":
                    extension = int(tokens[index + 3])
                    index += 5
                else:
                    index += 4
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                point = (x, y, extension)
                if last is not None and width is None:
                    raise Unreadable("no width for a wire on %s" % layer)
                if last is not None:
                    shapes.append(wire(layer, last, point, width, special))
                last = point
                continue
            if token == "RECT":
                numbers = [int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 4]), int(tokens[index + 5])]
                shapes.append(("patch", layer, (last[0] + numbers[0], last[1] + numbers[1],
                                                last[0] + numbers[2], last[1] + numbers[3]), 0))
                index += 7
                continue
            if token == "VIRTUAL":
                last = (int(tokens[index + 2]), int(tokens[index + 3]), None)
                index += 5
                continue
            if token == "MASK":
                index += 2
                continue
            if token in ("TAPER",):
                index += 1
                continue
            if token in ("TAPERRULE", "STYLE"):
                index += 2
                continue
            if token in vias:
                orient = "N"
                index += 1
                if index < total and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                steps = [(0, 0)]
                if index < total and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                    index += 7
                if last is None:
                    raise Unreadable("via %s without a point" % token)
                layers = []
                for shift_x, shift_y in steps:
                    for via_layer, rect in vias[token]:
                        shapes.append(("via", via_layer, transform(rect, orient, last[0] + shift_x, last[1] + shift_y), 0))
                        layers.append(via_layer)
                # The path goes on from the via on its other metal layer.
                metals = [name for name in dict.fromkeys(layers) if name.startswith("M")]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                    width = widths.get(layer) if not special else width
                continue
            raise Unreadable("unparsed routing token %s" % token)
    return shapes


def normal(numbers):
    x0, y0, x1, y1 = numbers
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def wire(layer, start, end, width, special):
    half = width / 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    if x0 != x1 and y0 != y1:
        raise Unreadable("a diagonal wire on %s" % layer)
    length = abs(x1 - x0) + abs(y1 - y0)
    # A regular wire extends half its width past each end unless the point gives its own extension.
    ext0 = half if e0 is None else e0
    ext1 = half if e1 is None else e1
    if x0 == x1:
        low, high = (y0, y1) if y0 <= y1 else (y1, y0)
        ext_low, ext_high = (ext0, ext1) if y0 <= y1 else (ext1, ext0)
        rect = (x0 - half, low - ext_low, x0 + half, high + ext_high)
    else:
        low, high = (x0, x1) if x0 <= x1 else (x1, x0)
        ext_low, ext_high = (ext0, ext1) if x0 <= x1 else (ext1, ext0)
        rect = (low - ext_low, y0 - half, high + ext_high, y0 + half)
    return ("wire", layer, rect, length)


# COUNTS

def reserved_tracks(layout, layer_rule, masters, dbu):
    pitch = round(layer_rule["pitch"] * dbu)
    offset = round((layer_rule["offset"] if layer_rule["offset"] is not None else layer_rule["pitch"] / 2) * dbu)
    half = round(layer_rule["width"] * dbu) / 2
    origin = layout["die"][0] + offset

    def hits(rect):
        x0, x1 = rect[0], rect[2]
        first = int((x0 - half - origin) // pitch)
        last = int((x1 + half - origin) // pitch) + 1
        for track in range(max(first, 0), last + 1):
            if track % RESERVED_MODULUS:
                continue
            center = origin + track * pitch
            if x0 < center + half and x1 > center - half:
                return True
        return False

    counts = {}
    examples = []
    examined = [0]

    def take(kind, owner, rect):
        examined[0] += 1
        if hits(rect):
            counts[kind] = counts.get(kind, 0) + 1
            if len(examples) < 10:
                examples.append("%s of %s at x %d..%d" % (kind, owner, rect[0], rect[2]))

    for name, nets in (("net", layout["nets"].items()),):
        for net, value in nets:
            for kind, layer, rect, _ in value["shapes"]:
                if layer == RESERVED_LAYER:
                    take("%s %s" % (name, kind), net, rect)
    for net, shapes in layout["special"]:
        for kind, layer, rect, _ in shapes:
            if layer == RESERVED_LAYER:
                take("supply %s" % kind, net, rect)
    for pin, shapes in layout["pins"].items():
        for layer, rect in shapes:
            if layer == RESERVED_LAYER:
                take("pin", pin, rect)
    for layer, rect in layout["fills"]:
        if layer == RESERVED_LAYER:
            take("fill", "FILLS", rect)
    for name, (master, place) in layout["components"].items():
        shapes = masters[master]["reserved"]
        if not shapes or place is None:
            continue
        if place[3] not in ("N", "FS", "FN", "S"):
            raise Unreadable("%s has %s shapes and orientation %s" % (name, RESERVED_LAYER, place[3]))
        width, height = (round(v * dbu) for v in masters[master]["size"])
        for rect in shapes:
            box = [round(v * dbu) for v in rect]
            if place[3] in ("FN", "S"):
                box[0], box[2] = width - box[2], width - box[0]
            take("cell", name, (place[1] + box[0], 0, place[1] + box[2], 0))
    total_tracks = (layout["die"][2] - origin) // pitch + 1
    return sum(counts.values()), counts, examples, (total_tracks + RESERVED_MODULUS - 1) // RESERVED_MODULUS, examined[0]


def read_clock_ports(paths):
    ports = []
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if re.match(r"^\s*create_clock\b", line):
                    match = re.search(r"\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", line)
                    if not match:
                        raise Unreadable("%s: a clock without a port: %s" % (path, line.strip()))
                    ports.append(match.group(1))
    if not ports:
        raise Unreadable("no create_clock in %s" % " ".join(paths))
    return list(dict.fromkeys(ports))


def clock_trunks(layout, masters, ports):
    """Trunk nets of every clock: the clock nets that drive at least one buffer, inverter or clock gate."""
    loads = {}
    outputs = {}
    for net, value in layout["nets"].items():
        for inst, pin in value["connections"]:
            loads.setdefault(net, []).append((inst, pin))
            outputs[(inst, pin)] = net
    port_nets = {}
    for net, value in layout["nets"].items():
        for inst, pin in value["connections"]:
            if inst == "PIN":
                port_nets.setdefault(pin, net)
    trunks = {}
    leaves = set()
    others = []
    for port in ports:
        if port not in port_nets:
            raise Unreadable("clock port %s drives no net" % port)
        frontier = [port_nets[port]]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            drives_stage = False
            for inst, pin in loads.get(net, []):
                if inst == "PIN":
                    continue
                master = layout["components"][inst][0]
                signal = masters[master]["signal"]
                if (signal, pin) in ((STAGE_PINS, "Y"), (GATE_PINS, "GCLK")):
                    continue
                if signal == STAGE_PINS:
                    following = outputs.get((inst, "Y"))
                elif signal == GATE_PINS and pin == "CLK":
                    following = outputs.get((inst, "GCLK"))
                elif signal == GATE_PINS:
                    others.append("%s/%s on clock net %s" % (inst, pin, net))
                    continue
                else:
                    continue
                # A buffer whose output drives nothing is a dummy load that balances the tree, not a level of it.
                if not following or len(loads.get(following, [])) < 2:
                    continue
                drives_stage = True
                frontier.append(following)
            if drives_stage:
                trunks[net] = port
            else:
                leaves.add(net)
    return trunks, leaves, others


def trunk_length(layout, trunks, dbu):
    allowance = ACCESS_ALLOWANCE_UM * dbu
    counted = 0
    allowed = 0
    segments = 0
    unrouted = []
    worst = {}
    for net in trunks:
        wires = [(layer, length) for kind, layer, _, length in layout["nets"][net]["shapes"] if kind == "wire"]
        if not wires:
            unrouted.append(net)
            continue
        for layer, length in wires:
            if layer in TRUNK_LAYERS:
                continue
            if layer not in LOWER_LAYERS:
                raise Unreadable("trunk net %s has a wire on %s" % (net, layer))
            if length > allowance:
                counted += length
                segments += 1
                worst[net] = worst.get(net, 0) + length
            else:
                allowed += length
    return counted / dbu, allowed / dbu, segments, unrouted, sorted(worst.items(), key=lambda item: -item[1])[:5]


def padding(layout, masters, sites, dbu):
    site_width = None
    row_height = None
    names = {row[0] for row in layout["rows"]}
    if len(names) != 1 or next(iter(names)) not in sites:
        raise Unreadable("rows use sites %s, expected one site from the LEF" % sorted(names))
    site_width = round(sites[next(iter(names))][0] * dbu)
    row_height = round(sites[next(iter(names))][1] * dbu)
    gap = PADDING_SITES * site_width

    padded = {name for name, master in masters.items()
              if master["class"][0] == "CORE" and len(master["signal"]) >= PADDING_MIN_SIGNAL_PINS}
    # Fill and decap cells may stand in the padding, since they have no pins to reach and the flow fills
    # every gap with them after routing. Taps and every other cell count.
    exempt = {name for name, master in masters.items() if master["class"][:2] == ["CORE", "SPACER"]}

    rows = {}
    blockers = []
    for name, (master, place) in layout["components"].items():
        if place is None:
            raise Unreadable("component %s is not placed" % name)
        if master not in masters:
            raise Unreadable("component %s has no LEF master %s" % (name, master))
        width, height = (round(v * dbu) for v in masters[master]["size"])
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (place[1], place[2], place[1] + width, place[2] + height)
        if master in exempt:
            continue
        if height == row_height:
            rows.setdefault(place[2], []).append((box[0], box[2], name, master))
        else:
            blockers.append((box, name))
    for box, name in blockers:
        for y in list(rows):
            if box[1] < y + row_height and box[3] > y:
                rows[y].append((box[0], box[2], name, None))

    missing = []
    checked = 0
    for y, cells in rows.items():
        cells.sort()
        widest = max(x1 - x0 for x0, x1, _, _ in cells)
        for index, (x0, x1, name, master) in enumerate(cells):
            if master not in padded:
                continue
            checked += 1
            sides = []
            # Sorted by west edge, so a cell that reaches the west padding starts at most the widest cell away.
            before = index - 1
            while before >= 0 and cells[before][0] >= x0 - gap - widest:
                if cells[before][1] > x0 - gap:
                    sides.append("west")
                    break
                before -= 1
            after = index + 1
            if after < len(cells) and cells[after][0] < x1 + gap:
                sides.append("east")
            if sides:
                missing.append((name, y, sides))
    return checked, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="a cell or macro LEF file")
    parser.add_argument("--sdc", action="append", required=True, help="constraints whose create_clock lines give the clock ports")
    args = parser.parse_args()

    try:
        dbu, layers, vias, sites = read_tech(args.tech_lef)
        masters, cell_sites = read_masters(args.lef)
        sites.update(cell_sites)
        if RESERVED_LAYER not in layers or layers[RESERVED_LAYER]["direction"] != "VERTICAL":
            raise Unreadable("%s is missing or not vertical in the technology LEF" % RESERVED_LAYER)
        for needed in ("pitch", "width"):
            if not layers[RESERVED_LAYER][needed]:
                raise Unreadable("%s has no %s" % (RESERVED_LAYER, needed.upper()))
        ports = read_clock_ports(args.sdc)
        layout = read_def(args.def_file, dbu, layers, vias)
        missing_masters = {m for m, _ in layout["components"].values()} - set(masters)
        if missing_masters:
            raise Unreadable("no LEF for %s" % ", ".join(sorted(missing_masters)[:5]))
        units = layout["units"]

        shapes, by_kind, examples, reserved_count, examined = reserved_tracks(layout, layers[RESERVED_LAYER], masters, units)
        trunks, leaves, others = clock_trunks(layout, masters, ports)
        length, allowed, segments, unrouted, worst = trunk_length(layout, trunks, units)
        checked, missing = padding(layout, masters, sites, units)
    except (Unreadable, OSError, IndexError, ValueError, KeyError) as error:
        print("rules report: cannot run: %s: %s" % (type(error).__name__, error))
        sys.exit(2)

    routed = sum(1 for value in layout["nets"].values() if any(kind == "wire" for kind, _, _, _ in value["shapes"]))
    print("rules report on %s" % args.def_file)
    print("routed nets: %d of %d" % (routed, len(layout["nets"])))
    print("reserved tracks: %d of %s, width %.3f um; %d %s shapes examined" %
          (reserved_count, RESERVED_LAYER, layers[RESERVED_LAYER]["width"], examined, RESERVED_LAYER))
    for kind in sorted(by_kind):
        print("  %s: %d" % (kind, by_kind[kind]))
    for text in examples:
        print("  on a reserved track: %s" % text)
    print("clock trunks: %d nets from %s, %d leaf nets" % (len(trunks), " ".join(ports), len(leaves)))
    print("  below M6 within the %.2f um access allowance: %.3f um" % (ACCESS_ALLOWANCE_UM, allowed))
    for net, value in worst:
        print("  off %s: %s %.3f um" % ("/".join(TRUNK_LAYERS), net, value / units))
    for text in others[:5]:
        print("  clock reaches a side input: %s" % text)
    print("padding: %d cells of the padded masters checked" % checked)
    for name, y, sides in missing[:10]:
        print("  no free site on the %s side: %s (row y %d)" % (" and ".join(sides), name, y))

    faults = []
    if routed == 0:
        faults.append("the DEF holds no routed net")
    if unrouted:
        faults.append("%d clock trunk nets are not routed, such as %s" % (len(unrouted), unrouted[0]))
    if others:
        faults.append("%d clock side inputs (a gate's enable or test input) reached by a clock" % len(others))
    if checked == 0:
        faults.append("no padded cell found")
    for text in faults:
        print("cannot judge: %s" % text)
    print("reserved_track_shapes %d" % shapes)
    print("trunk_length_off_M6_M7_um %.3f (%d segments)" % (length, segments))
    print("missing_padding %d" % len(missing))
    failed = shapes or segments or missing or faults
    print("rules report: %s" % ("FAIL" if failed else "pass"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
