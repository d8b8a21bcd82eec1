#!/usr/bin/env python3
"""Clock tree power from the sign-off power check's per-instance figures."""

import argparse
import csv
import re
import sys
from collections import defaultdict

DRIVER_PINS = {"X", "GCLK"}


def fail(text):
    print(f"clock power: FAIL {text}")
    sys.exit(1)


# Find the drivers of every clock net in the DEF
def clock_drivers(def_path):
    drivers = {}
    in_nets = False
    statement = []
    try:
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("NETS "):
                    in_nets = True
                    continue
                if line.startswith("END NETS"):
                    break
                if not in_nets:
                    continue
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if "+ USE CLOCK" not in text:
                    continue
                name = text.split()[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if pin in DRIVER_PINS:
                        drivers[inst.replace("\\", "")] = name
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if not in_nets:
        fail(f"{def_path} has no NETS section")
    return drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    args = parser.parse_args()

    drivers = clock_drivers(args.def_file)
    if not drivers:
        fail(f"no driver of a clock net in {args.def_file}")
    print(f"clock power: {len(drivers)} drivers of clock nets in {args.def_file}")

    # Sum their power by cell
    cells = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    found = set()
    try:
        with open(args.instances) as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
            if rows.fieldnames is None or not needed <= set(rows.fieldnames):
                fail(f"{args.instances} lacks the columns {sorted(needed)}")
            for row in rows:
                try:
                    power = [float(row[key]) for key in ("internal_w", "switching_w", "total_w")]
                except (TypeError, ValueError):
                    fail(f"unparsed line in {args.instances}: {row}")
                total += power[2]
                if row["instance"] in drivers:
                    found.add(row["instance"])
                    entry = cells[row["cell"].replace("sky130_fd_sc_hd__", "")]
                    entry[0] += 1
                    for index in range(3):
                        entry[index + 1] += power[index]
    except OSError as error:
        fail(f"cannot read {args.instances}: {error}")
    missing = set(drivers) - found
    if missing:
        fail(f"{len(missing)} clock drivers have no power figure, such as {sorted(missing)[0]}")

    print(f"{'cell':12s} {'count':>6s} {'internal_mw':>12s} {'switching_mw':>13s} {'total_mw':>9s}")
    sums = [0, 0.0, 0.0, 0.0]
    for cell in sorted(cells):
        entry = cells[cell]
        print(f"{cell:12s} {entry[0]:6d} {entry[1] * 1e3:12.3f} {entry[2] * 1e3:13.3f} {entry[3] * 1e3:9.3f}")
        sums = [a + b for a, b in zip(sums, entry)]
    print(f"{'clock trees':12s} {sums[0]:6d} {sums[1] * 1e3:12.3f} {sums[2] * 1e3:13.3f} {sums[3] * 1e3:9.3f}")
    print(f"{'all cells':12s} {'':6s} {'':12s} {'':13s} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
