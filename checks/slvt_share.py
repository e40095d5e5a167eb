#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a flat netlist."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
# Taps, fill and decap cells have no logic function; they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
MACROS = ("fakeram7_128x64", "fakeram_256x128")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule", "reg")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit("slvt share: cannot run: %s is not one flat module" % args.netlist)

    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master in MACROS:
            macros += 1
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            sys.exit("slvt share: cannot run: %s is neither a kit cell nor a known macro" % master)
        counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        sys.exit("slvt share: cannot run: no standard cell in %s" % args.netlist)

    share = 100.0 * counts["SL"] / cells
    print("slvt share: %d cells (LVT %d, RVT %d, SLVT %d); %d taps, fill and decap cells and %d macros not counted" %
          (cells, counts["L"], counts["R"], counts["SL"], physical, macros))
    verdict = "pass" if share <= args.max_percent else "FAIL"
    print("slvt_percent %.2f limit %.0f %s" % (share, args.max_percent, verdict))
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
