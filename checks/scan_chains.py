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
CHAINED_LINE = re.compile(r"^spare_chained\s+(\S+)\s+chain\s+(\d+)\s+after\s+(\S+)\s*$")
# Spare cells for metal-only changes: their flops stay off the chains, on their cluster's tie net, except
# where a change's chain report puts one on a chain with a spare_chained line.
SPARE = re.compile(r"^spare_")
SCAN_ENABLE_PORT = "scan_en"
SPARE_DOMAIN = "clk_smp"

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


def read_report(path, chained=None):
    """The chains of the flow's report, and its count of spare flops left out of them. A change's report may
    also put spare flops on chains; they are collected into chained (spare: (chain, predecessor)) where given,
    and refused otherwise."""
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
            listed = CHAINED_LINE.match(line)
            if listed and chained is not None:
                name, chain, after = clean(listed.group(1).replace("\\", "")), int(listed.group(2)), \
                    clean(listed.group(3).replace("\\", ""))
                if name in chained:
                    sys.exit("scan chains: %s is listed twice in %s" % (name, path))
                chained[name] = (chain, after)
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


def scan_enable(net, instances):
    """The inversion from the port scan_en to net through buffers and inverters, or what stopped the trace."""
    drivers = {}
    for name, (master, pins) in instances.items():
        if stage_inversion(master) is not None and pins.get("Y"):
            drivers.setdefault(pins["Y"], []).append(name)
    inversion = 0
    seen = set()
    while net != SCAN_ENABLE_PORT:
        if net is None:
            return None, "a stage without input"
        if net in seen:
            return None, "a loop at %s" % net
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, "net %s, which no single buffer or inverter drives" % net
        master, pins = instances[found[0]]
        inversion ^= stage_inversion(master)
        net = pins.get("A")
    return inversion, None


def check_chained(results, report, chained, spares, instances):
    """Faults of the spare flops on chains: each must be listed at its place, on a clk_smp chain, with its SE
    on the scan enable; a listed one must be there."""
    faults = []
    places = {}
    for chain, members, _, _ in results:
        for index, name in enumerate(members):
            if name in spares:
                places[name] = (chain, members[index - 1] if index else "scan_in[%d]" % chain)
    unlisted = sorted(name for name in places if name not in chained)
    if unlisted:
        faults.append("%d spare flops are on a chain without a spare_chained line: %s" %
                      (len(unlisted), ", ".join("%s on chain %d after %s" % ((name,) + places[name]) for name in unlisted)))
    for name, (chain, after) in sorted(chained.items()):
        if name not in spares:
            faults.append("spare_chained names %s, which is not a spare flop of the netlist" % name)
            continue
        if chain not in report:
            faults.append("spare_chained puts %s on chain %d, which the report does not have" % (name, chain))
            continue
        if report[chain][0] != SPARE_DOMAIN:
            faults.append("spare_chained puts %s on chain %d of %s; spare flops hang on %s" %
                          (name, chain, report[chain][0], SPARE_DOMAIN))
        if name not in places:
            faults.append("%s is listed on chain %d after %s, and is on no chain" % (name, chain, after))
            continue
        if places[name] != (chain, after):
            faults.append("%s is listed on chain %d after %s, and is on chain %d after %s" % ((name, chain, after) + places[name]))
        inversion, stop = scan_enable(instances[name][1].get("SE"), instances)
        if inversion is None:
            faults.append("SE of %s does not come from %s through buffers and inverters: %s" % (name, SCAN_ENABLE_PORT, stop))
        elif inversion:
            faults.append("SE of %s is %s inverted" % (name, SCAN_ENABLE_PORT))
    return places, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="the flow's scan chain report, or a metal-only change's")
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
    chained = {}
    report, report_spares = read_report(args.report, chained)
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
        # The traced length where the chain reaches its port; a broken chain keeps the report's.
        lines.append("%08x" % ((inversion << 31) | (len(members) if ended else length)))
    flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and not SPARE.match(name)}
    spares = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and SPARE.match(name)}
    if flops - on_chains:
        faults.append("%d scan flops are on no chain" % len(flops - on_chains))
    places, chained_faults = check_chained(results, report, chained, spares, instances)
    faults += chained_faults
    if len(spares) != report_spares:
        faults.append("%d spare flops in the netlist, the report says %d" % (len(spares), report_spares))
    if places:
        print("spare flops: %d, %d on no chain, %d on a chain:" % (len(spares), len(spares - on_chains), len(places)))
        for name in sorted(places):
            listed = "listed" if chained.get(name) == places[name] else "listed elsewhere" if name in chained else "not listed"
            print("spare_chained %s chain %d after %s (%s)" % ((name,) + places[name] + (listed,)))
    else:
        print("spare flops: %d, on no chain" % len(spares - on_chains))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for text in faults:
        print("FAIL %s" % text)
    print("scan chains: %d chains, %d flops, %s" % (chains, len(on_chains), "FAIL" if faults else "traced"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
