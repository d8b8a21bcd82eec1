#!/usr/bin/env python3
"""Move one register from its gate clone to a clone of another gate in a netlist."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the clones and the nets they drive
pattern = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\\?\S*?)_clone_\d+\s*\((.*?)\);", re.S)
clones = []
for match in pattern.finditer(text):
    output = re.search(r"\.GCLK\s*\(\s*([^)\s]+)\s*\)", match.group(2))
    if output:
        clones.append((match.group(1), output.group(1)))
if len(clones) < 2:
    sys.exit(f"clone_register_moved: fewer than two gate clones in {source}")
first_gate, first_net = clones[0]
second_net = next((net for gate, net in clones if gate != first_gate), None)
if second_net is None:
    sys.exit(f"clone_register_moved: every clone in {source} belongs to one gate")

# Reconnect one register's clock pin
sink = re.compile(r"\.CLK\s*\(\s*" + re.escape(first_net) + r"\s*\)")
match = sink.search(text)
if not match:
    sys.exit(f"clone_register_moved: no register on {first_net}")
# An escaped name ends at a space
spacer = " " if second_net.startswith("\\") else ""
text = text[:match.start()] + f".CLK({second_net}{spacer})" + text[match.end():]
open(target, "w").write(text)
print(f"clone_register_moved: one register moved from {first_net} to {second_net} in {target}")
