#!/usr/bin/env python3
"""List the GDS layers on which a changed layout differs from its base, and fail on any layer below M1."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
NOTE_PURPOSES = {"pin", "label"}
BOUNDARY_NAMES = {"BOUNDARY", "DIEAREA", "DIE AREA"}


class Failure(Exception):
    pass


# LAYER MAP
def read_layer_map(lyp_path, lyt_path):
    names = {}
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Failure("cannot read the layer properties %s: %s" % (lyp_path, error))
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if label:
            names.setdefault(key, label)

    # Layers the LEF/DEF reader writes, such as DIEAREA, which the properties leave unnamed
    try:
        text = open(lyt_path).read()
    except OSError as error:
        raise Failure("cannot read the technology %s: %s" % (lyt_path, error))
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        raise Failure("no LEF/DEF layer map in %s" % lyt_path)
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure("the layer map is empty")
    return names


def classify(label):
    words = label.split()
    purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
    base = " ".join(words[:-1]) if purpose else label
    stem, _, suffix = base.partition(".")
    if base.upper() in BOUNDARY_NAMES:
        return "boundary"
    if purpose in NOTE_PURPOSES or suffix in ("PIN", "LABEL") or base.upper() == "TEXT":
        return "pin/label/text"
    if stem == "M1":
        return "M1"
    if re.fullmatch(r"[MV][1-9]", stem):
        return "metal/via"
    return "front-end"


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise Failure("no file %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def layers_with_shapes(layout, top):
    found = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return layout.layer(key[0], key[1]) if index is None else index


def has_texts(layout, key):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return False
    for cell in layout.each_cell():
        for _ in cell.shapes(index).each(db.Shapes.STexts):
            return True
    return False


def flat_texts(layout, top, key):
    texts = db.Texts()
    texts.insert(top.begin_shapes_rec(layer_index(layout, key)))
    return texts


# FLAT XOR
class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.pieces = 0
        self.box = db.Box()

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if not region.is_empty():
            self.area += region.area()
            self.pieces += region.count()
            self.box += region.bbox()


# Texts are compared by place, as a box of one database unit each; their strings are not compared.
def compare_flat(base, base_top, changed, changed_top, keys, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = base.dbu
    processor.tile_size(tile_um, tile_um)
    shapes = {}
    texts = {}
    held = []
    for number, key in enumerate(keys):
        processor.input("base%d" % number, base_top.begin_shapes_rec(layer_index(base, key)))
        processor.input("changed%d" % number, changed_top.begin_shapes_rec(layer_index(changed, key)))
        shapes[key] = Difference()
        processor.output("xor%d" % number, shapes[key])
        processor.queue("_output(xor%d, base%d ^ changed%d)" % (number, number, number))
        if has_texts(base, key) or has_texts(changed, key):
            held += [flat_texts(base, base_top, key), flat_texts(changed, changed_top, key)]
            processor.input("base_texts%d" % number, held[-2])
            processor.input("changed_texts%d" % number, held[-1])
            texts[key] = Difference()
            processor.output("text_xor%d" % number, texts[key])
            processor.queue("_output(text_xor%d, base_texts%d.polygons(1) ^ changed_texts%d.polygons(1))" % (number, number, number))
    processor.execute("flat XOR of %d layers" % len(keys))
    return shapes, texts


def compare(args, names):
    start = time.time()
    base, base_top = read_layout(args.base)
    changed, changed_top = read_layout(args.changed)
    if base_top.name != changed_top.name:
        raise Failure("top cells differ: %s in the base, %s in the changed layout" % (base_top.name, changed_top.name))
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise Failure("database units differ: %g and %g um" % (base.dbu, changed.dbu))
    print("read: %s and %s, top %s, in %.0f s" % (args.base, args.changed, base_top.name, time.time() - start))

    keys = sorted(layers_with_shapes(base, base_top) | layers_with_shapes(changed, changed_top))
    unmapped = [key for key in keys if key not in names]
    if unmapped:
        raise Failure("layers not in the layer map: %s" % ", ".join("%d/%d" % key for key in unmapped))

    start = time.time()
    shapes, texts = compare_flat(base, base_top, changed, changed_top, keys, args.threads, args.tile_um)
    print("flat XOR: %d layers, %d of them with texts (compared by place, not by string), %d threads, %g um tiles, in %.0f s" % (
        len(keys), len(texts), args.threads, args.tile_um, time.time() - start))
    texts = {key: texts[key].pieces if key in texts else 0 for key in keys}
    return keys, shapes, texts, base.dbu


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the metal-only change")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for the LEF/DEF layer names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=10.0)
    args = parser.parse_args()

    try:
        names = read_layer_map(args.lyp, args.lyt)
        classes = {key: classify(label) for key, label in names.items()}
        front_end = sorted(key for key, kind in classes.items() if kind == "front-end")
        print("front-end layers (below M1) by the layer map: %s" % ", ".join(
            "%d/%d %s" % (key + (names[key],)) for key in front_end))
        keys, shapes, texts, dbu = compare(args, names)
    except Failure as error:
        print("gds layers: FAIL cannot run: %s" % error)
        return 1
    except Exception as error:
        print("gds layers: FAIL cannot run: %s: %s" % (type(error).__name__, error))
        return 1

    # LAYER TABLE
    print("%-8s %-20s %-15s %14s %8s %8s  %s" % ("layer", "name", "class", "xor_um2", "pieces", "text_xor", "difference box (um)"))
    differing = []
    for key in keys:
        result = shapes[key]
        if result.area > 0:
            box = result.box.to_dtype(dbu)
            where = "(%.3f, %.3f; %.3f, %.3f)" % (box.left, box.bottom, box.right, box.top)
            differing.append(key)
        elif texts[key] > 0:
            where = "texts only"
            differing.append(key)
        else:
            where = "same"
        print("%-8s %-20s %-15s %14.6f %8d %8d  %s" % (
            "%d/%d" % key, names[key], classes[key], result.area * dbu * dbu, result.pieces, texts[key], where))

    def listed(selection):
        return ", ".join("%d/%d %s" % (key + (names[key],)) for key in selection) or "none"

    masks = [key for key in differing if classes[key] in ("front-end", "M1", "metal/via")]
    notes = [key for key in differing if key not in masks]
    below = [key for key in differing if classes[key] == "front-end"]
    m1 = [key for key in differing if classes[key] == "M1"]
    print("changed mask layers (to remake): %s" % listed(masks))
    print("changed pin, label, text and boundary layers: %s" % listed(notes))
    print("M1 differs: %s" % ("yes (%s)" % listed(m1) if m1 else "no"))
    if below:
        counted = "a layer below M1 differs" if len(below) == 1 else "%d layers below M1 differ" % len(below)
        print("gds layers: FAIL %s: %s" % (counted, listed(below)))
        return 1
    print("gds layers: PASS no layer below M1 differs; %d of %d layers changed%s" % (
        len(differing), len(keys), ": " + listed(differing) if differing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
