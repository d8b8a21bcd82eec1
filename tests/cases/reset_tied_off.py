#!/usr/bin/env python3
# Netlist with one control flop's reset tied off

import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
pattern = sys.argv[3] if len(sys.argv) > 3 else r"g_lane\[0\]\.u_lane\.u_derand\.count\[0\]"

# Find the flop and tie its reset pin inactive
text = open(netlist).read()
instance = re.compile(r"(sky130_fd_sc_hd__\w*df\w*_\d+\s+\\?\S*" + pattern + r"\S*\s*\()([^;]*?)\.RESET_B\([^)]*\)")
text, count = instance.subn(lambda match: match.group(1) + match.group(2) + ".RESET_B(1'b1)", text, count=1)
if count != 1:
    sys.exit(f"case: no flop with a reset pin matches {pattern}")
open(copy, "w").write(text)
print(f"case: reset pin of the flop matching {pattern} tied high in {copy}")
