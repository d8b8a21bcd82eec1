#!/usr/bin/env python3
# Start cells that the change removed or replaced

import argparse
import re
import sys


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"eco except: FAIL no COMPONENTS section in {path}")
        sys.exit(1)
    cells = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    if len(cells) != int(section.group(1)):
        print(f"eco except: FAIL {path} declares {section.group(1)} components and lists {len(cells)}")
        sys.exit(1)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the release")
    parser.add_argument("final", help="DEF after the change")
    parser.add_argument("--removed", required=True, help="gates that the change removed, one a line")
    parser.add_argument("--fillers", required=True, help="file for the filler cells whose sites the change took")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    planned = set(open(args.removed).read().split())
    gates = []
    fillers = []
    for name, (master, place) in sorted(start.items()):
        if final.get(name) == (master, place):
            continue
        if "__fill_" in master:
            fillers.append(name)
        elif name in planned:
            gates.append(name)
        else:
            print(f"eco except: FAIL start cell {name} ({master}) was moved, resized or removed")
            sys.exit(1)
    missing = planned - set(gates)
    if missing:
        print(f"eco except: FAIL {len(missing)} gates to remove are still in the final DEF, first {sorted(missing)[0]}")
        sys.exit(1)
    added = [name for name in final if name not in start]
    with open(args.fillers, "w") as handle:
        handle.write("".join(name + "\n" for name in fillers))
    # The placement keep does not count filler cells, and an entry that matches no change fails, so the
    # list names the removed gates alone.
    print(f"# {len(gates)} gates of the changed cones removed, {len(fillers)} filler cells taken "
          f"({args.fillers}), {len(added)} cells added with the new fillers")
    print("except = [")
    for name in gates:
        print(f'    "{name}",')
    print("]")


if __name__ == "__main__":
    main()
