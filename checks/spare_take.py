#!/usr/bin/env python3
"""Copy a DEF with pins of spare cells moved from their nets to others, as a metal-only change takes a spare."""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\", "")


class DefNets:
    """The NETS section of a DEF, split into statements that can be rewired one connection at a time; the
    routing of a changed net is kept as it was."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        start = re.search(r"^NETS\s+(\d+)\s*;", self.text, re.M)
        if not start:
            sys.exit("spare take: %s has no NETS section" % path)
        end = self.text.find("\nEND NETS", start.end())
        if end < 0:
            sys.exit("spare take: the NETS section of %s has no END" % path)
        self.count = int(start.group(1))
        self.head = self.text[:start.start()]
        self.tail = self.text[end:]
        body = self.text[start.end():end]
        self.statements = body.split(";")
        # The last piece is what follows the last statement's semicolon.
        self.pins = {}
        self.names = {}
        for index, statement in enumerate(self.statements[:-1]):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            tokens = head.split()
            if len(tokens) < 2 or tokens[0] != "-":
                sys.exit("spare take: unparsed net statement in %s: %s" % (path, " ".join(tokens[:6])))
            self.names[unescape(tokens[1])] = index
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.pins[(unescape(instance), unescape(pin))] = (index, instance)
        if len(self.names) != self.count:
            sys.exit("spare take: NETS declares %d, %d read" % (self.count, len(self.names)))
        self.moved = 0
        self.added = 0

    def net_of(self, instance, pin):
        if (instance, pin) not in self.pins:
            sys.exit("spare take: %s/%s is on no net" % (instance, pin))
        index = self.pins[(instance, pin)][0]
        return unescape(self.statements[index].split()[1])

    def move(self, instance, pin, net, token=None):
        """The pin taken off its net and put on net; a pin on no net, such as an open spare output, is only
        put on net, and needs the instance's name as the DEF writes it (token)."""
        if net not in self.names:
            sys.exit("spare take: no net %s" % net)
        if (instance, pin) in self.pins:
            index, token = self.pins[(instance, pin)]
            statement = self.statements[index]
            head_end = re.search(r"\s\+\s", statement)
            head_end = head_end.start() if head_end else len(statement)
            connection = re.compile(r"\s*\(\s*%s\s+%s\s*\)" % (re.escape(token), re.escape(pin)))
            found = list(connection.finditer(statement, 0, head_end))
            if len(found) != 1:
                sys.exit("spare take: %s/%s appears %d times in its net" % (instance, pin, len(found)))
            self.statements[index] = statement[:found[0].start()] + statement[found[0].end():]
        elif token is None:
            sys.exit("spare take: %s/%s is on no net" % (instance, pin))
        target = self.names[net]
        name = re.match(r"\s*-\s+\S+", self.statements[target])
        self.statements[target] = (self.statements[target][:name.end()] + " ( %s %s )" % (token, pin) +
                                   self.statements[target][name.end():])
        self.pins[(instance, pin)] = (target, token)
        self.moved += 1

    def add_net(self, net, connections):
        """A new unrouted net of the given pins, each taken off the net it was on."""
        if net in self.names:
            sys.exit("spare take: net %s exists" % net)
        self.statements.insert(-1, "\n- %s\n  + USE SIGNAL " % net)
        self.names[net] = len(self.statements) - 2
        self.count += 1
        self.added += 1
        for instance, pin in connections:
            if re.search(r"[^\w.]", instance):
                sys.exit("spare take: %s would need escaping in the DEF" % instance)
            self.move(instance, pin, net, token=instance)

    def summary(self):
        return "%d connections moved, %d nets added" % (self.moved, self.added)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.head)
            handle.write("NETS %d ;" % self.count)
            handle.write(";".join(self.statements))
            handle.write(self.tail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--move", action="append", required=True, metavar="INSTANCE/PIN=NET",
                        help="take the pin off its net and put it on NET")
    args = parser.parse_args()

    layout = DefNets(args.def_file)
    for entry in args.move:
        match = re.fullmatch(r"(\S+)/(\w+)=(\S+)", entry)
        if not match:
            sys.exit("spare take: cannot read --move %s" % entry)
        instance, pin, net = match.groups()
        old = layout.net_of(instance, pin)
        if old == net:
            sys.exit("spare take: %s/%s is on %s already" % (instance, pin, net))
        layout.move(instance, pin, net)
        print("spare take: %s/%s moved from %s to %s" % (instance, pin, old, net))
    layout.write(args.output)


if __name__ == "__main__":
    main()
