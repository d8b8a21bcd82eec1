#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "tdc_evb"
TIMED_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
LIBERTY_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
GROUPS = ["hit_in", "hit_out", "trigger_in", "stream_in", "stream_out", "register_in", "register_out"]
CLOCKS = ["clk_core", "clk_reg"]
LIMIT = 0.020

failures = []


def fail(text):
    failures.append(text)
    print(f"check views: FAIL {text}", flush=True)


def note(text):
    print(f"check views: {text}", flush=True)


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if y0 == 0:
        return "south"
    if y1 == height:
        return "north"
    if x0 == 0:
        return "west"
    if x1 == width:
        return "east"
    return "inside"


def along(side, rect):
    x0, y0, x1, y1 = rect
    return x0 + x1 if side in ("south", "north") else y0 + y1


# Abstract
def read_lef(path):
    pins = {}
    size = None
    pin = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            pins[pin]["shapes"].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return size, pins


# Routed DEF, read up to the end of its pins
def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_def(path):
    die = None
    pins = {}
    text = []
    in_pins = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line.strip())
    for entry in " ".join(text).split(" ;"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": []}
        ports = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                ports.append({"layers": [], "place": None})
            elif word == "LAYER":
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                if not ports:
                    ports.append({"layers": [], "place": None})
                ports[-1]["layers"].append((words[index + 1], numbers[:4]))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                ports[-1]["place"] = (x, y, orient)
            index += 1
        for port in ports:
            if port["place"] is None:
                continue
            x, y, orient = port["place"]
            for layer, (ax, ay, bx, by) in port["layers"]:
                corners = [transform(orient, ax, ay), transform(orient, bx, by)]
                xs = [x + point[0] for point in corners]
                ys = [y + point[1] for point in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        pins[name] = pin
    return die, pins


def compare_abstract(views):
    note("abstract against the routed DEF")
    size, lef_pins = read_lef(views / f"{DESIGN}.lef")
    die, def_pins = read_def(views / f"{DESIGN}.def")
    if size is None or die is None:
        fail("no outline in the abstract or no die area in the DEF")
        return
    width, height = die[2] - die[0], die[3] - die[1]
    if die[:2] != (0, 0) or size != (width, height):
        fail(f"outline {size[0] / 1000} x {size[1] / 1000} um in the abstract, DEF die {die}")
    else:
        note(f"outline {width / 1000} x {height / 1000} um in both")
    if set(lef_pins) != set(def_pins):
        fail(f"pins only in the abstract {sorted(set(lef_pins) - set(def_pins))[:6]}, "
             f"only in the DEF {sorted(set(def_pins) - set(lef_pins))[:6]}")
    edges = {"abstract": {}, "DEF": {}}
    moved = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, routed = lef_pins[name], def_pins[name]
        if lef["direction"] != routed["direction"]:
            fail(f"pin {name} is {lef['direction']} in the abstract and {routed['direction']} in the DEF")
        if routed["use"] in ("POWER", "GROUND"):
            continue
        if not lef["shapes"] or not routed["shapes"]:
            fail(f"pin {name} has no shape in the {'abstract' if not lef['shapes'] else 'DEF'}")
            continue
        if sorted(lef["shapes"]) != sorted(routed["shapes"]):
            moved += 1
        for source, pin in (("abstract", lef), ("DEF", routed)):
            layer, rect = pin["shapes"][0]
            side = side_of(rect, width, height)
            edges[source].setdefault(side, []).append((along(side, rect), name))
    for side in sorted(set(edges["abstract"]) | set(edges["DEF"])):
        lef_order = [name for _, name in sorted(edges["abstract"].get(side, []))]
        def_order = [name for _, name in sorted(edges["DEF"].get(side, []))]
        if lef_order == def_order:
            note(f"{side} edge: {len(lef_order)} pins in the same order")
            continue
        first = next((index for index, pair in enumerate(zip(lef_order, def_order)) if pair[0] != pair[1]),
                     min(len(lef_order), len(def_order)))
        fail(f"{side} edge: {len(lef_order)} pins in the abstract, {len(def_order)} in the DEF, "
             f"first difference at place {first + 1}")
    if "inside" in edges["abstract"] or "inside" in edges["DEF"]:
        fail("signal pins off the die edge")
    if moved:
        fail(f"{moved} pins with other shapes in the abstract than in the DEF")
    else:
        note("every signal pin has the same layer and rectangle in both")


# Netlist ports and Liberty pins
def read_ports(path):
    ports = {}
    with open(path) as channel:
        for line in channel:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", line)
            if match:
                direction, left, right, name = match.groups()
                if left is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*sky130_", line):
                break
    return ports


def read_liberty(path):
    pins = {}
    stack = []
    for line in open(path):
        header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if header:
            stack.append(header.groups())
        elif "}" in line and stack:
            stack.pop()
        direction = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if direction and stack and stack[-1][0] == "pin":
            pins[stack[-1][1]] = direction.group(1)
    return pins


def compare_liberty(views):
    ports = read_ports(views / f"{DESIGN}.v")
    note(f"{len(ports)} port bits in the netlist")
    if not ports:
        fail("no ports read from the netlist")
    for corner in LIBERTY_CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        if not path.exists():
            fail(f"no Liberty {path}")
            continue
        pins = read_liberty(path)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
        if missing or extra or turned:
            fail(f"{corner} Liberty: {len(missing)} ports missing {missing[:4]}, {len(extra)} pins extra {extra[:4]}, "
                 f"{len(turned)} with another direction {turned[:4]}")
        else:
            note(f"{corner} Liberty: {len(pins)} pins, names and directions equal the netlist's")
    return ports


# Wrapper with one instance of the block
def write_wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module {DESIGN}_wrapper ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n    ".join(f".{base}({base})" for base in buses)
    lines += [f"  {DESIGN} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


# Timing sessions
SLACK = re.compile(r"views: slack (\S+) (block|model) (\w+) (\d+) ports setup (\S+) (\S+) hold (\S+) (\S+)$")
REFERENCE = re.compile(r"views: reference (\w+) (\S+) (-?[\d.]+) (-?[\d.]+)$")
OTHER = re.compile(r"views: (latency \w+ \S+ \S+|done \S+ (block|model))$")


def run_session(args, corner, side, wrapper, reference):
    log = Path(args.out) / f"{side}_{corner}.log"
    environment = dict(os.environ, VIEWS_DIR=str(args.views), CORNER=corner, SIDE=side,
                       SETUP_DIR=args.setup, WRAPPER=str(wrapper), REFERENCE=reference)
    note(f"timing the {side} at {corner} ({log})")
    with open(log, "w") as channel:
        status = subprocess.run([args.pnr, "-threads", str(args.threads), "-exit", "scripts/check_views.tcl"],
                                env=environment, stdout=channel, stderr=subprocess.STDOUT).returncode
    slacks = {}
    references = {}
    done = False
    for line in open(log):
        line = line.rstrip()
        if not line.startswith("views: "):
            continue
        slack = SLACK.match(line)
        found = REFERENCE.match(line)
        if slack and slack.group(1) == corner and slack.group(2) == side:
            slacks[slack.group(3)] = {"setup": (slack.group(5), slack.group(6)),
                                      "hold": (slack.group(7), slack.group(8))}
        elif found:
            references[found.group(1)] = (found.group(2), float(found.group(3)), float(found.group(4)))
        elif OTHER.match(line):
            done = done or line.startswith("views: done")
        else:
            fail(f"{side} at {corner}: unparsed line '{line}'")
    if status != 0 or not done:
        fail(f"{side} at {corner}: the session ended with exit {status}{'' if done else ' before its end'} ({log})")
    return slacks, references


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def compare_timing(args, ports):
    wrapper = Path(args.out) / f"{DESIGN}_wrapper.v"
    write_wrapper(ports, wrapper)
    note(f"wrapper {wrapper}")
    rows = []
    for corner in TIMED_CORNERS:
        block, references = run_session(args, corner, "block", wrapper, "")
        reference = []
        for clock in CLOCKS:
            if clock not in references:
                fail(f"block at {corner}: no budget reference for {clock}")
                continue
            pin, early, late = references[clock]
            note(f"{corner} {clock} budgets refer to {pin}, arrival {early:.3f} to {late:.3f} ns")
            reference += [clock, f"{early:.6f}", f"{late:.6f}"]
        model, _ = run_session(args, corner, "model", wrapper, " ".join(reference))
        for group in GROUPS:
            for check in ("setup", "hold"):
                if group not in block or group not in model:
                    fail(f"{corner} {group}: no {'block' if group not in block else 'model'} timing")
                    rows.append((corner, group, check, "none", "none", "none", "none", "FAIL"))
                    continue
                own, bare = (number(text) for text in block[group][check])
                modelled = number(model[group][check][1])
                if None in (own, bare, modelled):
                    fail(f"{corner} {group} {check}: no path in the {'model' if modelled is None else 'block'}")
                    rows.append((corner, group, check, *block[group][check], model[group][check][1], "none", "FAIL"))
                    continue
                difference = modelled - bare
                verdict = "pass" if abs(difference) <= LIMIT + 1e-9 else "FAIL"
                if verdict == "FAIL":
                    fail(f"{corner} {group} {check}: Liberty {modelled:.3f} ns, block {bare:.3f} ns without "
                         f"the credit, {round(difference * 1000):+d} ps")
                rows.append((corner, group, check, f"{own:.3f}", f"{round((own - bare) * 1000)}", f"{modelled:.3f}",
                             f"{round(difference * 1000):+d}", verdict))
    header = ("Corner", "Group", "Check", "Block ns", "Credit ps", "Liberty ns", "Diff ps", "Verdict")
    widths = [14, 14, 6, 9, 10, 11, 8, 7]
    print("check views: port slack of the block, its reconvergence credit, and the Liberty's slack in a wrapper")
    for row in [header] + rows:
        print("  " + " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed block")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for name in [f"{DESIGN}.lef", f"{DESIGN}.def", f"{DESIGN}.v", f"{DESIGN}.odb", f"{DESIGN}_views.sdc"]:
        if not (args.views / name).exists():
            fail(f"no {name} in {args.views}")
    if failures:
        sys.exit(1)

    compare_abstract(args.views)
    ports = compare_liberty(args.views)
    compare_timing(args, ports)

    if failures:
        print(f"check views: {len(failures)} failures")
        sys.exit(1)
    print("check views: pass")


if __name__ == "__main__":
    main()
