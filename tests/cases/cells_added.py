#!/usr/bin/env python3
# Placed DEF with a share of its standard cells copied, unplaced

import re
import sys

good, bad, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(good).read()

# Copy every n-th standard cell
match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
if not match:
    sys.exit(f"case: no COMPONENTS section in {good}")
components = re.findall(r"^\s*- (\S+) (sky130_fd_sc_hd__\S+) ", match.group(2), re.M)
if not components:
    sys.exit(f"case: no standard cells in {good}")
step = max(1, round(1 / share))
copies = [f"    - case_copy_{number} {master} ;" for number, (name, master) in enumerate(components[::step])]

# Write the section with the copies
count = int(match.group(1)) + len(copies)
section = f"COMPONENTS {count} ;\n{match.group(2)}" + "\n".join(copies) + "\nEND COMPONENTS"
open(bad, "w").write(text[:match.start()] + section + text[match.end():])
print(f"case: {len(copies)} of {len(components)} standard cells copied into {bad}")
