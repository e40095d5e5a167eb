#!/usr/bin/env python3
"""Merge the cells' GDS into the routed DEF and write the block's GDS with KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so they are replaced by absolute ones;
    # with a wrong path the vias would be lost with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_merge: no cell %s in %s" % (args.top, args.def_file))

    # CELLS
    # The cells read from LEF are emptied and filled again from the kit's GDS; the vias stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print("gds_merge: %s has no layout and stays a black box" % cell.name)
            else:
                print("gds_merge: %s has no layout" % cell.name)
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print("gds_merge: %s is not placed" % cell.name)
            errors += 1
    if errors:
        sys.exit("gds_merge: %d faults, no GDS written" % errors)

    merged.write(args.output)
    print("gds_merge: wrote %s with %d cells" % (args.output, merged.cells()))


if __name__ == "__main__":
    main()
