#!/usr/bin/env python3
"""Copy a netlist with the scan input of one flop in the middle of a chain tied low."""

import argparse
import re
import sys

import scan_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    _, instances = scan_chains.read_netlist(args.netlist)
    results, _ = scan_chains.trace(instances, args.chain + 1)
    members = results[args.chain][1]
    if len(members) < 3:
        sys.exit("scan break: chain %d holds only %d flops" % (args.chain, len(members)))
    flop = members[len(members) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = re.escape("\\" + flop) if re.search(r"[^\w]", flop) else re.escape(flop)
    instance = re.search(r"^\s*\w+\s+%s\s*\((.*?)\)\s*;" % escaped, text, re.M | re.S)
    if not instance:
        sys.exit("scan break: %s not found in %s" % (flop, args.netlist))
    pins = instance.group(1)
    scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
    if not scan_input:
        sys.exit("scan break: %s has no SI connection" % flop)
    start = instance.start(1) + scan_input.start(1)
    end = instance.start(1) + scan_input.end(1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + "1'b0" + text[end:])
    print("scan break: chain %d, flop %d of %d (%s): SI tied low, was %s" %
          (args.chain, len(members) // 2, len(members), flop, scan_input.group(1).strip()))


if __name__ == "__main__":
    main()
