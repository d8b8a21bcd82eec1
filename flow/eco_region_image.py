#!/usr/bin/env python3
"""Picture of the region of the spare-cell change"""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_splice import read_entries, section, shapes, statements  # noqa: E402


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name is not None:
                found[name] = (float(words[1]), float(words[3]))
                name = None
    return found


def components(lines):
    start, end = section(lines, 'COMPONENTS')
    cells = []
    for line in lines[start + 1:end]:
        match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return cells


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, 'wb') as handle:
        handle.write(b'\x89PNG\r\n\x1a\n')
        handle.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        handle.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='release DEF')
    parser.add_argument('--change', required=True, help="the change's DEF")
    parser.add_argument('--spares', required=True, help='used spares')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--width', type=int, default=900)
    args = parser.parse_args()

    start_lines = open(args.start).readlines()
    change_lines = open(args.change).readlines()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', ''.join(change_lines[:100])).group(1))
    begin, end = section(start_lines, 'NETS')
    start_nets, _ = read_entries(start_lines, begin, end)
    begin, end = section(change_lines, 'NETS')
    change_nets, _ = read_entries(change_lines, begin, end)
    used = set(line.split('\t')[0] for line in open(args.spares) if line.strip())
    if not used:
        sys.exit('image: FAIL no used spare in the list')

    # Collect the wires that the change added
    added = []
    for name, entry in change_nets.items():
        held = statements(start_nets[name]) if name in start_nets else []
        if ''.join(entry) == ''.join(start_nets.get(name, [])):
            continue
        for statement in statements(entry):
            if statement in held:
                continue
            for shape in shapes(statement):
                if shape[0] == 'segment':
                    added.append((name in start_nets, shape))
    if not added:
        sys.exit('image: FAIL the change added no wire')

    # Frame the added wires
    xs = []
    ys = []
    for _, (_, layer, direction, position, low, high) in added:
        if direction == 'h':
            xs += [low, high]
            ys.append(position)
        else:
            ys += [low, high]
            xs.append(position)
    margin = 20 * units
    x_min, x_max = min(xs) - margin, max(xs) + margin
    y_min, y_max = min(ys) - margin, max(ys) + margin
    scale = args.width / (x_max - x_min)
    height = int((y_max - y_min) * scale)
    pixels = bytearray(b'\xff' * (args.width * height * 3))

    def fill(left, bottom, right, top, colour):
        column_low = max(0, int((left - x_min) * scale))
        column_high = min(args.width, max(column_low + 1, int((right - x_min) * scale)))
        row_low = max(0, int((y_max - top) * scale))
        row_high = min(height, max(row_low + 1, int((y_max - bottom) * scale)))
        for row in range(row_low, row_high):
            offset = (row * args.width + column_low) * 3
            pixels[offset:offset + (column_high - column_low) * 3] = bytes(colour) * (column_high - column_low)

    # Draw cells grey, macros blue, used spares red, other spares orange
    cell_sizes = sizes(args.lef)
    for name, master, x, y, _ in components(change_lines):
        if not (x_min - 60 * units < x < x_max and y_min - 60 * units < y < y_max):
            continue
        if re.search(r'__(fill|decap|tapvpwrvgnd|diode)', master):
            continue
        width, cell_height = cell_sizes.get(master, (0.46, 2.72))
        colour = (200, 200, 200)
        if 'sram' in master:
            colour = (150, 170, 215)
        elif name in used:
            colour = (220, 30, 30)
        elif name.startswith('spare_'):
            colour = (245, 170, 60)
        fill(x, y, x + width * units, y + cell_height * units, colour)

    # Draw the new nets' wires black, and the new wires of the release's nets green: the tapped nets' branches and
    # the used groups' tie nets
    half = max(1, int(1.0 / scale)) if scale < 1 else 1
    for tapped, (_, layer, direction, position, low, high) in added:
        colour = (30, 150, 60) if tapped else (20, 20, 20)
        thickness = max(half, int(0.6 * units))
        if direction == 'h':
            fill(low, position - thickness, high, position + thickness, colour)
        else:
            fill(position - thickness, low, position + thickness, high, colour)

    # Ring each used spare, since a cell is only a few pixels wide
    ring = 6 * units
    line = max(1, int(1.5 / scale)) if scale < 1 else 1
    for name, master, x, y, _ in components(change_lines):
        if name in used:
            fill(x - ring, y - ring, x + ring, y - ring + line, (220, 30, 30))
            fill(x - ring, y + ring - line, x + ring, y + ring, (220, 30, 30))
            fill(x - ring, y - ring, x - ring + line, y + ring, (220, 30, 30))
            fill(x + ring - line, y - ring, x + ring, y + ring, (220, 30, 30))

    write_png(args.output, args.width, height, pixels)
    print(f'image: {len(used)} used spares and {len(added)} added wire segments in '
          f'{(x_max - x_min) / units:.0f} x {(y_max - y_min) / units:.0f} um, wrote {args.output}')


if __name__ == '__main__':
    main()
