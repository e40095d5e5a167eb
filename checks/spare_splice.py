#!/usr/bin/env python3
"""Copy a netlist with one spare flop put on a scan chain after flop k, as a metal-only change does it."""

import argparse
import re
import sys

import scan_chains
import spare_take


def instance_span(text, name):
    """Start and end of an instance's pin list in the netlist text."""
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name)
    found = list(re.finditer(r"^\s*\w+\s+%s\s*\((.*?)\)\s*;" % escaped, text, re.M | re.S))
    if len(found) != 1:
        sys.exit("spare splice: %d instances named %s" % (len(found), name))
    return found[0].start(1), found[0].end(1)


def set_pin(text, name, pin, net):
    """The text with the instance's pin on net, the pin added where it has no connection."""
    start, end = instance_span(text, name)
    pins = text[start:end]
    connection = re.search(r"\.%s\(([^()]*)\)" % pin, pins)
    if connection:
        pins = pins[:connection.start(1)] + net + pins[connection.end(1):]
    else:
        pins = ".%s(%s),\n    %s" % (pin, net, pins)
    return text[:start] + pins + text[end:]


def verilog_net(name):
    return "\\%s " % name if re.search(r"[^\w]", name) else name


def report_copy(path, output, chain, spare, after, members, listed):
    """The chain report with the chain one flop longer, its ends as they now are, and the spare_chained line."""
    lines = []
    changed = 0
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"] and fields[1] == str(chain):
                line = "chain %d %s %d %s %s\n" % (chain, fields[2], int(fields[3]) + 1, escape(members[0]), escape(members[-1]))
                changed += 1
            lines.append(line)
    if changed != 1:
        sys.exit("spare splice: %s has %d lines of chain %d" % (path, changed, chain))
    if listed:
        lines.append("spare_chained %s chain %d after %s\n" % (spare, chain, escape(after)))
    with open(output, "w") as handle:
        handle.write("".join(lines))


def escape(name):
    """A name as the flow's chain report writes it, with its brackets escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--spare", required=True, help="the spare flop, spare_c<column>_r<row>_dff<n>")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="index of flop k on the chain, from 0 at scan_in")
    parser.add_argument("--report", help="the chain report to copy")
    parser.add_argument("--report-out", help="the copy, with the chain one longer")
    parser.add_argument("--unlisted", action="store_true", help="leave the spare_chained line out of the copy")
    parser.add_argument("--tied-enable", action="store_true", help="leave the spare's SE on its tie net, a fault")
    parser.add_argument("--def", dest="def_file", help="a DEF of the same netlist to splice alike")
    parser.add_argument("--def-out")
    args = parser.parse_args()
    if bool(args.report) != bool(args.report_out) or bool(args.def_file) != bool(args.def_out):
        sys.exit("spare splice: --report and --report-out, --def and --def-out go together")

    ports, instances = scan_chains.read_netlist(args.netlist)
    chains = ports["scan_in"][1] - ports["scan_in"][2] + 1
    results, faults = scan_chains.trace(instances, chains)
    if faults:
        sys.exit("spare splice: the chains of %s do not trace: %s" % (args.netlist, faults[0]))
    members = results[args.chain][1]
    if not 0 <= args.position < len(members) - 1:
        sys.exit("spare splice: chain %d holds %d flops, no flop after position %d" % (args.chain, len(members), args.position))
    if args.spare not in instances or not scan_chains.SCAN_FLOP.match(instances[args.spare][0]):
        sys.exit("spare splice: %s is not a scan flop of %s" % (args.spare, args.netlist))
    spare_pins = instances[args.spare][1]
    if "QN" in spare_pins or spare_pins.get("SI") != spare_pins.get("D"):
        sys.exit("spare splice: %s is not a free spare flop (QN %s, SI %s)" % (args.spare, spare_pins.get("QN"), spare_pins.get("SI")))
    flop = members[args.position]
    following = members[args.position + 1]
    flop_output = instances[flop][1]["QN"]
    enable = instances[following][1]["SE"]
    spare_output = "%s_qn" % args.spare

    with open(args.netlist) as handle:
        text = handle.read()
    tie = spare_pins["SI"]
    declaration = re.search(r"^\s*wire\s+%s\s*;\s*$" % re.escape(tie), text, re.M)
    if not declaration:
        sys.exit("spare splice: no wire declaration of %s" % tie)
    text = text[:declaration.end()] + "\n wire %s;" % spare_output + text[declaration.end():]
    text = set_pin(text, args.spare, "SI", verilog_net(flop_output))
    if args.tied_enable:
        enable = tie
    text = set_pin(text, args.spare, "SE", verilog_net(enable))
    text = set_pin(text, args.spare, "QN", spare_output)
    text = set_pin(text, following, "SI", spare_output)
    with open(args.output, "w") as handle:
        handle.write(text)
    print("spare splice: %s on chain %d after flop %d of %d (%s), before %s; SI from %s, SE from %s, QN on %s" %
          (args.spare, args.chain, args.position, len(members), flop, following, flop_output, enable, spare_output))

    if args.report:
        spliced = members[:args.position + 1] + [args.spare] + members[args.position + 1:]
        report_copy(args.report, args.report_out, args.chain, args.spare, flop, spliced, not args.unlisted)
        print("spare splice: %s with chain %d at %d flops%s" % (args.report_out, args.chain, len(spliced),
                                                              "" if args.unlisted else " and its spare_chained line"))

    if args.def_file:
        layout = spare_take.DefNets(args.def_file)
        layout.move(args.spare, "SI", layout.net_of(flop, "QN"))
        if not args.tied_enable:
            layout.move(args.spare, "SE", layout.net_of(following, "SE"))
        layout.add_net(spare_output, [(args.spare, "QN")])
        layout.move(following, "SI", spare_output)
        layout.write(args.def_out)
        print("spare splice: %s spliced alike (%s)" % (args.def_out, layout.summary()))


if __name__ == "__main__":
    main()
