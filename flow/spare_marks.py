#!/usr/bin/env python3
"""Spare group marks for the layout picture"""

import argparse
import re
import struct
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--radius", type=int, default=6)
args = parser.parse_args()

# Read the picture's size from its header
with open(args.image, "rb") as image:
    header = image.read(24)
if header[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"spare marks: FAIL {args.image} is not a PNG file")
width, height = struct.unpack(">II", header[16:24])

# Find the die and each group's cells
die = None
units = None
groups = {}
with open(args.def_file) as layout:
    for line in layout:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        else:
            match = re.match(r"\s*- (spare_\d+)_\w+ \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                groups.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
if die is None or units is None or not groups:
    sys.exit(f"spare marks: FAIL no die, units or spare groups in {args.def_file}")

# Draw a ring round each group's centre
# The picture spans the die exactly, with y growing downward.
x_scale = width / (die[2] - die[0])
y_scale = height / (die[3] - die[1])
for name, points in sorted(groups.items()):
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    column = (x - die[0]) * x_scale
    row = height - (y - die[1]) * y_scale
    print(f"circle {column:.1f},{row:.1f} {column + args.radius:.1f},{row:.1f}")
print(f"spare marks: {len(groups)} groups on a {width} x {height} picture", file=sys.stderr)
