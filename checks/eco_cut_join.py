#!/usr/bin/env python3
"""Copies a netlist with the ECO's join at u_cfar.slot_valid[0] cut: the flop's D pin goes back to the 1.0 net
that the joining cell reads, so that the floor no longer reaches that register."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
new_net = "eco_floor_slot_valid_next_0"
flop = re.search(r"\\u_cfar\.slot_valid\[0\]\$_DFF_P_\s*\((.*?)\);", text, re.S)
if not flop or f".D({new_net})" not in flop.group(1):
    sys.exit(f"eco cut join: u_cfar.slot_valid[0] does not take its D from {new_net}")
driver = re.search(r"\n\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(([^;]*?\.Y\(" + new_net + r"\)[^;]*?)\);", text, re.S)
if not driver:
    sys.exit(f"eco cut join: no cell drives {new_net}")
inputs = [net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", driver.group(1)) if pin != "Y"]
old = [net for net in inputs if not net.lstrip("\\").startswith("eco_floor")]
if not old:
    sys.exit(f"eco cut join: the cell that drives {new_net} reads no 1.0 net")
# An escaped name ends at white space.
replacement = old[0] + " " if old[0].startswith("\\") else old[0]
body = flop.group(1).replace(f".D({new_net})", f".D({replacement})")
text = text[:flop.start(1)] + body + text[flop.end(1):]
open(target, "w").write(text)
print(f"eco cut join: u_cfar.slot_valid[0]/D moved from {new_net} to {old[0]}")
