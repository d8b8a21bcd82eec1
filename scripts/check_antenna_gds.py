#!/usr/bin/env python3
# Antenna ratios of the GDS, with the metal and gates inside the macros
#
# The router's antenna check reads a macro only through its LEF, so a net into an SRAM can break the rule
# in the GDS while that check passes. This script runs scripts/antenna_gds.drc on the merged GDS, which sees
# every shape, and fails on any net whose ratio on any layer exceeds the technology LEF's limit.
# It also fails when KLayout fails, when a layer's line is missing from its output, or on a line it cannot read.

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys

LAYERS = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
HEADER = ["layer", "net", "ratio", "limit", "gate_um2", "diffusion_um2", "x_um", "y_um"]


def fail(message):
    print(f"antenna gds: FAIL {message}")
    sys.exit(1)


LABEL_LAYERS = {"met3": (70, 5), "met4": (71, 5)}
# DEF orientations as KLayout's quarter turns and mirror at the x axis (FS mirrors y, FN mirrors x)
ORIENTATIONS = {"N": (0, False), "S": (2, False), "FS": (0, True), "FN": (2, True)}


def read_lef(lef_paths):
    # Size of each macro, and one rectangle of each signal pin on met3 or met4
    sizes = {}
    pins = collections.defaultdict(list)
    for path in lef_paths:
        macro = pin = layer = None
        power = False
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"] and len(fields) > 1:
                    macro = fields[1]
                elif macro and fields[:1] == ["SIZE"]:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[:1] == ["PIN"] and len(fields) > 1:
                    pin, layer, power = fields[1], None, False
                elif pin and fields[:1] == ["USE"] and len(fields) > 1:
                    power = fields[1] in ("POWER", "GROUND")
                elif pin and fields[:1] == ["LAYER"] and len(fields) > 1:
                    layer = fields[1]
                elif pin and fields[:1] == ["RECT"] and layer in LABEL_LAYERS and not power:
                    if not pins[macro] or pins[macro][-1][0] != pin:
                        pins[macro].append((pin, layer, tuple(float(value) for value in fields[1:5])))
                elif pin and fields[:2] == ["END", pin]:
                    pin = None
    if not sizes:
        fail(f"no macro SIZE in {' '.join(lef_paths)}")
    return sizes, pins


def read_macros(def_path, sizes):
    # Macro instances of the DEF, with their outlines in micrometres
    with open(def_path, encoding="utf-8") as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS in {def_path}")
    scale = float(units.group(1))
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master not in sizes:
            continue
        if orient not in ORIENTATIONS:
            fail(f"{def_path}: orientation {orient} of {name}")
        width, height = sizes[master]
        x0, y0 = int(x) / scale, int(y) / scale
        macros.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height, orient))
    if not macros:
        fail(f"no instance of {', '.join(sorted(sizes))} in {def_path}")
    return macros


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of a GDS, macros included")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the report and KLayout's output")
    parser.add_argument("--def", dest="def_path", help="placed DEF, to name the macro instance of each gate")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--jobs", type=int, default=4, help="layers judged side by side, one KLayout process each")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    # Name the macros' pins on a copy of the GDS, so that each net into a macro carries its instance and pin
    gds = args.gds
    macros = []
    if args.def_path:
        import klayout.db as db
        sizes, pins = read_lef(args.lef)
        macros = read_macros(args.def_path, sizes)
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
        count = 0
        for name, master, x0, y0, x1, y1, orient in macros:
            turns, mirror = ORIENTATIONS[orient]
            rotation = db.DTrans(turns, mirror, 0.0, 0.0)
            outline = rotation * db.DBox(0.0, 0.0, *sizes[master])
            place = db.DTrans(x0 - outline.left, y0 - outline.bottom) * rotation
            for pin, layer, (px0, py0, px1, py1) in pins[master]:
                centre = place * db.DPoint((px0 + px1) / 2, (py0 + py1) / 2)
                top.shapes(layout.layer(*LABEL_LAYERS[layer])).insert(
                    db.DText(f"{name}/{pin}", db.DTrans(db.DVector(centre.x, centre.y))))
                count += 1
        if count == 0:
            fail("no macro pin to name")
        gds = os.path.join(args.out, "labelled.gds")
        layout.write(gds)
        print(f"antenna gds: {count} pins of {len(macros)} macros named in {gds}")

    # One KLayout process for each layer, each with the connectivity up to its layer
    deck = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_gds.drc")
    tables = {layer: os.path.join(args.out, f"{layer}.tsv") for layer in LAYERS}

    def judge(layer):
        table = tables[layer]
        log = os.path.join(args.out, f"{layer}.log")
        for stale in (table, table + ".part"):
            if os.path.exists(stale):
                os.remove(stale)
        command = [args.klayout, "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}",
                   "-rd", f"topcell={args.top}", "-rd", f"layer={layer}", "-rd", f"output={os.path.abspath(table)}"]
        with open(log, "w", encoding="utf-8") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
        return layer, log, code, " ".join(command)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(judge, LAYERS))
    print("antenna gds: " + results[0][3])
    for layer, log, code, command in results:
        if code != 0:
            fail(f"KLayout ended with {code} on {layer} (see {log})")
        if not os.path.isfile(tables[layer]):
            fail(f"KLayout wrote no {tables[layer]} (see {log})")

    # Read the nets, one line for each gate shape
    done = {}
    nets = collections.OrderedDict()
    lines = []
    for layer in LAYERS:
        with open(tables[layer], encoding="utf-8") as handle:
            text = handle.read().split("\n")
        if text[0].split("\t") != HEADER:
            fail(f"{tables[layer]}: unexpected header {text[0]!r}")
        lines += [(tables[layer], number, line) for number, line in enumerate(text[1:], 2)]
    for table, number, line in lines:
        if not line:
            continue
        fields = line.split("\t")
        if fields[0] == "#done":
            if len(fields) != 3 or fields[1] not in LAYERS or not fields[2].isdigit():
                fail(f"{table}:{number}: cannot read {line!r}")
            done[fields[1]] = int(fields[2])
            continue
        if len(fields) != len(HEADER) or fields[0] not in LAYERS:
            fail(f"{table}:{number}: cannot read {line!r}")
        try:
            ratio, limit, gate, diffusion, x, y = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{table}:{number}: cannot read {line!r}")
        key = (fields[0], fields[1], round(ratio, 6), round(gate, 6), round(diffusion, 6))
        entry = nets.setdefault(key, {"limit": limit, "points": []})
        entry["points"].append((x, y))
    missing = [layer for layer in LAYERS if layer not in done]
    if missing:
        fail(f"no result for {', '.join(missing)}")

    # Place each net by its gates
    def place(points):
        places = collections.Counter()
        for x, y in points:
            inside = [name for name, master, x0, y0, x1, y1, orient in macros if x0 <= x <= x1 and y0 <= y <= y1]
            places[inside[0] if inside else "standard cells"] += 1
        return ", ".join(f"{name} ({count})" for name, count in places.most_common())

    rows = []
    for (layer, net, ratio, gate, diffusion), entry in nets.items():
        rows.append((ratio / entry["limit"], layer, net, ratio, entry["limit"], gate, diffusion, entry["points"]))
    rows.sort(key=lambda row: -row[0])
    violations = [row for row in rows if row[0] > 1.0]

    report = os.path.join(args.out, "report.txt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write(f"# Antenna ratios of {args.gds}, written by scripts/check_antenna_gds.py\n")
        handle.write("# Nets above half their limit on a layer; gates are placed by the instance they lie in.\n")
        handle.write(f"{'layer':<6} {'ratio':>9} {'limit':>9} {'gate_um2':>9} {'diff_um2':>9}  net, gates\n")
        for share, layer, net, ratio, limit, gate, diffusion, points in rows:
            handle.write(f"{layer:<6} {ratio:>9.1f} {limit:>9.1f} {gate:>9.4f} {diffusion:>9.4f}  "
                         f"{net or '(unnamed)'}, {place(points)}\n")
    print(f"antenna gds: {sum(done.values())} gate shapes on {len(rows)} nets above half a limit, report {report}")
    for share, layer, net, ratio, limit, gate, diffusion, points in rows[:10]:
        print(f"antenna gds: {layer} {ratio:.1f} of {limit:.1f} on {net or '(unnamed)'}, gates in {place(points)}")
    if violations:
        fail(f"{len(violations)} nets over their limit")
    print("antenna gds: PASS every net within the technology LEF's limits on every layer")


if __name__ == "__main__":
    main()
