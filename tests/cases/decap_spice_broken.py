#!/usr/bin/env python3
# Cell SPICE view with one decap subcircuit removed

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
cell = sys.argv[3] if len(sys.argv) > 3 else "sky130_fd_sc_hd__decap_8"
text = open(good).read()

# Drop the subcircuit from its header to its .ends
text, removed = re.subn(rf"^\.subckt\s+{re.escape(cell)}\s.*?^\.ends\b[^\n]*\n", "", text, flags=re.I | re.M | re.S)
if removed != 1:
    sys.exit(f"case: {removed} subcircuits {cell} in {good}, expected one")
open(bad, "w").write(text)
print(f"case: {cell} removed from the SPICE view in {bad}")
