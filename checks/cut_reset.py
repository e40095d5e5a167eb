#!/usr/bin/env python3
"""Copy a netlist with one flip-flop fed from its own output, so that no reset reaches it."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="RTL name of a one-bit register, such as u_cfar.rpt_valid")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Synthesis names a flop after its register, with the kind of flop behind a dollar sign.
    name = re.escape("\\" + args.register + "$")
    instances = list(re.finditer(rf"^\s*DFF\w+\s+{name}\S*\s*\((.*?)\);", text, flags=re.M | re.S))
    if len(instances) != 1:
        sys.exit(f"{args.netlist}: {len(instances)} flip-flops named {args.register}")
    pins = instances[0].group(1)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    data = re.search(r"\.D\(([^()]*)\)", pins)
    if not output or not data:
        sys.exit(f"{args.netlist}: {args.register} has no QN or D connection")

    cut = pins[:data.start(1)] + output.group(1) + pins[data.end(1):]
    text = text[:instances[0].start(1)] + cut + text[instances[0].end(1):]
    with open(args.output, "w") as file:
        file.write(text)
    print(f"{args.register}: D now taken from QN net {output.group(1).strip()}, was {data.group(1).strip()}")


if __name__ == "__main__":
    main()
