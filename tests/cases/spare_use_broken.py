#!/usr/bin/env python3
# Netlist and used-spare list of a metal-only change, good or with one fault

import re
import sys

CASES = {
    "used": "a north spare buf_2 put in front of one design input, and listed",
    "unlisted": "the same buffer left out of the list",
    "rewired": "the listed buffer, and an unused spare inverter of its group with its input on a design net",
    "listed_tied": "the netlist as it is, with a spare listed as used that is still on its ties",
    "wrong_master": "the listed buffer, with the list giving it another master",
}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)

if len(sys.argv) not in (5, 6) or sys.argv[1] not in CASES:
    sys.exit("usage: spare_use_broken.py CASE NETLIST BAD_NETLIST BAD_LIST [USED_LIST] (cases: "
             + ", ".join(CASES) + ")")
case, good, bad, bad_list = sys.argv[1:5]
text = open(good).read()

# Rows of the change's own list, kept so that the edit below is the only fault
rows = []
if len(sys.argv) == 6:
    rows = [line for line in open(sys.argv[5]).read().splitlines()
            if line.strip() and not line.startswith("#") and not line.lower().startswith("instance")]
statements = {match.group(2): match for match in STATEMENT.finditer(text)}


def pin(name, pin_name):
    found = re.search(r"\." + pin_name + r"\(\s*(.*?)\s*\)", statements[name].group(3))
    return found.group(1) if found else None


def ref(net):
    return net + " " if net.startswith("\\") else net


def edit(name, change):
    global text
    match = re.search(r"^(\s*\w+\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", text, re.S | re.M)
    text = text[:match.start(2)] + change(match.group(2)) + text[match.end(2):]


# Pick a north group, one with four flops, whose buffer and first inverter are still tied
groups = [name.rsplit("_", 2)[0] for name in sorted(statements) if re.match(r"spare_\d{2}_flop_3$", name)]
groups = [group for group in groups
          if all(name in statements and pin(name, "A") == f"{group}_low"
                 for name in (f"{group}_buf_0", f"{group}_inv_0"))]
if not groups:
    sys.exit(f"case: no group with four spare flops and a tied buf_0 and inv_0 in {good}")
group = groups[len(groups) // 2]
spare = f"{group}_buf_0"
inverter = f"{group}_inv_0"

# Put the spare buffer in front of the A input of a design inverter
if case != "listed_tied":
    target = next((name for name, match in statements.items()
                   if match.group(1).startswith("sky130_fd_sc_hd__inv_") and not name.startswith("spare_")
                   and pin(name, "A") and not pin(name, "A").startswith("spare_")), None)
    if target is None:
        sys.exit(f"case: no design inverter in {good}")
    source = pin(target, "A")
    buffered = f"{group}_eco_buffered"
    edit(target, lambda pins: re.sub(r"\.A\(\s*" + re.escape(source) + r"\s*\)", f".A({buffered})", pins))
    edit(spare, lambda pins: f".A({ref(source)}),\n    .X({buffered})")
    text = re.sub(r"^(\s*wire\s)", f" wire {buffered};\n\\1", text, count=1, flags=re.M)
    print(f"case: {spare} drives {target}/A from {source}")
    master = "sky130_fd_sc_hd__inv_2" if case == "wrong_master" else "sky130_fd_sc_hd__buf_2"
    if case != "unlisted":
        rows.append(f"{spare}\t{master}\t{group[-2:]}\tbuffer_{target}")
else:
    rows.append(f"{spare}\tsky130_fd_sc_hd__buf_2\t{group[-2:]}\tbuffer_unconnected")

# Move an unused inverter of the same group onto a design net
if case == "rewired":
    design_net = pin(next(name for name, match in statements.items()
                          if match.group(1).startswith("sky130_fd_sc_hd__nand2_") and not name.startswith("spare_")), "A")
    edit(inverter, lambda pins: re.sub(r"\.A\(\s*\S+?\s*\)", f".A({ref(design_net)})", pins))
    print(f"case: {inverter} input moved to {design_net}")

open(bad, "w").write(text)
open(bad_list, "w").write("instance\tmaster\tgroup\tgate\n" + "".join(row + "\n" for row in rows))
print(f"case: {CASES[case]}: wrote {bad} and {bad_list}")
