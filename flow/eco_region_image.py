#!/usr/bin/env python3
# Picture of the region that the trailer flag change touched

import argparse
import re
import struct
import sys
import zlib


def fail(message):
    print(f"image: FAIL {message}")
    sys.exit(1)


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        text = open(path).read()
        name = None
        for line in text.splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                found[name] = (float(words[1]), float(words[3]))
                name = None
    return found


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    cells = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            cells.append((name.replace("\\", ""), master, int(place.group(1)) / units, int(place.group(2)) / units,
                          place.group(3)))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    added = set()
    for line in open(args.edits):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("cell", "register"):
            added.add(fields[1])
    cell_sizes = sizes(args.lef)
    cells = components(args.def_file)
    new = [cell for cell in cells if cell[0] in added or cell[0].startswith("eco_")]
    if not new:
        fail("no added cell in the DEF")

    # Frame the middle 80% of the added cells in each direction, since a few sit far off by the lanes
    xs = sorted(cell[2] for cell in new)
    ys = sorted(cell[3] for cell in new)
    low, high = int(len(new) * 0.1), int(len(new) * 0.9)
    x_min, x_max = xs[low] - 15, xs[high] + 15
    y_min, y_max = ys[low] - 15, ys[high] + 15
    scale = args.width / (x_max - x_min)
    height = int((y_max - y_min) * scale)
    pixels = bytearray(b"\xff" * (args.width * height * 3))

    # Start cells grey, macros blue, filler cells left white, added cells red
    colours = {"start": (170, 170, 170), "macro": (120, 150, 210), "added": (220, 30, 30)}
    def draw(cell, colour):
        name, master, x, y, _ = cell
        width, cell_height = cell_sizes.get(master, (0.46, 2.72))
        left = max(0, int((x - x_min) * scale))
        right = min(args.width, max(left + 1, int((x + width - x_min) * scale)))
        top = max(0, int((y_max - y - cell_height) * scale))
        bottom = min(height, max(top + 1, int((y_max - y) * scale)))
        for row in range(top, bottom):
            for column in range(left, right):
                offset = (row * args.width + column) * 3
                pixels[offset:offset + 3] = bytes(colour)
    inside = [cell for cell in cells if x_min - 50 < cell[2] < x_max and y_min - 50 < cell[3] < y_max]
    for cell in inside:
        if cell[0] in added or cell[0].startswith("eco_") or "__fill_" in cell[1] or "tapvpwrvgnd" in cell[1]:
            continue
        draw(cell, colours["macro"] if "sram" in cell[1] else colours["start"])
    for cell in new:
        draw(cell, colours["added"])
    write_png(args.output, args.width, height, pixels)
    print(f"image: {len(new)} added cells, the middle 80% within {x_max - x_min:.0f} x {y_max - y_min:.0f} um, "
          f"wrote {args.output}")


if __name__ == "__main__":
    main()
