#!/usr/bin/env python3
"""Plants one fault in a copy of a timing model, for the self-test of the model check.

Usage: model_fault.py MODEL.lib COPY.lib (--remove TYPE --pin PIN | --scale FACTOR --late TYPE --pin PIN | --cut FRACTION)
"""
import argparse
import re
import sys


def group_end(text, start):
    """The position just past the closing brace of the group whose body opens at or after start."""
    depth = 0
    position = text.index("{", start)
    while position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    sys.exit("model fault: a group opened at character %d is never closed" % start)


def timing_groups(text, pin):
    """(start, end, body) of each timing group of the pin, at the pin's own level."""
    match = re.search(r'\bpin\("%s"\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit("model fault: no pin %s" % pin)
    pin_end = group_end(text, match.start())
    groups = []
    position = match.end()
    while True:
        found = re.compile(r"\btiming\(\)\s*\{").search(text, position, pin_end)
        if not found:
            return groups
        end = group_end(text, found.start())
        groups.append((found.start(), end, text[found.start():end]))
        position = end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("copy")
    parser.add_argument("--pin")
    parser.add_argument("--remove", metavar="TYPE")
    parser.add_argument("--scale", type=float)
    parser.add_argument("--late", metavar="TYPE")
    parser.add_argument("--cut", type=float)
    options = parser.parse_args()
    text = open(options.model).read()

    if options.cut is not None:
        lines = text.splitlines(keepends=True)
        planted = "".join(lines[:int(len(lines) * options.cut)])
        what = "first %d of %d lines" % (int(len(lines) * options.cut), len(lines))
    elif options.remove and options.pin:
        chosen = [group for group in timing_groups(text, options.pin)
                  if re.search(r"timing_type : %s;" % options.remove, group[2])]
        if len(chosen) != 1:
            sys.exit("model fault: %d %s arcs on %s, not one" % (len(chosen), options.remove, options.pin))
        start, end, _ = chosen[0]
        planted = text[:start] + text[end:]
        what = "%s arc of %s removed" % (options.remove, options.pin)
    elif options.scale and options.late and options.pin:
        chosen = [group for group in timing_groups(text, options.pin)
                  if re.search(r"timing_type : %s;" % options.late, group[2]) and "sdf_cond" not in group[2]]
        if len(chosen) != 1:
            sys.exit("model fault: %d late %s arcs on %s, not one" % (len(chosen), options.late, options.pin))
        start, end, body = chosen[0]

        def scale_table(match):
            values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) * options.scale),
                            match.group(2))
            return match.group(1) + values

        scaled, count = re.subn(r"(cell_(?:rise|fall)\(\w+\)\s*\{\s*values)(\([^;]*\);)", scale_table, body)
        if count != 2:
            sys.exit("model fault: %d delay tables in the late %s arc of %s, not two" % (count, options.late, options.pin))
        planted = text[:start] + scaled + text[end:]
        what = "late %s delays of %s scaled by %g" % (options.late, options.pin, options.scale)
    else:
        parser.error("give --cut, --remove with --pin, or --scale with --late and --pin")
    if planted == text:
        sys.exit("model fault: the copy would equal the model")
    with open(options.copy, "w") as handle:
        handle.write(planted)
    print("model fault: %s -> %s" % (what, options.copy))


if __name__ == "__main__":
    main()
