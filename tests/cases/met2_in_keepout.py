#!/usr/bin/env python3
# Routed DEF with a met2 wire drawn into the keep-out

import re
import sys

good, bad = sys.argv[1], sys.argv[2]
lines = open(good).read().split("\n")

# Find the keep-out square from the die area
die = next(line for line in lines if line.startswith("DIEAREA"))
x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", die))
side = (y1 - y0) // 4
x = x1 - side // 2
y = y1 - side // 2

# Add a met2 segment to the first routed signal net
in_nets = False
for number, line in enumerate(lines):
    if line.startswith("NETS"):
        in_nets = True
    elif in_nets and "+ ROUTED" in line:
        lines.insert(number + 1, f"      NEW met2 ( {x} {y - 5000} ) ( * {y + 5000} )")
        break
else:
    sys.exit(f"case: no routed signal net in {good}")
open(bad, "w").write("\n".join(lines))
print(f"case: met2 wire from ({x / 1000:.2f}, {(y - 5000) / 1000:.2f}) to ({x / 1000:.2f}, {(y + 5000) / 1000:.2f}) um "
      f"added in {bad}")
