#!/usr/bin/env python3
# Spare cell census of a metal-only change

import argparse
import collections
import re
import sys

from spare_list import SPARE, read_used

# Spare types in the order of the group's make-up
TYPES = ["inv", "buf", "nand2", "nor2", "a21oi", "o21ai", "mux2", "xor2", "flop", "clkbuf", "tie"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?);\s*$", re.M)
PLACEMENT = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def fail(text):
    print(f"spare census: FAIL {text}", flush=True)
    sys.exit(1)


def read_components(path):
    """Master and place of every component of a DEF, and its distance unit."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if not units or start < 0 or end < 0:
        fail(f"{path} has no distance unit or no COMPONENTS section")
    components = {}
    for match in COMPONENT.finditer(text, start, end):
        place = PLACEMENT.search(match.group(3))
        if place:
            components[match.group(1).replace("\\", "")] = (match.group(2), int(place.group(1)),
                                                             int(place.group(2)), place.group(3))
    return components, int(units.group(1))


def read_heights(paths):
    """Height in um of each macro in the LEF files, as placed north up."""
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells that a change used and those left, by region")
    parser.add_argument("--def", dest="def_file", required=True, help="the change's final DEF")
    parser.add_argument("--used", required=True, help="tab-separated list of the spares that the change took")
    parser.add_argument("--lef", action="append", default=[], help="the hit buffers' LEF, for their height")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Spare cells")
    options = parser.parse_args()

    # Components and the north edge of the hit buffers
    # The north region lies above the hit-buffer row, as the floorplan defines it, and a group belongs to the
    # region of its clock buffer.
    print(f"spare census: reading {options.def_file}", flush=True)
    components, units = read_components(options.def_file)
    sizes = read_heights(options.lef)
    hit_top = None
    for name, (master, x, y, orientation) in components.items():
        if re.search(r"u_hit_ram\.u_macro$", name):
            if master not in sizes:
                fail(f"no LEF size for the hit buffer {name} ({master})")
            width, height = sizes[master]
            top = y / units + (width if orientation in ("E", "W", "FE", "FW") else height)
            hit_top = top if hit_top is None else max(hit_top, top)
    if hit_top is None:
        fail(f"no hit buffer (u_hit_ram.u_macro) in {options.def_file}")
    print(f"spare census: north region above y = {hit_top:.2f} um", flush=True)

    # Spare cells by group
    spares = {}
    for name, (master, x, y, orientation) in components.items():
        match = SPARE.match(name)
        if name.startswith("spare_"):
            if not match or match.group(2) not in TYPES:
                fail(f"{name} is no spare_GG_KIND_K name of a known type")
            spares[name] = (match.group(1), match.group(2), master, y / units)
    if not spares:
        fail(f"no spare cells in {options.def_file}")
    reference = {group: y for name, (group, kind, master, y) in spares.items() if kind == "clkbuf"}
    regions = {}
    for name, (group, kind, master, y) in spares.items():
        if group not in reference:
            fail(f"spare group {group} has no clock buffer")
        regions[group] = "north" if reference[group] >= hit_top else "rest"

    # Used spares, each a spare of the DEF with the listed master
    used = read_used(options.used, "spare census")
    for name, row in sorted(used.items()):
        if name not in spares:
            fail(f"{name} is listed as used but is not a spare of {options.def_file}")
        if spares[name][2] != row["master"]:
            fail(f"{name} is listed as a {row['master']} but is a {spares[name][2]}")
        if spares[name][1] == "tie":
            fail(f"{name} is listed as used, but a group's tie cell must keep its ties")
    print(f"spare census: {len(spares)} spare cells in {len(regions)} groups, {len(used)} used", flush=True)

    # Count by type and region
    total = collections.Counter()
    taken = collections.Counter()
    masters = {}
    for name, (group, kind, master, y) in spares.items():
        region = regions[group]
        total[region, kind] += 1
        masters[kind] = master.replace("sky130_fd_sc_hd__", "")
        if name in used:
            taken[region, kind] += 1
    groups = collections.Counter(regions.values())
    groups_taken = collections.Counter(regions[group] for group in {spares[name][0] for name in used})

    # Table in reStructuredText, with the totals below
    headings = ["Type", "Master", "North used", "North left", "Rest used", "Rest left", "Left in all"]
    rows = []
    for kind in TYPES:
        if kind not in masters:
            continue
        rows.append([kind, masters[kind],
                     str(taken["north", kind]), str(total["north", kind] - taken["north", kind]),
                     str(taken["rest", kind]), str(total["rest", kind] - taken["rest", kind]),
                     str(sum(total[region, kind] - taken[region, kind] for region in ("north", "rest")))])
    sums = [sum(int(row[column]) for row in rows if row[0] != "tie") for column in range(2, 7)]
    rows.append(["All but ties", ""] + [str(value) for value in sums])
    rows.append(["Groups", "", str(groups_taken["north"]), str(groups["north"] - groups_taken["north"]),
                 str(groups_taken["rest"]), str(groups["rest"] - groups_taken["rest"]),
                 str(sum(groups.values()) - sum(groups_taken.values()))])
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    lines = [options.title, "", f"Final DEF: {options.def_file}", f"Used spares: {options.used}",
             f"The north region lies above the hit buffers (y = {hit_top:.2f} um). A group counts as used where "
             "any of its cells is used, and a used cell is no longer left. Tie cells are never taken.", "",
             rule, line(headings), rule] + [line(row) for row in rows] + [rule]
    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for text in lines:
        print(f"spare census: {text}" if text else "spare census:")
    print(f"spare census: wrote {options.output}", flush=True)


if __name__ == "__main__":
    main()
