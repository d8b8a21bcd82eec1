#!/usr/bin/env python3
# Netlist or placed DEF with one spare rule broken

import math
import re
import sys

NETLIST_DEFECTS = {
    "chain": "a spare flop stitched into a scan chain",
    "clock": "a spare flop's clock pin on a design clock net",
    "output": "a spare inverter's output on a net",
    "three_flops": "a four-flop group with its last flop removed",
}
DEF_DEFECTS = {
    "placed": "a spare cell PLACED, not FIXED",
    "halo": "a group moved into an SRAM's halo",
    "keepout": "a north group moved into the keep-out",
    "off_row": "a spare cell moved half a row off the row grid",
    "north_two_flops": "a north group with two flops",
    "too_few": "groups removed down to 69",
    "isolated": "every group within 350 um of one group removed",
    "chain": "a spare flop stitched into a scan chain",
    "clock": "a spare flop's clock pin on a design clock net",
}
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w+_\d+$")

if len(sys.argv) != 4:
    sys.exit("usage: spare_rules_broken.py DEFECT GOOD BAD (netlist defects: "
             f"{', '.join(NETLIST_DEFECTS)}; DEF defects: {', '.join(DEF_DEFECTS)})")
defect, good, bad = sys.argv[1:]
is_def = good.endswith(".def")
defects = DEF_DEFECTS if is_def else NETLIST_DEFECTS
if defect not in defects:
    sys.exit(f"case: no {'DEF' if is_def else 'netlist'} defect {defect}")
text = open(good).read()


def spare_flop(names):
    flops = sorted(name for name in names if re.match(r"spare_\d+_flop_\d+$", name))
    if not flops:
        sys.exit(f"case: no spare flop in {good}")
    return flops[len(flops) // 2]


def group_of(name):
    return name.rsplit("_", 2)[0]


# ---------------------------------------------------------------------------
# Netlist defects
# ---------------------------------------------------------------------------

def netlist_case():
    global text
    statements = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        statements[match.group(2)] = match
    if not any(name.startswith("spare_") for name in statements):
        sys.exit(f"case: no spare cells in {good}")

    def edit(name, change):
        global text
        match = re.search(r"^(\s*\w+\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", text, re.S | re.M)
        text = text[:match.start(2)] + change(match.group(2)) + text[match.end(2):]

    def pin(name, pin_name):
        return re.search(r"\." + pin_name + r"\(\s*(.*?)\s*\)", statements[name].group(3)).group(1)

    def add_wire(net):
        global text
        text = re.sub(r"^(\s*wire\s)", f" wire {net};\n\\1", text, count=1, flags=re.M)

    # A design scan flop fed by another flop, away from the chain ends
    design = [name for name, match in statements.items()
              if SCAN_FLOP.match(match.group(1)) and not name.startswith("spare_")]
    target = next((name for name in design[len(design) // 2:] if "scan_in" not in pin(name, "SCD")), None)
    if target is None:
        sys.exit(f"case: no scan flop fed by another flop in {good}")
    spare = spare_flop(statements)

    if defect == "chain":
        link = pin(target, "SCD")
        edit(target, lambda pins: re.sub(r"\.SCD\([^()]*\)", ".SCD(case_spare_link)", pins))
        edit(spare, lambda pins: re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({link} )", pins)
             + ",\n    .Q(case_spare_link)")
        add_wire("case_spare_link")
        return f"{spare} stitched between {link} and {target.strip()}"
    if defect == "clock":
        clock = pin(target, "CLK")
        edit(spare, lambda pins: re.sub(r"\.CLK\([^()]*\)", lambda _: f".CLK({clock} )", pins))
        return f"clock pin of {spare} moved to {clock}"
    if defect == "output":
        inverter = sorted(name for name in statements if re.match(r"spare_\d+_inv_0$", name))[0]
        edit(inverter, lambda pins: pins + ",\n    .Y(case_spare_out)")
        add_wire("case_spare_out")
        return f"output of {inverter} put on case_spare_out"
    if defect == "three_flops":
        last = sorted(name for name in statements if re.match(r"spare_\d+_flop_3$", name))[0]
        match = statements[last]
        text = text[:match.start()] + text[match.end():]
        return f"{last} removed"


# ---------------------------------------------------------------------------
# DEF defects
# ---------------------------------------------------------------------------

def def_case():
    global text
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        sys.exit(f"case: no COMPONENTS or NETS in {good}")
    components = re.findall(r"^\s*- .*?;\s*$", section.group(2), re.S | re.M)
    nets = re.findall(r"^\s*- .*?;\s*$", nets.group(2), re.S | re.M)
    place = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    cells = {}
    for index, statement in enumerate(components):
        name, master = statement.split()[1:3]
        match = place.search(statement)
        cells[name] = {"index": index, "master": master,
                       "x": int(match.group(2)) if match else None, "y": int(match.group(3)) if match else None}
    spares = {name: cell for name, cell in cells.items() if name.startswith("spare_")}
    if not spares:
        sys.exit(f"case: no spare cells in {good}")
    groups = {}
    for name in spares:
        groups.setdefault(group_of(name), []).append(name)
    rows = sorted({int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+)", text, re.M)})
    pair = 2 * (rows[1] - rows[0])

    def move(name, dx, dy):
        statement = components[cells[name]["index"]]
        match = place.search(statement)
        components[cells[name]["index"]] = (statement[:match.start()] +
            f"+ {match.group(1)} ( {int(match.group(2)) + dx} {int(match.group(3)) + dy} ) {match.group(4)}" +
            statement[match.end():])

    def remove(names):
        names = set(names)
        for name in names:
            components[cells[name]["index"]] = ""
        for index, statement in enumerate(nets):
            nets[index] = re.sub(r"\( (\S+) \S+ \)\s*",
                                 lambda match: "" if match.group(1) in names else match.group(0), statement)

    def net_of(instance, pin_name):
        for index, statement in enumerate(nets):
            if f"( {instance} {pin_name} )" in statement:
                return index
        sys.exit(f"case: no net on {instance} {pin_name}")

    def drop_pin(index, instance, pin_name):
        nets[index] = re.sub(r"\( " + re.escape(instance) + " " + pin_name + r" \)\s*", "", nets[index])

    def move_pin(instance, pin_name, destination):
        drop_pin(net_of(instance, pin_name), instance, pin_name)
        nets[destination] = re.sub(r"^(\s*- \S+ )", lambda match: f"{match.group(1)}( {instance} {pin_name} ) ",
                                   nets[destination])

    def centre(group):
        members = groups[group]
        return (sum(cells[name]["x"] for name in members) / len(members),
                sum(cells[name]["y"] for name in members) / len(members))

    def corner(group):
        return (min(cells[name]["x"] for name in groups[group]), min(cells[name]["y"] for name in groups[group]))

    macros = sorted((cell["x"], cell["y"], name) for name, cell in cells.items()
                    if cell["master"].startswith("sky130_sram_1kbyte"))
    design_flops = [name for name, cell in cells.items()
                    if SCAN_FLOP.match(cell["master"]) and not name.startswith("spare_")]
    note = ""
    if defect == "placed":
        name = sorted(spares)[len(spares) // 2]
        components[cells[name]["index"]] = components[cells[name]["index"]].replace("+ FIXED", "+ PLACED")
        note = f"{name} PLACED"
    elif defect == "halo":
        # Just under a pairing SRAM, on the same row parity
        group = sorted(groups)[0]
        x0, y0 = corner(group)
        top = max(cells[name]["y"] for name in groups[group]) + pair // 2
        mx, my, macro = macros[0]
        dy = ((my - top) // pair) * pair
        dx = ((mx + 100000 - x0) // 460) * 460
        for name in groups[group]:
            move(name, dx, dy)
        note = f"group {group} moved by ({dx / 1000:.2f}, {dy / 1000:.2f}) um to just under {macro}"
    elif defect == "keepout":
        blockage = re.search(r"^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
        kx0, ky0, kx1, ky1 = map(int, blockage.groups())
        group = next(group for group in sorted(groups) if corner(group)[1] > ky0)
        x0, y0 = corner(group)
        dx = (((kx0 + kx1) // 2 - x0) // 460) * 460
        for name in groups[group]:
            move(name, dx, 0)
        note = f"group {group} moved by {dx / 1000:.2f} um into the keep-out"
    elif defect == "off_row":
        name = sorted(spares)[0]
        move(name, 0, pair // 4)
        note = f"{name} moved up by half a row"
    elif defect == "north_two_flops":
        group = next(group for group in sorted(groups) if f"{group}_flop_3" in spares)
        remove([f"{group}_flop_2", f"{group}_flop_3"])
        note = f"flops 2 and 3 of {group} removed"
    elif defect == "too_few":
        dropped = sorted(groups)[69:]
        remove(name for group in dropped for name in groups[group])
        note = f"{len(dropped)} groups removed, {min(len(groups), 69)} left"
    elif defect == "isolated":
        group = sorted(groups)[len(groups) // 2]
        x, y = centre(group)
        dropped = [other for other in groups if other != group and math.dist(centre(other), (x, y)) < 350000]
        remove(name for other in dropped for name in groups[other])
        note = f"{len(dropped)} groups around {group} removed"
    elif defect in ("chain", "clock"):
        spare = spare_flop(spares)
        target = None
        for name in design_flops[len(design_flops) // 2:]:
            statement = nets[net_of(name, "SCD")]
            if re.search(r"\( \S+ Q \)", statement) and "PIN" not in statement:
                target = name
                break
        if target is None:
            sys.exit(f"case: no scan flop fed by another flop in {good}")
        if defect == "chain":
            link = net_of(target, "SCD")
            move_pin(spare, "SCD", link)
            nets.append(f"    - case_spare_link ( {spare} Q ) ( {target} SCD ) + USE SIGNAL ;")
            drop_pin(link, target, "SCD")
            note = f"{spare} stitched in ahead of {target}"
        else:
            move_pin(spare, "CLK", net_of(target, "CLK"))
            note = f"clock pin of {spare} moved to the clock net of {target}"

    # Write the sections back
    components = [statement for statement in components if statement]
    nets = [statement for statement in nets if statement]
    section = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS", text, re.S | re.M)
    text = (text[:section.start()] + f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\n"
            + "END COMPONENTS" + text[section.end():])
    section = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.S | re.M)
    text = text[:section.start()] + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS" + text[section.end():]
    return note


note = def_case() if is_def else netlist_case()
open(bad, "w").write(text)
print(f"case: {defects[defect]}: {note}, written to {bad}")
