#!/usr/bin/env python3
"""Copy a flat netlist with some outputs turned into plain wires, for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"{args.netlist}: expected one flat module, found {len(modules)}")

    for port in args.port:
        header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, flags=re.M | re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"{args.netlist}: {port} is not in the port list")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

        # The nets stay, so that the cells driving them keep their loads.
        text, count = re.subn(rf"^(\s*)output(\s*\[\d+:\d+\])?\s+{re.escape(port)}\s*;",
                              rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} output declarations of {port}")

    with open(args.output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
