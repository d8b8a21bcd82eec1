#!/usr/bin/env python3
# Edit list with one term of the pending OR dropped

import sys

good, bad, dropped, kept = sys.argv[1:5]

# Move every spare input on the dropped term's net to another term of the same OR
lines = open(good).read().splitlines()
changed = 0
for index, line in enumerate(lines):
    fields = line.split("\t")
    if fields[0] == "connect" and fields[3] == dropped:
        fields[3] = kept
        lines[index] = "\t".join(fields)
        changed += 1
if not changed:
    sys.exit(f"case: no spare input on {dropped} in {good}")
open(bad, "w").write("\n".join(lines) + "\n")
print(f"case: {changed} spare inputs moved from {dropped} to {kept} in {bad}")
