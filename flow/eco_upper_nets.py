#!/usr/bin/env python3
"""Lists the regular nets of a routed DEF that have wires or vias on M6 or M7, one name a line."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

upper = re.compile(r"\b(M6|M7|VIA56\w*|VIA67\w*|VIA78\w*)\b")
names = []
inside = False
name = None
with open(args.def_file) as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
        if name and upper.search(text):
            names.append(name)
            name = None
if not inside:
    raise SystemExit(f"eco upper nets: no NETS section in {args.def_file}")
with open(args.output, "w") as out:
    out.write("".join(f"{n}\n" for n in names))
print(f"eco upper nets: {len(names)} nets with wiring on M6 or M7")
