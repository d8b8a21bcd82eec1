#!/usr/bin/env python3
# Decap fill capacitance

import argparse
import bisect
import collections
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

SIZES = [12, 8, 6, 4, 3]
CELL = "sky130_fd_sc_hd__decap_{}"
PORTS = ["VGND", "VNB", "VPB", "VPWR"]
PAIRING_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
HIT_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
BIAS = 1.8
TEMPERATURE = 25
FREQUENCY = 1e6
SANE_RANGE = (1e-15, 1e-12)
EPSILON_OXIDE = 3.9 * 8.8541878128e-12
SIMULATION_TIMEOUT = 900


def fail(text):
    print(f"decap capacitance: FAIL {text}")
    sys.exit(1)


def progress(text):
    print(f"decap capacitance: {text}", flush=True)


def read_text(path, what):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error}")


# Cut each decap subcircuit out of the SPICE view
def decap_subcircuits(spice_path):
    text = read_text(spice_path, "SPICE view")
    cells = {}
    for size in SIZES:
        name = CELL.format(size)
        match = re.search(rf"^\.subckt\s+{name}\s+(.*?)\n(.*?)^\.ends\b.*?$", text, re.I | re.M | re.S)
        if not match:
            fail(f"no subcircuit {name} in {spice_path}")
        ports = match.group(1).split()
        if ports != PORTS:
            fail(f"{name} in {spice_path} has the ports {' '.join(ports)}, not {' '.join(PORTS)}")
        devices = []
        for line in match.group(2).splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            values = dict(field.split("=", 1) for field in fields[6:] if "=" in field)
            if len(fields) < 6 or not fields[0].upper().startswith("X") or "w" not in values or "l" not in values:
                fail(f"unparsed line in {name} of {spice_path}: {line.strip()}")
            devices.append((fields[5], spice_number(values["w"]), spice_number(values["l"])))
        if not devices:
            fail(f"no transistor in {name} of {spice_path}")
        cells[size] = (match.group(0), devices)
    return cells


def spice_number(text):
    scales = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
    match = re.fullmatch(r"([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpf])?", text.lower())
    if not match:
        fail(f"unparsed number {text}")
    return float(match.group(1)) * scales.get(match.group(2), 1.0)


# Oxide thickness of a transistor model at the corner, from its model card
def oxide_thickness(models_path, corner, model):
    folder = os.path.normpath(os.path.join(os.path.dirname(models_path), "..", "..", "libs.ref", "sky130_fd_pr",
                                           "spice"))
    for suffix in ("pm3", "corner"):
        path = os.path.join(folder, f"{model}__{corner}.{suffix}.spice")
        if os.path.isfile(path):
            break
    else:
        fail(f"no model card of {model} at {corner} in {folder}")
    text = read_text(path, "model card")
    values = set(re.findall(r"^\+\s*toxe\s*=\s*\{?\s*(\d+\.?\d*(?:[eE][-+]?\d+)?)", text, re.M))
    if not values:
        fail(f"no toxe in {path}")
    thicknesses = {float(value) for value in values}
    if len(thicknesses) != 1:
        fail(f"{path} gives several toxe values: {sorted(thicknesses)}")
    return thicknesses.pop()


# Write one deck with every cell on a supply of its own, and run it
def simulate(cells, models_path, corner, ngspice, work):
    folder = tempfile.mkdtemp(prefix="decap_", dir=work)
    deck = [f"* Decap cells between VPWR and VGND at {BIAS} V",
            f'.lib "{models_path}" {corner}']
    for size in SIZES:
        deck.append(cells[size][0])
    deck.append(f".temp {TEMPERATURE}")
    for size in SIZES:
        deck.append(f"Xdecap_{size} 0 0 vpwr_{size} vpwr_{size} {CELL.format(size)}")
        deck.append(f"Vdecap_{size} vpwr_{size} 0 DC {BIAS} AC 1")
    deck += [".control", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    for size in SIZES:
        deck.append(f"let c_decap_{size} = -imag(i(vdecap_{size})) / (2 * pi * {FREQUENCY:g})")
        deck.append(f"print c_decap_{size}")
    deck += [".endc", ".end", ""]
    with open(os.path.join(folder, "decap.cir"), "w") as stream:
        stream.write("\n".join(deck))

    # The kit's models need HSPICE compatibility, which ngspice reads only from an init file
    with open(os.path.join(folder, ".spiceinit"), "w") as stream:
        stream.write("set ngbehavior=hsa\nset ng_nomodcheck\n")

    progress(f"ngspice on {len(SIZES)} cells in {folder}")
    log_path = os.path.join(folder, "decap.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run([ngspice, "-b", "decap.cir"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
    except subprocess.TimeoutExpired:
        fail(f"ngspice did not finish in {SIMULATION_TIMEOUT} s ({log_path})")
    except OSError as error:
        fail(f"cannot run ngspice {ngspice}: {error}")
    output = read_text(log_path, "ngspice log")
    if result.returncode != 0:
        fail(f"ngspice ended with exit {result.returncode} ({log_path})")
    errors = [line for line in output.splitlines() if re.match(r"\s*(error|fatal)", line, re.I)]
    if errors:
        fail(f"ngspice reported {errors[0].strip()} ({log_path})")

    # Read each capacitance back
    capacitance = {}
    for size in SIZES:
        found = re.findall(rf"^c_decap_{size}\s*=\s*(\S+)\s*$", output, re.M)
        if len(found) != 1:
            fail(f"no single result for decap_{size} in {log_path}")
        try:
            value = float(found[0])
        except ValueError:
            fail(f"unparsed result for decap_{size} in {log_path}: {found[0]}")
        if not SANE_RANGE[0] <= value <= SANE_RANGE[1]:
            fail(f"decap_{size} measures {value * 1e15:.3g} fF, outside {SANE_RANGE[0] * 1e15:g} to "
                 f"{SANE_RANGE[1] * 1e15:g} fF ({log_path})")
        capacitance[size] = value

    # Widths and lengths are in units of the scale that the kit's models set
    scale = re.search(r"Scale is set to (\S+)", output)
    shutil.rmtree(folder)
    return capacitance, float(scale.group(1)) if scale else 1.0


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [" ".join(statement.split()) for statement in match.group(1).split(";") if statement.strip()]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# Decap cells, SRAM rows and standard-cell rows of the layout
def read_layout(def_path, lef_paths):
    text = read_text(def_path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {def_path}")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        fail(f"no DIEAREA rectangle in {def_path}")
    die_bottom, die_top = int(die.group(2)) / scale, int(die.group(4)) / scale
    components = def_statements(text, "COMPONENTS")
    if components is None:
        fail(f"no COMPONENTS section in {def_path}")
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        fail(f"no ROW in {def_path}")

    # Sort the placed cells
    placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    decaps = []
    others = 0
    srams = {PAIRING_SRAM: [], HIT_SRAM: []}
    for statement in components:
        if not statement.startswith("- "):
            fail(f"unparsed component in {def_path}: {statement[:80]}")
        name, master = statement.split()[1:3]
        size = re.fullmatch(r"sky130_fd_sc_hd__decap_(\d+)", master)
        if not (name.startswith("DECAP_") or master in srams or size):
            continue
        match = placement.match(statement)
        if not match:
            fail(f"{name} ({master}) is not placed in {def_path}")
        x, y, orient = int(match.group(3)) / scale, int(match.group(4)) / scale, match.group(5)
        if master in srams:
            srams[master].append((x, y, orient))
        elif not name.startswith("DECAP_"):
            others += 1
        elif not size or int(size.group(1)) not in SIZES:
            fail(f"{name} in {def_path} is a {master}, not a decap cell of the fill")
        else:
            decaps.append((int(size.group(1)), x, y, name))
    if not decaps:
        fail(f"no DECAP_ cell in {def_path}")

    # Find the bottom and top of each SRAM row
    sizes = macro_sizes(lef_paths)
    spans = {}
    for master, places in srams.items():
        if not places:
            fail(f"no {master} in {def_path}")
        if master not in sizes:
            fail(f"no SIZE of {master} in the LEF files {' '.join(lef_paths) or '(none given)'}")
        width, height = sizes[master]
        bottoms, tops = [], []
        for x, y, orient in places:
            bottoms.append(y)
            tops.append(y + (width if orient in ("E", "W", "FE", "FW") else height))
        spans[master] = (min(bottoms), max(tops))

    row_heights = sorted({int(y) for _, y, _, _, _, _ in rows})
    steps = [upper - lower for lower, upper in zip(row_heights, row_heights[1:])]
    if not steps:
        fail(f"a single row height in {def_path}, so the row pitch cannot be found")
    pitch = min(steps) / scale
    row_list = []
    segments = collections.defaultdict(list)
    site_widths = set()
    for x, y, count_x, count_y, step_x, step_y in rows:
        if int(count_y) != 1:
            fail(f"a ROW at y {int(y) / scale} of {def_path} spans {count_y} rows")
        width = int(count_x) * int(step_x)
        row_list.append((int(y) / scale, width / scale * pitch))
        segments[int(y) / scale].append((int(x) / scale, (int(x) + width) / scale))
        site_widths.add(int(step_x) / scale)
    if len(site_widths) != 1:
        fail(f"rows of several site widths in {def_path}: {sorted(site_widths)}")
    check_fill(decaps, segments, site_widths.pop(), def_path)
    return decaps, others, spans, pitch, row_list, (die_bottom, die_top)


# Count every decap once, and only where a row lies
# Cells off the rows or on top of each other would still add to the sum, so the figure would be wrong.
def check_fill(decaps, segments, site_width, def_path):
    for row in segments.values():
        row.sort()
    off_rows = []
    by_row = collections.defaultdict(list)
    for size, x, y, name in decaps:
        right = x + size * site_width
        row = segments.get(y, [])
        index = bisect.bisect_right(row, (x, float("inf"))) - 1
        if index < 0 or right > row[index][1] + 1e-6:
            off_rows.append(name)
        by_row[y].append((x, right, name))
    overlaps = []
    for cells in by_row.values():
        cells.sort()
        for (_, right, name), (left, _, other) in zip(cells, cells[1:]):
            if left < right - 1e-6:
                overlaps.append(f"{name} and {other}")
    if off_rows or overlaps:
        example = f"{off_rows[0]} off the rows" if off_rows else f"{overlaps[0]} overlap"
        fail(f"{len(off_rows)} DECAP_ cells lie off the rows and {len(overlaps)} pairs overlap in {def_path}, "
             f"for example {example}")


def main():
    parser = argparse.ArgumentParser()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), os.environ.get("PDK", "sky130A"))
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the SRAM macros, once a file")
    parser.add_argument("--spice", default=os.path.join(kit, "libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice"))
    parser.add_argument("--models", default=os.path.join(kit, "libs.tech/ngspice/sky130.lib.spice"))
    parser.add_argument("--corner", default="tt")
    parser.add_argument("--ngspice", default=shutil.which("ngspice") or "ngspice")
    parser.add_argument("--work", required=True, help="folder for the simulation deck")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start = time.monotonic()

    for path, what in [(args.def_path, "DEF"), (args.spice, "SPICE view"), (args.models, "model library")] + \
            [(path, "LEF") for path in args.lef]:
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    if not shutil.which(args.ngspice):
        fail(f"no ngspice at {args.ngspice}")
    os.makedirs(args.work, exist_ok=True)

    cells = decap_subcircuits(args.spice)
    progress(f"{len(cells)} decap cells read from {args.spice}")

    progress(f"reading {args.def_path}")
    decaps, others, spans, pitch, rows, die = read_layout(args.def_path, args.lef)
    progress(f"{len(decaps)} DECAP_ cells and {len(rows)} rows read")

    capacitance, scale = simulate(cells, args.models, args.corner, args.ngspice, args.work)

    # Estimate each cell from its gate area
    estimate = {}
    thickness = {}
    for size in SIZES:
        total = 0.0
        for model, width, length in cells[size][1]:
            if model not in thickness:
                thickness[model] = oxide_thickness(args.models, args.corner, model)
            total += EPSILON_OXIDE / thickness[model] * width * length * scale ** 2
        estimate[size] = total

    # Split the layout into regions at the SRAM edges
    pairing_bottom, pairing_top = spans[PAIRING_SRAM]
    hit_bottom, hit_top = spans[HIT_SRAM]
    if not pairing_top <= hit_bottom:
        fail(f"the pairing SRAMs ({pairing_bottom:.2f} to {pairing_top:.2f} um) do not lie below the hit-buffer "
             f"SRAMs ({hit_bottom:.2f} to {hit_top:.2f} um)")
    edges = [pairing_bottom, pairing_top, hit_bottom, hit_top]
    names = ["south strip", "pairing row", "middle channel", "hit-buffer row", "north region"]
    bounds = list(zip([die[0]] + edges, edges + [die[1]]))

    # Place cells and rows by their middle
    def region(y):
        middle = y + pitch / 2
        return sum(middle >= edge for edge in edges)

    by_size = {size: 0 for size in SIZES}
    by_region = [{size: 0 for size in SIZES} for _ in names]
    for size, _, y, _ in decaps:
        by_size[size] += 1
        by_region[region(y)][size] += 1
    row_area = [0.0] * len(names)
    for y, area in rows:
        row_area[region(y)] += area

    lines = [f"Decap fill of {args.def_path}",
             f"Cells measured with ngspice from {args.spice}, models {args.models} ({args.corner}), "
             f"{BIAS:.2f} V DC, {TEMPERATURE} C, AC at {FREQUENCY / 1e6:g} MHz, C = Im(I) / (2 pi f V)",
             f"Gate-area estimate with eps_ox / toxe: " +
             ", ".join(f"{model} {value * 1e9:.3f} nm" for model, value in sorted(thickness.items())),
             "",
             f"{'Cell':<10} {'Count':>8} {'Simulated (fF)':>15} {'Gate area (fF)':>15} {'Total (pF)':>11}"]
    for size in SIZES:
        lines.append(f"{'decap_' + str(size):<10} {by_size[size]:>8} {capacitance[size] * 1e15:>15.2f} "
                     f"{estimate[size] * 1e15:>15.2f} {by_size[size] * capacitance[size] * 1e12:>11.1f}")
    total = sum(by_size[size] * capacitance[size] for size in SIZES)
    lines += [f"{'All':<10} {len(decaps):>8} {'':>15} {'':>15} {total * 1e12:>11.1f}", ""]

    lines.append(f"{'Region':<15} {'y from (um)':>12} {'y to (um)':>10} {'Cells':>8} {'Total (pF)':>11} "
                 f"{'Rows (mm2)':>11} {'pF per mm2':>11}")
    for index, name in enumerate(names):
        lower, upper = bounds[index]
        span = f"{lower:>12.2f} {upper:>10.2f}"
        region_total = sum(count * capacitance[size] for size, count in by_region[index].items())
        area = row_area[index] * 1e-6
        density = f"{region_total * 1e12 / area:.1f}" if area else "no rows"
        lines.append(f"{name:<15} {span} {sum(by_region[index].values()):>8} {region_total * 1e12:>11.1f} "
                     f"{area:>11.4f} {density:>11}")
    lines.append(f"{'All':<15} {'':>23} {len(decaps):>8} {total * 1e12:>11.1f} {sum(row_area) * 1e-6:>11.4f} "
                 f"{total * 1e12 / (sum(row_area) * 1e-6):>11.1f}")
    lines += ["", f"Total decoupling capacitance of the fill: {total * 1e9:.3f} nF"]
    if others:
        lines.append(f"Decap cells outside the fill (not named DECAP_), not counted: {others}")

    table = "\n".join(lines) + "\n"
    print(table, end="")
    try:
        with open(args.report, "w") as stream:
            stream.write(table)
    except OSError as error:
        fail(f"cannot write {args.report}: {error}")
    progress(f"{total * 1e9:.3f} nF in {len(decaps)} cells, report {args.report} "
             f"({time.monotonic() - start:.0f} s)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"stopped on {type(error).__name__}: {error}")
