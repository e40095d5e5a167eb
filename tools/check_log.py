#!/usr/bin/env python3
"""Fail a layout stage whose log shows an error or a constraint that names nothing."""

import re
import sys

# laypnr's timer on a constraint: an object not found (STA-0349, 0363, 0366), an exception left
# with an empty list (STA-0471, 0473), an exception dropped as its objects go (STA-3294).
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found\.|does nothing|is dropped)")
ERROR = re.compile(r"^\[ERROR |^Error: ")


def main():
    path = sys.argv[1]
    try:
        with open(path, errors="replace") as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit("check_log: %s" % error)
    if not lines:
        sys.exit("check_log: %s is empty" % path)
    found = [line.rstrip() for line in lines if UNMATCHED.search(line) or ERROR.search(line)]
    for line in found[:50]:
        print("%s: %s" % (path, line))
    if found:
        sys.exit("check_log: %d unmatched constraints or errors in %s" % (len(found), path))


if __name__ == "__main__":
    main()
