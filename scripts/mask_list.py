#!/usr/bin/env python3
# Mask list of a metal-only change

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

# Layers that a change from mcon to met3 may alter, with the purposes that go with them
CHANGE_LAYERS = ("mcon", "met1", "via", "met2", "via2", "met3")
CHANGE_PURPOSES = ("drawing", "pin", "label")


def fail(text):
    print(f"mask list: FAIL {text}", flush=True)
    sys.exit(1)


def read_layer_names(path):
    """Kit layer name and purpose of each GDS layer and datatype, from the KLayout layer properties."""
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name") or "", entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        label = name.split(" - ")[0].strip()
        if label and key not in names:
            names[key] = label
    if not names:
        fail(f"no layer names in {path}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def top_texts(layout, cell, layer):
    """Texts of the top cell itself, as string and position."""
    return {(shape.text.string, shape.text.x, shape.text.y)
            for shape in cell.shapes(layer).each(db.Shapes.STexts)}


# Layouts shared with the worker processes, which fork after both are read, and each process's own store
LAYOUTS = []
STORE = []


def compare_layer(key):
    """XOR of one layer and datatype: area in square database units, extent, polygons and labels that differ.

    Deep mode keeps the cell hierarchy, so the XOR is worked out once a cell and not once a placement, and the
    result is that of the flat layouts. A datatype that one file lacks is an empty layer there, so that all of
    its shapes count as changed. Labels are compared by their places through the same XOR, and the top cell's
    labels also by their text."""
    started = time.time()
    if not STORE:
        STORE.append(db.DeepShapeStore())
    store = STORE[0]
    info = db.LayerInfo(*key)
    layers = [(layout, top, layout.layer(info)) for layout, top in LAYOUTS]
    shapes = [db.Region(top.begin_shapes_rec(layer), store) for layout, top, layer in layers]
    difference = shapes[0] ^ shapes[1]
    labels = [db.Texts(top.begin_shapes_rec(layer), store).polygons(1) for layout, top, layer in layers]
    moved = (labels[0] ^ labels[1]).count()
    renamed = len(top_texts(*layers[0]) ^ top_texts(*layers[1]))
    box = difference.bbox()
    extent = None if box.empty() else (box.left, box.bottom, box.right, box.top)
    return key, difference.area(), extent, difference.count(), moved + renamed, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and list the masks that change")
    parser.add_argument("--before", required=True, help="GDS of the release that the change starts from")
    parser.add_argument("--after", required=True, help="GDS of the change")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Mask list")
    parser.add_argument("--threads", type=int, default=4, help="processes, each taking one layer at a time")
    options = parser.parse_args()
    start = time.time()

    # Read both layouts
    names = read_layer_names(options.layers)
    print(f"mask list: reading {options.before} and {options.after}", flush=True)
    before, before_top = read_layout(options.before)
    after, after_top = read_layout(options.after)
    if abs(before.dbu - after.dbu) > 1e-9:
        fail(f"database units differ ({before.dbu} and {after.dbu} um)")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    read_time = time.time() - start
    print(f"mask list: {len(keys)} layers and datatypes, read in {read_time:.0f} s", flush=True)

    # XOR of every layer, one layer a process
    LAYOUTS.extend([(before, before_top), (after, after_top)])
    results = {}
    xor_start = time.time()
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        for key, area, extent, polygons, labels, seconds in pool.imap_unordered(compare_layer, keys):
            results[key] = (area, extent, polygons, labels)
            print(f"mask list: {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {polygons} polygons and {labels} labels "
                  f"differ ({seconds:.0f} s)", flush=True)
    xor_time = time.time() - xor_start
    print(f"mask list: XOR of {len(keys)} layers in {options.threads} processes, {xor_time:.0f} s", flush=True)

    # Table and verdict
    unit = before.dbu * before.dbu
    rows, changed, forbidden = [], [], []
    for key in keys:
        name = names.get(key, "unnamed")
        layer, _, purpose = name.partition(".")
        area, extent, polygons, labels = results[key]
        differs = polygons > 0 or labels > 0
        allowed = layer in CHANGE_LAYERS and purpose in CHANGE_PURPOSES
        status = "unchanged"
        if differs:
            status = "changed" if allowed else "CHANGED, outside the change's layers"
            (changed if allowed else forbidden).append((key, name))
        where = ""
        if extent:
            where = " ".join(f"{value * before.dbu:.2f}" for value in extent)
        rows.append((name, f"{key[0]}/{key[1]}", f"{area * unit:.3f}", str(polygons), str(labels), status, where))
    masks = []
    for key, name in changed + forbidden:
        mask = name.partition(".")[0]
        if mask not in masks:
            masks.append(mask)

    lines = [options.title, "",
             f"Before: {options.before}",
             f"After:  {options.after}",
             f"XOR of every GDS layer and datatype with the result of the flat layouts, worked out in deep mode in "
             f"{options.threads} processes in {xor_time:.0f} s. Labels count as changed where one is added, removed or "
             f"moved, or where a label of the top cell changes its text.",
             f"The change may alter {', '.join(CHANGE_LAYERS)} ({', '.join(CHANGE_PURPOSES)}) only.", ""]
    headings = ("Layer", "GDS", "XOR area um2", "XOR polygons", "Labels", "Status", "Extent of the XOR um (x0 y0 x1 y1)")
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    for row in [headings] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"Masks that change: {', '.join(masks) if masks else 'none'}")
    lines.append("Layers outside the change's set that change: "
                 + (", ".join(f"{name} ({key[0]}/{key[1]})" for key, name in forbidden) if forbidden else "none"))
    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"mask list: {line}" if line else "mask list:")
    print(f"mask list: wrote {options.output} in {time.time() - start:.0f} s", flush=True)
    if forbidden:
        fail(f"{len(forbidden)} layers outside {', '.join(CHANGE_LAYERS)} change")
    print("mask list: PASS", flush=True)


if __name__ == "__main__":
    main()
