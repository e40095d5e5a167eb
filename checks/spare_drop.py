#!/usr/bin/env python3
"""Copy a DEF with one spare cluster left out, for the spare report's self-test."""

import argparse
import re
import sys


def section_span(text, name):
    start = re.search(r"^%s\s+(\d+)\s*;" % name, text, re.M)
    end = text.find("\nEND %s" % name, start.end()) if start else -1
    if not start or end < 0:
        sys.exit("spare drop: no %s section" % name)
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--cluster", required=True, help="such as spare_c4_r2")
    args = parser.parse_args()
    if not re.fullmatch(r"spare_c\d+_r\d+", args.cluster):
        sys.exit("spare drop: %s is not a cluster name" % args.cluster)
    with open(args.def_file) as handle:
        text = handle.read()
    member = re.compile(r"^%s_[a-z]+\d+$" % args.cluster)

    # Components
    start, end = section_span(text, "COMPONENTS")
    kept = []
    removed = 0
    for statement in re.split(r"(?<=;)\n", text[start.end():end]):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-" and member.match(tokens[1]):
            removed += 1
            continue
        kept.append(statement)
    if not removed:
        sys.exit("spare drop: no component of %s in %s" % (args.cluster, args.def_file))
    count = int(start.group(1))
    text = "%sCOMPONENTS %d ;\n%s%s" % (text[:start.start()], count - removed, "\n".join(kept).lstrip("\n"), text[end:])

    # Net connections; a net left without any is removed with its routing.
    start, end = section_span(text, "NETS")
    connection = re.compile(r"\(\s*%s_[a-z]+\d+\s+\S+\s*\)\s*" % args.cluster)
    kept = []
    pins = 0
    emptied = 0
    for statement in re.split(r"(?<=;)\n", text[start.end():end]):
        new, found = connection.subn("", statement)
        if not found:
            kept.append(statement)
            continue
        pins += found
        head = re.split(r"\s\+\s|;", new, maxsplit=1)[0]
        if "(" not in head:
            emptied += 1
            continue
        kept.append("\n".join(line for line in new.split("\n") if line.strip()))
    count = int(start.group(1))
    text = "%sNETS %d ;\n%s%s" % (text[:start.start()], count - emptied, "\n".join(kept).lstrip("\n"), text[end:])

    with open(args.output, "w") as handle:
        handle.write(text)
    print("spare drop: %s left out: %d components, %d pins, %d nets left without a pin and removed" %
          (args.cluster, removed, pins, emptied))


if __name__ == "__main__":
    main()
