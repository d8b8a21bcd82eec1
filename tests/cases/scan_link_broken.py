#!/usr/bin/env python3
# Netlist with one scan chain link broken

import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "SCD"

# Tie the pin low on the scan flop halfway down the netlist
# SCD cuts the chain, which the trace sees. SCE leaves the wiring whole, so only the shift shows it.
text = open(netlist).read()
flops = list(re.finditer(r"sky130_fd_sc_hd__se?df\w+_\d+\s+(\\\S+|\S+)\s*\([^;]*?\.(" + pin + r")\(([^()]*)\)", text))
if not flops:
    sys.exit(f"case: no scan flop with pin {pin} in {netlist}")
flop = flops[len(flops) // 2]
text = text[:flop.start(3)] + "1'b0" + text[flop.end(3):]
open(copy, "w").write(text)
print(f"case: {pin} of {flop.group(1)} tied low in {copy}")
