#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict

from spare_list import read_used

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--plusargs", help="file for the chain lengths as simulator plusargs")
parser.add_argument("--used", help="tab-separated list of the spares that a change has taken")
arguments = parser.parse_args()
used = read_used(arguments.used, "scan chains") if arguments.used else {}

# Buffers and inverters that may sit on a chain's links
REPEATER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"__se?df\w+_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def net_name(text):
    return text.strip()


# Read the netlist
print(f"scan chains: reading {arguments.netlist}", flush=True)
with open(arguments.netlist) as handle:
    text = re.sub(r"//[^\n]*", "", handle.read())
start = text.find("module ")
body = text[text.find(";", start) + 1:text.rfind("endmodule")]

loads = defaultdict(list)
drivers = {}
cells = {}
aliases = defaultdict(list)
for statement in body.split(";"):
    match = ASSIGN.match(statement)
    if match:
        target, source = net_name(match.group(1)), net_name(match.group(2))
        aliases[source].append(target)
        continue
    match = INSTANCE.match(statement)
    if not match or match.group(1) in ("input", "output", "wire", "inout"):
        continue
    cell, name, connections = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if not net:
            continue
        if pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
flops = [name for name, (cell, pins) in cells.items() if SCAN_FLOP.search(cell)]
spares = [name for name in flops if name.startswith("spare_")]
print(f"scan chains: {len(cells)} instances, {len(flops) - len(spares)} scan flops and {len(spares)} spare flops",
      flush=True)


# Nets reached from a net through repeaters, each with its inversion
def reach(net):
    reached = {net: 0}
    waiting = [net]
    while waiting:
        current = waiting.pop()
        following = [(target, 0) for target in aliases.get(current, [])]
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin != "A":
                continue
            if REPEATER.search(cell) and pins.get("X"):
                following.append((pins["X"], 0))
            elif INVERTER.search(cell) and pins.get("Y"):
                following.append((pins["Y"], 1))
        for target, inverts in following:
            if target not in reached:
                reached[target] = reached[current] ^ inverts
                waiting.append(target)
    return reached


# Follow each chain from scan_in to scan_out
failures = 0
chained = {}
lengths = []
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    port_out = f"scan_out[{chain}]"
    members = []
    inversion = 0
    ended = False
    while True:
        reached = reach(net)
        following = []
        for target, inverts in reached.items():
            for name, pin in loads.get(target, []):
                if pin == "SCD" and name in cells and SCAN_FLOP.search(cells[name][0]):
                    following.append((name, inverts))
        if len(following) > 1:
            print(f"scan chains: FAIL chain {chain} forks after {len(members)} flops into "
                  + ", ".join(name for name, _ in following[:4]))
            break
        if not following:
            if port_out in reached:
                inversion ^= reached[port_out]
                ended = True
            break
        name, inverts = following[0]
        if name in chained:
            print(f"scan chains: FAIL chain {chain} meets {name} of chain {chained[name]} again")
            break
        chained[name] = chain
        members.append(name)
        inversion ^= inverts
        net = cells[name][1].get("Q", "")
        if not net:
            break
    if not ended:
        failures += 1
        last = members[-1] if members else f"scan_in[{chain}]"
        print(f"scan chains: FAIL chain {chain} stops after {len(members)} flops at {last}, "
              f"short of {port_out}")
        lengths.append((chain, len(members), inversion))
        continue
    lengths.append((chain, len(members), inversion))
    print(f"scan chains: chain {chain} holds {len(members)} flops"
          + (", inverted" if inversion else ""), flush=True)

# Every scan flop on a chain
loose = [name for name in flops if name not in chained and name not in spares]
if loose:
    failures += 1
    print(f"scan chains: FAIL {len(loose)} scan flops are on no chain, such as {loose[0]}")

# Spare flops off every chain, each clocked by its group's tie cell
# A spare's clock pin must sit on the tie cell's low output and nothing else may drive that net, so that
# the flop is on no clock tree until a later change feeds it.
stitched = [name for name in spares if name in chained]
for name in stitched[:5]:
    print(f"scan chains: FAIL spare flop {name} is on chain {chained[name]}")
if stitched:
    failures += 1
    print(f"scan chains: FAIL spare flops on a chain: {len(stitched)}")
# A spare flop that a change took is clocked by a design clock, but stays off the chains.
unclocked = []
for name in spares:
    group = name.rsplit("_", 2)[0]
    if name in used:
        net = cells[name][1].get("CLK", "")
        if not net or net.startswith(group):
            unclocked.append((name, net))
        continue
    tie = cells.get(f"{group}_tie_0", (None, {}))[1]
    net = cells[name][1].get("CLK", "")
    low = f"{group}_low"
    if net != low or tie.get("LO") != low or low in drivers:
        unclocked.append((name, net))
for name, net in unclocked[:5]:
    if name in used:
        print(f"scan chains: FAIL used spare flop {name} has its clock on {net or 'no net'}, not a clock")
    else:
        print(f"scan chains: FAIL spare flop {name} has its clock on {net or 'no net'}, not its group's tie cell")
if unclocked:
    failures += 1
    print(f"scan chains: FAIL spare flops not clocked by their tie cell: {len(unclocked)}")
taken = [name for name in spares if name in used]
if spares and not stitched and not unclocked:
    print(f"scan chains: {len(spares)} spare flops on no chain, each clock pin on its group's tie cell"
          + (f" but the {len(taken)} that the change uses" if taken else ""))

# Lengths for the simulation
if arguments.plusargs:
    with open(arguments.plusargs, "w") as handle:
        for chain, length, inversion in lengths:
            handle.write(f"+chain_length_{chain}={length}\n+chain_invert_{chain}={inversion}\n")
if failures:
    print(f"scan chains: {failures} failures")
    sys.exit(1)
print(f"scan chains: {arguments.chains} chains, {len(chained)} flops, longest "
      f"{max(length for _, length, _ in lengths)}")
