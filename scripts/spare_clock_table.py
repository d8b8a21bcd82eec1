"""Spare group clock branches at both corners"""

import argparse
import sys


def fail(text):
    print(f"spare clock: FAIL {text}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as infile:
            lines = infile.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    table = {"branches": {}, "groups": {}, "reaches": []}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if fields[0] in ("corner", "layout") and len(fields) == 2:
                table[fields[0]] = fields[1]
            elif fields[0] == "limit" and len(fields) == 2:
                table["limit"] = float(fields[1])
            elif fields[0] == "branch" and len(fields) == 8:
                table["branches"][fields[1]] = {
                    "driver": fields[2],
                    "before": float(fields[4]),
                    "loaded": float(fields[5]),
                    "worst_pin": fields[7],
                }
            elif fields[0] == "group" and len(fields) == 3:
                table["groups"][fields[1]] = fields[2]
            elif fields[0] == "reach" and len(fields) == 4:
                table["reaches"].append((fields[1], fields[2], float(fields[3])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "limit", "layout"):
        if key not in table:
            fail(f"{path} has no {key} line")
    for group, net, _ in table["reaches"]:
        if group not in table["groups"] or net not in table["branches"]:
            fail(f"{path} gives a reach of group {group} to {net} that it does not list")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="one table a corner, as the clock reach check writes them")
    parser.add_argument("--output", help="also write the final table here")
    args = parser.parse_args()

    # Read and compare the corners
    tables = [read_table(path) for path in args.tables]
    first = tables[0]
    for table in tables[1:]:
        if table["layout"] != first["layout"]:
            fail(f"the tables are of different layouts ({first['layout']}, {table['layout']})")
        if table["groups"] != first["groups"] or sorted(table["reaches"]) != sorted(first["reaches"]):
            fail(f"the {first['corner']} and {table['corner']} tables list other groups or branches")
    if not first["groups"]:
        fail("no spare groups in the tables")
    corners = [table["corner"] for table in tables]
    print(f"spare clock: {len(first['groups'])} groups of {first['layout']}")
    print("spare clock: limits " + ", ".join(f"{table['limit']:.3f} ns at {table['corner']}" for table in tables))

    # Pick the nearest branch inside every limit
    # A group without one is shown with its nearest branch and the corners at which that branch misses.
    reaches = {}
    for group, net, distance in first["reaches"]:
        reaches.setdefault(group, []).append((distance, net))
    rows = []
    failed = 0
    for group in sorted(first["groups"]):
        candidates = sorted(reaches.get(group, []))
        inside = [item for item in candidates
                  if all(table["branches"][item[1]]["loaded"] <= table["limit"] for table in tables)]
        if inside:
            distance, net = inside[0]
            verdict = "PASS"
        elif candidates:
            distance, net = candidates[0]
            missed = [table["corner"] for table in tables if table["branches"][net]["loaded"] > table["limit"]]
            verdict = f"FAIL none of {len(candidates)} branches within reach keeps the limits, the nearest misses at "
            verdict += " and ".join(missed)
            failed += 1
        else:
            rows.append([group, "-", "-", "-"] + ["-"] * len(tables) + ["FAIL no clk_core branch within reach"])
            failed += 1
            continue
        slews = [f"{table['branches'][net]['loaded']:.3f}" for table in tables]
        rows.append([group, net, first["branches"][net]["driver"], f"{distance:.0f}"] + slews + [verdict])

    # Print the final table
    rows.insert(0, ["group", "branch", "driver", "um"] + [f"{corner} ns" for corner in corners] + ["verdict"])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    text = ["  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[-1] for row in rows]
    for line in text:
        print(line)
    if args.output:
        with open(args.output, "w") as outfile:
            outfile.write("\n".join(text) + "\n")
    rows.pop(0)
    print(f"spare clock: {len(rows) - failed} of {len(rows)} groups have a clk_core branch inside every limit")
    if failed:
        print(f"spare clock: FAIL {failed} groups without a branch inside every limit")
        sys.exit(1)
    print("spare clock: pass")


if __name__ == "__main__":
    main()
