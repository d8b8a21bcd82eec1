#!/usr/bin/env python3
"""Clock trunk, ribs and taps for the layout picture"""

import argparse
import re
import struct
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--radius", type=int, default=5)
args = parser.parse_args()

# Read the picture's size from its header
with open(args.image, "rb") as image:
    header = image.read(24)
if header[:8] != b"\x89PNG\r\n\x1a\n":
    sys.exit(f"clock marks: FAIL {args.image} is not a PNG file")
width, height = struct.unpack(">II", header[16:24])

# Find the die, the clock pin and the upper clock buffers
die = None
units = None
pin = None
buffers = {}
in_pins = False
with open(args.def_file) as layout:
    for line in layout:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            in_pins = False
        elif in_pins and re.match(r"\s*- clk_core ", line):
            pin = "next"
        elif pin == "next":
            match = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin = (int(match.group(2)), int(match.group(3)))
        else:
            match = re.match(r"\s*- (clk_core_(?:root|trunk|\w+?_rib|\w+?_tap)) \S+ .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                buffers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
if die is None or units is None or not isinstance(pin, tuple):
    sys.exit(f"clock marks: FAIL no die, units or clk_core pin in {args.def_file}")
ribs = sorted(name for name in buffers if name.endswith("_rib"))
taps = sorted(name for name in buffers if name.endswith("_tap"))
if "clk_core_root" not in buffers or "clk_core_trunk" not in buffers or not ribs or len(ribs) != len(taps):
    sys.exit(f"clock marks: FAIL no root, trunk, or a tap for each rib in {args.def_file}")


# Map a layout point onto the picture
# The picture spans the die exactly, with y growing downward.
def point(location):
    column = (location[0] - die[0]) * width / (die[2] - die[0])
    row = height - (location[1] - die[1]) * height / (die[3] - die[1])
    return column, row


# Draw each net of the upper tree as a route along x, then y
def route(start, end):
    (x0, y0), (x1, y1) = point(start), point(end)
    return f"polyline {x0:.1f},{y0:.1f} {x1:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"


lines = [route(pin, buffers["clk_core_root"]), route(buffers["clk_core_root"], buffers["clk_core_trunk"])]
for rib in ribs:
    lines.append(route(buffers["clk_core_trunk"], buffers[rib]))
    lines.append(route(buffers[rib], buffers[rib[:-4] + "_tap"]))
for name in ["clk_core_root", "clk_core_trunk"] + ribs + taps:
    column, row = point(buffers[name])
    lines.append(f"circle {column:.1f},{row:.1f} {column + args.radius:.1f},{row:.1f}")
print(" ".join(lines))
print(f"clock marks: root, trunk, {len(ribs)} ribs and {len(taps)} taps on a {width} x {height} picture",
      file=sys.stderr)
