#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

import scan_chains

UTILIZATION = (0.47, 0.49)
ASPECT = (1.45, 1.55)
DIE_WIDTH_GRID = 192  # database units, three M7 pitches
# The outline frozen at the RTL freeze, in microns (the plan's section "RTL freeze"): die, core, and the
# specification's bound on the die's area.
FROZEN_DIE = (0.0, 0.0, 227.136, 152.820)
FROZEN_CORE = (2.160, 2.160, 224.964, 150.660)
DIE_AREA_MAX_UM2 = 34711
# The layout frozen with the outline, in database units (1,000 a micron), as release 1.1's floorplan and placed
# layout have it and release 1.2's keep it: the ten macros' places and orientations (the plan's section
# "Floorplan", whose table they are; flow/floorplan.tcl computes them), the rows and the tracks. Each macro is
# (master, x, y, orientation), its placement status FIXED; DEF's FN is the plan's MY and N its R0.
FROZEN_UNITS = 1000
FROZEN_MACROS = {
    "u_fold.u_fold_ram0.u_ram": ("fakeram7_128x64", 2160, 25920, "FN"),
    "u_fold.u_fold_ram1.u_ram": ("fakeram7_128x64", 2160, 51840, "FN"),
    "u_fold.u_fold_ram2.u_ram": ("fakeram7_128x64", 2160, 77760, "FN"),
    "u_fold.u_fold_ram3.u_ram": ("fakeram7_128x64", 2160, 103680, "FN"),
    "u_fold.u_fold_ram4.u_ram": ("fakeram7_128x64", 44928, 25920, "N"),
    "u_fold.u_fold_ram5.u_ram": ("fakeram7_128x64", 44928, 51840, "N"),
    "u_fold.u_fold_ram6.u_ram": ("fakeram7_128x64", 44928, 77760, "N"),
    "u_fold.u_fold_ram7.u_ram": ("fakeram7_128x64", 44928, 103680, "N"),
    "u_power.u_power_ram0.u_ram": ("fakeram_256x128", 165456, 32400, "FN"),
    "u_power.u_power_ram1.u_ram": ("fakeram_256x128", 208244, 32400, "N"),
}
FROZEN_MACRO_STATUS = "FIXED"
# The rows: 550 of site asap7sc7p5t from y = 2160 every 270, N and FS in turn from the south, each cut around
# the macros into pieces of DO sites BY 1 STEP 54 0. Each band is (first row's y, last row's y, its pieces as
# (x, sites)); 1,262 rows in all. The row names are not held.
FROZEN_ROW_SITE = "asap7sc7p5t"
FROZEN_ROW_HEIGHT = 270
FROZEN_SITE_WIDTH = 54
FROZEN_ROW_BANDS = [
    (2160, 23490, [(2160, 4126)]),
    (23760, 29970, [(21060, 402), (63828, 2984)]),
    (30240, 118530, [(21060, 402), (63828, 1842), (184356, 402)]),
    (118800, 127170, [(21060, 402), (63828, 2984)]),
    (127440, 150390, [(2160, 4126)]),
]
FROZEN_ROW_COUNT = 1262
# The TRACKS lines, as (layer, axis, start, count, step), compared as a multiset: the kit's track script writes
# M2's vertical tracks seven times over.
FROZEN_TRACKS = [
    ("Pad", "X", 116, 2838, 80), ("Pad", "Y", 116, 1909, 80),
    ("M9", "X", 116, 2838, 80), ("M9", "Y", 116, 1909, 80),
    ("M8", "X", 116, 2838, 80), ("M8", "Y", 116, 1909, 80),
    ("M7", "X", 96, 1183, 192), ("M7", "X", 160, 1183, 192), ("M7", "Y", 16, 2388, 64),
    ("M6", "X", 60, 4731, 48), ("M6", "Y", 16, 2388, 64),
    ("M5", "X", 12, 4732, 48), ("M5", "Y", 12, 3184, 48),
    ("M4", "X", 45, 6308, 36), ("M4", "Y", 12, 3184, 48),
    ("M3", "X", 9, 6309, 36), ("M3", "Y", 9, 4245, 36),
] + [("M2", "X", 9, 6309, 36)] * 7 + [
    ("M2", "Y", 45, 566, 270), ("M2", "Y", 81, 566, 270), ("M2", "Y", 117, 566, 270),
    ("M2", "Y", 153, 566, 270), ("M2", "Y", 189, 566, 270), ("M2", "Y", 225, 566, 270),
    ("M2", "Y", 270, 565, 270),
    ("M1", "X", 9, 6309, 36), ("M1", "Y", 9, 4245, 36),
]
FROZEN_SHOWN = 5  # differences of rows or tracks listed one by one, the rest counted
MIN_ROW_WIDTH = 14000
MIN_HALO = 2000
MAX_CHAIN = 1050  # "at most about 1,000" flops
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_SIDES = [
    ("west", ["clk_smp", "rst_smp_n", "smp_*"]),
    ("east", ["rpt_*"]),
    ("north", ["clk_reg", "rst_reg_n", "reg_*"]),
    ("south", ["scan_*", "test_mode"]),
]
SYNC_FIRST = [r".*u_sync.*\.stage1.*", r"u_rst_smp\.stage1.*", r"u_rst_reg\.stage1.*"]
REG_DOMAIN = [r"u_regport\..*", r"u_rst_reg\..*"]

faults = []


def fault(text):
    faults.append(text)


def unescape(name):
    return name.replace("\\", "")


def read_lef_masters(lef_dir):
    masters = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\S+\s*$", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(v) for v in rect) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins.append((pin, use.group(1) if use else "SIGNAL", rects))
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        sys.exit("floorplan_check: no LEF macros in %s" % lef_dir)
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;\s*$(.*?)^END\s+%s\s*$" % (name, name), text, re.M | re.S)
    if not match:
        sys.exit("floorplan_check: the DEF has no %s section" % name)
    return match.group(1)


def read_def(path, placed):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((int(x), int(y), int(count) * int(step)))
    tracks = [(axis, int(start), int(count), int(step), layer) for axis, start, count, step, layer in
              re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", text, re.M)]
    # Every ROW and TRACKS statement as written, for the frozen layout; one that cannot be read is a fault.
    statements = {"ROW": [], "TRACKS": []}
    in_properties = False
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*(END\s+)?PROPERTYDEFINITIONS\b", line):
            in_properties = not line.split()[0] == "END"
        keyword = re.match(r"\s*(ROW|TRACKS)\b", line)
        if not keyword or in_properties:
            continue
        if keyword.group(1) == "ROW":
            match = re.fullmatch(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)\s*;\s*", line)
            shape = match and (match.group(1),) + tuple(int(v) for v in match.group(2, 3)) + (match.group(4),) \
                + tuple(int(v) for v in match.group(5, 6, 7, 8))
        else:
            match = re.fullmatch(r"\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;\s*", line)
            shape = match and (match.group(5), match.group(1)) + tuple(int(v) for v in match.group(2, 3, 4))
        if shape:
            statements[keyword.group(1)].append(shape)
        else:
            fault("%s: cannot read %s line %d: %s" % (path, keyword.group(1), number, " ".join(line.split())[:80]))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            if placed and entry.strip():
                fault("%s: component not placed: %s" % (path, " ".join(entry.split()[:3])))
            unplaced = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if unplaced:
                components[unescape(unplaced.group(1))] = {"master": unplaced.group(2), "status": "UNPLACED",
                                                           "x": None, "y": None, "orient": None, "halo": None}
            continue
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", entry)
        components[unescape(match.group(1))] = {
            "master": match.group(2), "status": match.group(3), "x": int(match.group(4)), "y": int(match.group(5)),
            "orient": match.group(6), "halo": tuple(int(v) for v in halo.groups()) if halo else None}
    pins = {}
    for entry in re.split(r"^\s*-\s+", section(text, "PINS"), flags=re.M):
        name = entry.split()[0] if entry.split() else None
        if not name or "+ SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[unescape(name)] = (layer.group(1) if layer else None, tuple(int(v) for v in place.groups()) if place else None)
    blockages = re.findall(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES"))
    special = section(text, "SPECIALNETS")
    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+", 1)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body[1])) if len(body) > 1 else set()
        nets[unescape(match.group(1))] = (connections, layers)
    return {"units": units, "die": die, "rows": rows, "tracks": tracks, "components": components, "pins": pins,
            "blockages": blockages, "special": special, "nets": nets, "row_lines": statements["ROW"],
            "track_lines": statements["TRACKS"]}


def read_rules(path):
    with open(path) as handle:
        text = handle.read()
    value = {name: float(number) for name, number in re.findall(r"^set\s+rules_reserved_(\w+)\s+([\d.]+)\s*$", text, re.M)}
    for name in ("pitch", "offset", "width", "modulus"):
        if name not in value:
            sys.exit("floorplan_check: %s lacks rules_reserved_%s" % (path, name))
    return value


def pin_edge_r0(master):
    width, _, pins = master
    left = right = 0
    for _, use, rects in pins:
        if use in ("POWER", "GROUND"):
            continue
        for rect in rects:
            if (rect[0] + rect[2]) / 2 < width / 2:
                left += 1
            else:
                right += 1
    return "west" if left >= right else "east"


FACING = {("west", "N"): "west", ("west", "FN"): "east", ("west", "S"): "east", ("west", "FS"): "west",
          ("east", "N"): "east", ("east", "FN"): "west", ("east", "S"): "west", ("east", "FS"): "east"}


def check_frozen_outline(layout, label):
    units = layout["units"]
    die = tuple(v / units for v in layout["die"])
    if any(abs(a - b) > 0.5 / units for a, b in zip(die, FROZEN_DIE)):
        fault("%s: die (%.3f, %.3f) to (%.3f, %.3f) is not the frozen die (%.3f, %.3f) to (%.3f, %.3f)"
              % ((label,) + die + FROZEN_DIE))
    area = (die[2] - die[0]) * (die[3] - die[1])
    print("%s: die %.3f x %.3f um, %.1f um2 (at most %d)" % (label, die[2] - die[0], die[3] - die[1], area, DIE_AREA_MAX_UM2))
    if area > DIE_AREA_MAX_UM2:
        fault("%s: die area %.1f um2 is above %d" % (label, area, DIE_AREA_MAX_UM2))
    if not layout["rows"]:
        return
    core = (min(r[0] for r in layout["rows"]) / units, min(r[1] for r in layout["rows"]) / units,
            max(r[0] + r[2] for r in layout["rows"]) / units, (max(r[1] for r in layout["rows"]) + 270) / units)
    if any(abs(a - b) > 0.5 / units for a, b in zip(core, FROZEN_CORE)):
        fault("%s: core (%.3f, %.3f) to (%.3f, %.3f) is not the frozen core (%.3f, %.3f) to (%.3f, %.3f)"
              % ((label,) + core + FROZEN_CORE))


def frozen_rows():
    rows = []
    for first, last, pieces in FROZEN_ROW_BANDS:
        for y in range(first, last + 1, FROZEN_ROW_HEIGHT):
            orient = "N" if (y - FROZEN_ROW_BANDS[0][0]) // FROZEN_ROW_HEIGHT % 2 == 0 else "FS"
            rows += [(FROZEN_ROW_SITE, x, y, orient, sites, 1, FROZEN_SITE_WIDTH, 0) for x, sites in pieces]
    if len(rows) != FROZEN_ROW_COUNT:
        sys.exit("floorplan_check: the frozen row bands give %d rows, not %d" % (len(rows), FROZEN_ROW_COUNT))
    return rows


def compare_frozen(label, what, found, wanted, show):
    """Faults for the statements of found and wanted (lists, compared as multisets) that differ."""
    missing = list((collections.Counter(wanted) - collections.Counter(found)).elements())
    extra = list((collections.Counter(found) - collections.Counter(wanted)).elements())
    for shape in missing[:FROZEN_SHOWN]:
        fault("%s: the plan's %s %s is missing" % (label, what, show(shape)))
    for shape in extra[:FROZEN_SHOWN]:
        fault("%s: %s %s is not the plan's" % (label, what, show(shape)))
    if len(missing) > FROZEN_SHOWN or len(extra) > FROZEN_SHOWN:
        fault("%s: in all, %d of the plan's %d %s lines are missing and %d %s lines are not the plan's"
              % (label, len(missing), len(wanted), what, len(extra), what))


def check_frozen_layout(layout, label):
    """The macros' places and orientations, the rows and the tracks against the plan's."""
    units = layout["units"]
    if units != FROZEN_UNITS:
        fault("%s: %d database units a micron, not the plan's %d; macros, rows and tracks not compared" % (label, units, FROZEN_UNITS))
        return
    for name, (master, x, y, orient) in sorted(FROZEN_MACROS.items()):
        component = layout["components"].get(name)
        if component is None:
            fault("%s: macro %s is missing, the plan's %s at (%.3f, %.3f) %s" % (label, name, master, x / units, y / units, orient))
            continue
        if component["master"] != master:
            fault("%s: macro %s is a %s, not the plan's %s" % (label, name, component["master"], master))
        if component["status"] != FROZEN_MACRO_STATUS:
            fault("%s: macro %s is %s, not %s" % (label, name, component["status"], FROZEN_MACRO_STATUS))
        if (component["x"], component["y"]) != (x, y):
            place = "unplaced" if component["x"] is None else "at (%.3f, %.3f)" % (component["x"] / units, component["y"] / units)
            fault("%s: macro %s %s is not at the plan's place (%.3f, %.3f)" % (label, name, place, x / units, y / units))
        if component["x"] is not None and component["orient"] != orient:
            fault("%s: macro %s orientation %s is not the plan's %s" % (label, name, component["orient"], orient))
    plan_masters = {master for master, _, _, _ in FROZEN_MACROS.values()}
    macros = sorted(name for name, c in layout["components"].items()
                    if c["master"] in plan_masters or c["master"].startswith("fakeram"))
    for name in macros:
        if name not in FROZEN_MACROS:
            fault("%s: macro %s (%s) is not in the plan" % (label, name, layout["components"][name]["master"]))
    wanted_rows = frozen_rows()
    compare_frozen(label, "ROW", layout["row_lines"], wanted_rows, lambda r: "%s %d %d %s DO %d BY %d STEP %d %d" % r)
    compare_frozen(label, "TRACKS", layout["track_lines"], FROZEN_TRACKS,
                   lambda t: "%s %d DO %d STEP %d LAYER %s" % (t[1], t[2], t[3], t[4], t[0]))
    print("%s: %d macros, %d rows and %d TRACKS lines against the plan's %d, %d and %d"
          % (label, len(macros), len(layout["row_lines"]), len(layout["track_lines"]), len(FROZEN_MACROS), len(wanted_rows),
             len(FROZEN_TRACKS)))


def check_outline(layout, masters, label):
    die = layout["die"]
    if (die[2] - die[0]) % DIE_WIDTH_GRID:
        fault("%s: die width %d is not a multiple of %d" % (label, die[2] - die[0], DIE_WIDTH_GRID))
    if not layout["rows"]:
        fault("%s: no rows" % label)
        return
    core = (min(r[0] for r in layout["rows"]), min(r[1] for r in layout["rows"]),
            max(r[0] + r[2] for r in layout["rows"]), max(r[1] for r in layout["rows"]) + 270)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    area = 0.0
    for name, component in layout["components"].items():
        if component["master"] not in masters:
            fault("%s: %s has no LEF master %s" % (label, name, component["master"]))
            continue
        master = masters[component["master"]]
        area += master[0] * master[1]
    utilization = area / (width * height / layout["units"] ** 2)
    print("%s: core %.3f x %.3f um, aspect %.3f, starting utilization %.4f" % (label, width / layout["units"], height / layout["units"], aspect, utilization))
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault("%s: utilization %.4f is outside %s" % (label, utilization, UTILIZATION))
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fault("%s: aspect ratio %.3f is outside %s" % (label, aspect, ASPECT))


def check_macros(layout, masters):
    macros = {name: c for name, c in layout["components"].items() if c["master"].startswith("fakeram")}
    fold = sorted((c["x"], name) for name, c in macros.items() if c["master"] == "fakeram7_128x64")
    power = sorted((c["x"], name) for name, c in macros.items() if c["master"] == "fakeram_256x128")
    if len(fold) != 8 or len(power) != 2:
        fault("macros: %d fold and %d power macros, expected 8 and 2" % (len(fold), len(power)))
        return
    if len({x for x, _ in fold[:4]}) != 1 or len({x for x, _ in fold[4:]}) != 1:
        fault("macros: the fold macros do not stand in two columns of four")
    if len({macros[name]["y"] for _, name in power}) != 1:
        fault("macros: the power macros are not side by side")
    # Each column or macro of a pair faces the channel between them.
    wanted = [(name, "east") for _, name in fold[:4]] + [(name, "west") for _, name in fold[4:]]
    wanted += [(power[0][1], "east"), (power[1][1], "west")]
    for name, side in wanted:
        component = macros[name]
        edge = pin_edge_r0(masters[component["master"]])
        facing = FACING.get((edge, component["orient"]))
        if facing != side:
            fault("macros: %s orientation %s puts its pins to the %s, not the %s" % (name, component["orient"], facing, side))
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            fault("macros: %s is %s, not fixed" % (name, component["status"]))
        halo = component["halo"]
        if halo is None or min(halo) < MIN_HALO:
            fault("macros: %s has halo %s, less than %d on a side" % (name, halo, MIN_HALO))
    return macros


def check_keepouts(layout, masters, macros):
    for x, y, width in layout["rows"]:
        if width < MIN_ROW_WIDTH:
            fault("rows: a row of %.2f um at (%d, %d) is narrower than 14 um" % (width / layout["units"], x, y))
    boxes = []
    for name, macro in macros.items():
        width, height, _ = masters[macro["master"]]
        halo = macro["halo"] or (0, 0, 0, 0)
        units = layout["units"]
        boxes.append((name, macro["x"] - halo[0], macro["y"] - halo[1],
                      macro["x"] + width * units + halo[2], macro["y"] + height * units + halo[3]))
    for name, component in layout["components"].items():
        if component["master"].startswith("fakeram"):
            continue
        for macro, x0, y0, x1, y1 in boxes:
            if x0 <= component["x"] < x1 and y0 <= component["y"] < y1:
                fault("keep-out: %s stands in the halo of %s" % (name, macro))


def check_pins(layout):
    die = layout["die"]
    for side, patterns in PIN_SIDES:
        for name, (layer, place) in layout["pins"].items():
            base = name.split("[")[0]
            if not any(re.fullmatch(p.replace("*", ".*"), base) for p in patterns):
                continue
            if place is None:
                fault("pins: %s is not placed" % name)
                continue
            distance = {"west": place[0] - die[0], "east": die[2] - place[0], "south": place[1] - die[1], "north": die[3] - place[1]}
            if min(distance, key=distance.get) != side:
                fault("pins: %s lies on the %s edge, not the %s" % (name, min(distance, key=distance.get), side))
    for name, (layer, _) in layout["pins"].items():
        if layer not in SIGNAL_LAYERS:
            fault("layers: pin %s is on %s" % (name, layer))


def check_layers(layout, rules, flow_dir):
    units = layout["units"]
    pitch = round(rules["pitch"] * units)
    offset = round(rules["offset"] * units)
    half = round(rules["width"] * units / 2)
    modulus = int(rules["modulus"])
    die_x = layout["die"][0]
    for axis, start, count, step, layer in layout["tracks"]:
        if layer != "M7" or axis != "X":
            continue
        for index in range(count):
            track = (start + index * step - die_x - offset) / pitch
            if track != int(track) or int(track) % modulus == 0:
                fault("layers: an M7 track at %d is reserved or off the grid" % (start + index * step))
                break
    reserved = {x0 + half for layer, x0, _, x1, _ in ((b[0], int(b[1]), b[2], int(b[3]), b[4]) for b in layout["blockages"]) if layer == "M7"}
    expected = {die_x + offset + k * pitch for k in range(0, (layout["die"][2] - die_x - offset) // pitch + 1, modulus)}
    if not expected <= reserved:
        fault("layers: %d reserved M7 tracks have no blockage" % len(expected - reserved))
    wires = re.findall(r"\bM7\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+|\*)\s+(?:-?\d+|\*)\s*\)",
                       layout["special"])
    if not wires:
        fault("layers: no M7 supply wires")
    for width, x0, x1 in wires:
        center = int(x0) if x1 == "*" else (int(x0) + int(x1)) // 2
        track = (center - die_x - offset) / pitch
        if int(width) != 2 * half or track != int(track) or int(track) % modulus == 0:
            fault("layers: an M7 supply wire of width %s at x %d is not a minimum-width wire on a free track" % (width, center))
            break
    for name, (_, layers) in layout["nets"].items():
        wrong = layers - set(SIGNAL_LAYERS)
        if wrong:
            fault("layers: net %s is routed on %s" % (name, " ".join(sorted(wrong))))
    settings = 0
    for path in glob.glob(os.path.join(flow_dir, "*.tcl")):
        with open(path) as handle:
            for low, high in re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", handle.read()):
                settings += 1
                if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
                    fault("layers: %s routes signals on %s-%s" % (path, low, high))
    if not settings:
        fault("layers: no set_routing_layers -signal in %s" % flow_dir)


def check_chains(layout, chains, chained=None):
    components = layout["components"]
    loads = {}
    for net, (connections, _) in layout["nets"].items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, (connections, _) in layout["nets"].items():
        for inst, pin in connections:
            if pin in ("QN", "Y") and inst in components:
                output_net[inst] = net
    # Spare flops (spare_*, the spare cells of section "Release 1.4" of the plan) stay off the chains; they are
    # counted apart and none may be on a chain, but for those that a metal-only change's chain report lists.
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    spare_flops = {name for name, c in components.items() if c["master"].startswith("SDFH") and name.startswith("spare_")}
    # The next stage of a chain: the SI pins and ports that a net reaches through buffers and inverters, the
    # clock inverters that repair also takes for data among them.
    def reached(net):
        frontier, visited, stages, ports = [net], set(), [], set()
        for _ in range(8):
            following = []
            for current in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        ports.add(pin)
                    elif pin == "SI" and (inst in scan_flops or inst in spare_flops):
                        stages.append(inst)
                    elif pin == "A" and inst in components and components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV")):
                        following.append(output_net.get(inst))
            frontier = following
        return stages, ports

    seen = set()
    lengths = []
    places = {}
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        net = next((n for n, (conn, _) in layout["nets"].items() if ("PIN", port) in conn), None)
        members = []
        ended = False
        while net is not None and len(members) <= len(scan_flops):
            stages, ports = reached(net)
            if len(stages) > 1:
                fault("scan: chain %d branches after %s" % (chain, members[-1] if members else port))
                break
            if stages:
                members.append(stages[0])
                net = output_net.get(stages[0])
                continue
            ended = "scan_out[%d]" % chain in ports
            break
        if not ended:
            fault("scan: chain %d does not reach scan_out[%d]" % (chain, chain))
        if members and any(re.fullmatch(p, members[-1]) for p in SYNC_FIRST):
            fault("scan: chain %d ends on the synchroniser stage %s" % (chain, members[-1]))
        reg = [m for m in members if any(re.fullmatch(p, m) for p in REG_DOMAIN)]
        if chain == chains - 1 and len(reg) != len(members):
            fault("scan: the clk_reg chain holds %d flops of other units" % (len(members) - len(reg)))
        if chain != chains - 1 and reg:
            fault("scan: chain %d holds %d clk_reg flops" % (chain, len(reg)))
        if len(members) > MAX_CHAIN:
            fault("scan: chain %d holds %d flops, over %d" % (chain, len(members), MAX_CHAIN))
        seen.update(members)
        lengths.append(len(members))
        for index, name in enumerate(members):
            if name in spare_flops:
                places[name] = (chain, members[index - 1] if index else port)
    chained = chained or {}
    unlisted = sorted(name for name in places if name not in chained)
    if unlisted:
        fault("scan: %d spare flops are on a chain without a spare_chained line, such as %s on chain %d after %s"
              % ((len(unlisted), unlisted[0]) + places[unlisted[0]]))
    for name, (chain, after) in sorted(chained.items()):
        if name not in spare_flops:
            fault("scan: the chain report's spare_chained names %s, which is not a spare flop" % name)
        elif places.get(name) != (chain, after):
            where = "on chain %d after %s" % places[name] if name in places else "on no chain"
            fault("scan: %s is listed on chain %d after %s, and is %s" % (name, chain, after, where))
    if seen - spare_flops != scan_flops:
        fault("scan: %d of %d scan flops are on no chain" % (len(scan_flops - seen), len(scan_flops)))
    if len(components) and not scan_flops:
        fault("scan: no scan flops")
    flops = [name for name, c in components.items() if c["master"].startswith("DFF")]
    if flops:
        fault("scan: %d flops are not scan flops, such as %s" % (len(flops), flops[0]))
    print("scan: %d chains of %s flops" % (len(lengths), " ".join(str(n) for n in lengths)))
    if places:
        print("scan: %d spare flops, %d on no chain, %d on a chain: %s" %
              (len(spare_flops), len(spare_flops - seen), len(places), " ".join(sorted(places))))
    else:
        print("scan: %d spare flops, on no chain" % len(spare_flops - seen))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rules", required=True, help="the generated rules Tcl")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--chain-report", help="a metal-only change's chain report, whose spare_chained lines put spare "
                        "flops on chains")
    args = parser.parse_args()

    masters = read_lef_masters(args.lef_dir)
    rules = read_rules(args.rules)
    floorplan = read_def(args.floorplan, False)
    placed = read_def(args.placed, True)
    check_frozen_outline(floorplan, "floorplan")
    check_frozen_outline(placed, "placed")
    check_frozen_layout(floorplan, "floorplan")
    check_frozen_layout(placed, "placed")
    check_outline(floorplan, masters, "floorplan")
    macros = check_macros(placed, masters)
    if macros:
        check_keepouts(placed, masters, macros)
    check_pins(placed)
    check_layers(placed, rules, args.flow_dir)
    chained = None
    if args.chain_report:
        chained = {}
        report, _ = scan_chains.read_report(args.chain_report, chained)
        if sorted(report) != list(range(args.chains)):
            fault("scan: the chain report lists chains %s, not %d" % (sorted(report), args.chains))
    check_chains(placed, args.chains, chained)
    for text in faults:
        print("FAIL %s" % text)
    print("floorplan check: %s" % ("FAIL, %d faults" % len(faults) if faults else "pass"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
