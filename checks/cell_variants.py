#!/usr/bin/env python3
"""Write the other threshold voltages of the kit's RVT cell models as wrappers around them."""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    parser.add_argument("--suffix", action="append", required=True, help="suffix of another threshold, such as L")
    parser.add_argument("--except-in", action="append", default=[], help="a model file whose modules are not written")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    defined = set()
    for path in args.except_in:
        with open(path) as file:
            defined.update(re.findall(r"^\s*module\s+(\w+)", file.read(), flags=re.M))

    wrappers = []
    for path in args.models:
        with open(path) as file:
            text = file.read()
        bodies = re.split(r"^\s*endmodule\b", text, flags=re.M)
        for body in bodies:
            header = MODULE.search(body)
            if not header:
                continue
            cell = header.group(1)
            ports = [port.strip() for port in header.group(2).split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(body[header.end():]):
                for name in names.split(","):
                    directions[name.strip()] = direction
            if set(ports) - set(directions):
                sys.exit(f"{path}: {cell}: no direction for {sorted(set(ports) - set(directions))}")
            for suffix in args.suffix:
                name = f"{cell}_ASAP7_75t_{suffix}"
                if name in defined:
                    continue
                lines = [f"module {name} ({', '.join(ports)});"]
                lines += [f"  {directions[port]} {port};" for port in ports]
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
                lines.append("endmodule")
                wrappers.append("\n".join(lines))

    if not wrappers:
        sys.exit("no RVT cell models found")
    with open(args.output, "w") as file:
        file.write("\n\n".join(wrappers) + "\n")
    print(f"{len(wrappers)} cell wrappers written to {args.output}")


if __name__ == "__main__":
    main()
