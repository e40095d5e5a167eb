#!/usr/bin/env python3
"""Hold a report of 'name value' lines to limits given as name=value (equal) or name<=value."""

import re
import sys


def main():
    path, limits = sys.argv[1], sys.argv[2:]
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        sys.exit("require: %s: %s" % (path, error))
    values = {}
    for fields in lines:
        if len(fields) != 2:
            sys.exit("require: %s: unreadable line '%s'" % (path, " ".join(fields)))
        values[fields[0]] = float(fields[1])
    failed = []
    for limit in limits:
        match = re.fullmatch(r"(\w+)(<=|>=|=)(-?[\d.]+)", limit)
        if not match:
            sys.exit("require: unreadable limit '%s'" % limit)
        name, operator, bound = match.group(1), match.group(2), float(match.group(3))
        if name not in values:
            failed.append("%s is missing" % name)
            continue
        value = values[name]
        held = {"=": value == bound, "<=": value <= bound, ">=": value >= bound}[operator]
        if not held:
            failed.append("%s is %g, not %s %g" % (name, value, operator, bound))
    for line in failed:
        print("%s: %s" % (path, line))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
