#!/usr/bin/env python3
"""Trace every scan chain of a flat netlist and write its length and end-to-end inversion for the shift simulation."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
PORT_BUS = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)
CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$")
SPARE_LINE = re.compile(r"^spare_flops\s+(\d+)\s*$")
# Spare cells for metal-only changes: their flops stay off the chains, on their cluster's tie net.
SPARE = re.compile(r"^spare_")

# Single-input stages that a chain may pass between two flops, and whether each inverts.
STAGES = [(re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$"), 0), (re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$"), 1)]
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit("scan chains: %s holds %d modules, expected one flat module" % (path, len(modules)))
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {name: (direction, int(high), int(low)) for direction, high, low, name in PORT_BUS.findall(body)}
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(pins) if net.strip()})
    if not instances:
        sys.exit("scan chains: no instance read from %s" % path)
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit("scan chains: %s has assign statements, which this trace does not follow" % path)
    return ports, instances


def stage_inversion(master):
    for pattern, inversion in STAGES:
        if pattern.match(master):
            return inversion
    return None


def reached(net, loads, instances, port):
    """The scan inputs and the port that a net reaches through buffers and inverters, each with its inversion."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversion = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == port:
            found.append((None, inversion))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((name, inversion))
            elif pin == "A" and stage_inversion(master) is not None and pins.get("Y"):
                frontier.append((pins["Y"], inversion ^ stage_inversion(master)))
    return found


def trace(instances, chains):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
    results = []
    faults = []
    for chain in range(chains):
        port = "scan_out[%d]" % chain
        net = "scan_in[%d]" % chain
        members = []
        inversions = 0
        ended = False
        while len(members) <= len(instances):
            found = reached(net, loads, instances, port)
            if len(found) != 1:
                where = members[-1] if members else "scan_in[%d]" % chain
                faults.append("chain %d reaches %d scan inputs or ports after %s" % (chain, len(found), where))
                break
            name, inversion = found[0]
            inversions += inversion
            if name is None:
                ended = True
                break
            members.append(name)
            # SDFH has only QN, so every flop inverts.
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                faults.append("chain %d: %s has no QN connection" % (chain, name))
                break
        results.append((chain, members, inversions % 2, ended))
    return results, faults


def read_report(path):
    """The chains of the flow's report, and its count of spare flops left out of them."""
    chains = {}
    spares = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            spare = SPARE_LINE.match(line)
            if spare and spares is None:
                spares = int(spare.group(1))
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                sys.exit("scan chains: unparsed line in %s: %s" % (path, line.rstrip()))
            chain, domain, length, first, last = match.groups()
            chains[int(chain)] = (domain, int(length), clean(first.replace("\\", "")), clean(last.replace("\\", "")))
    if not chains:
        sys.exit("scan chains: no chain in %s" % path)
    if spares is None:
        sys.exit("scan chains: no spare_flops line in %s" % path)
    return chains, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="the flow's scan chain report")
    parser.add_argument("-o", "--output", required=True, help="table for the testbench: one hex word {inversion, length} per chain")
    parser.add_argument("--stubs", help="empty modules for the masters that have no connection, such as taps, for simulation")
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist)
    if args.stubs:
        connected = {master for master, pins in instances.values() if pins}
        physical = sorted({master for master, pins in instances.values() if not pins} - connected)
        with open(args.stubs, "w") as handle:
            handle.write("".join("module %s;\nendmodule\n" % master for master in physical))
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit("scan chains: %s has no scan_in or scan_out bus" % args.netlist)
    chains = ports["scan_in"][1] - ports["scan_in"][2] + 1
    report, report_spares = read_report(args.report)
    if sorted(report) != list(range(chains)):
        sys.exit("scan chains: the report lists chains %s, the netlist has %d" % (sorted(report), chains))

    results, faults = trace(instances, chains)
    on_chains = set()
    lines = []
    for chain, members, inversion, ended in results:
        domain, length, first, last = report[chain]
        if ended and len(members) != length:
            faults.append("chain %d holds %d flops, the report says %d" % (chain, len(members), length))
        if ended and (members[0] != first or members[-1] != last):
            faults.append("chain %d runs from %s to %s, the report says %s to %s" % (chain, members[0], members[-1], first, last))
        if members and on_chains & set(members):
            faults.append("chain %d shares flops with an earlier chain" % chain)
        on_chains.update(members)
        print("chain %d %s %d flops, %s" % (chain, domain, len(members), "inverting" if inversion else "not inverting"))
        lines.append("%08x" % ((inversion << 31) | length))
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and not SPARE.match(name)}
    spares = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and SPARE.match(name)}
    if flops - on_chains:
        faults.append("%d scan flops are on no chain" % len(flops - on_chains))
    if spares & on_chains:
        faults.append("%d spare flops are on a chain" % len(spares & on_chains))
    if len(spares) != report_spares:
        faults.append("%d spare flops in the netlist, the report says %d" % (len(spares), report_spares))
    print("spare flops: %d, on no chain" % len(spares - on_chains))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for text in faults:
        print("FAIL %s" % text)
    print("scan chains: %d chains, %d flops, %s" % (chains, len(on_chains), "FAIL" if faults else "traced"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
