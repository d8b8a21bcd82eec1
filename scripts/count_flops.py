#!/usr/bin/env python3
# Constant and duplicate flops

import argparse
import collections
import os
import re
import subprocess
import sys

from spare_list import read_used

# Units by instance name, first match wins
UNITS = [
    ("derandomizers", r"g_lane\[\d+\]\.u_lane\.u_derand\."),
    ("engine copies", r"g_lane\[\d+\]\.u_lane\.u_engine\.g_channel\[\d+\]\.(head_copy|next_copy)"),
    ("engines", r"g_lane\[\d+\]\.u_lane\.u_engine\."),
    ("hit writers", r"g_lane\[\d+\]\.u_lane\.u_writer\."),
    ("ring and hit RAMs", r"g_lane\[\d+\]\.u_lane\.u_(ring|hit)_ram\."),
    ("hold lags", r"g_lane\[\d+\]\.u_lane\.(lag|u_lag_gate)"),
    ("scanners", r"u_matcher\.g_lane\[\d+\]\.u_scanner\."),
    ("packer", r"u_matcher\.u_packer\."),
    ("trigger FIFO", r"u_matcher\.u_trigger_fifo\."),
    ("time base", r"u_matcher\.u_timebase\."),
    ("matcher", r"u_matcher\."),
    ("register file", r"u_reg_file\.(?!u_request_sync\.)"),
    ("register port", r"u_reg_port\.(?!u_ack_sync\.)"),
    ("reset and sync", r"(u_core_reset|u_reg_reset|u_core_in_reg_reset|"
                        r"u_reg_file\.u_request_sync|u_reg_port\.u_ack_sync)\."),
    ("used spares", r"spare_\d{2}_"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
# Flops and latches
# The delay cells and clock gates of a routed netlist (dlygate, sdlclkp) are neither.
FLOP = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl[xr])\w*")

# Spare groups: master and number of each kind
# Groups of the north region carry four flops, which the netlist cannot tell from position, so both counts pass.
SPARE = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)$")
SPARE_KINDS = {
    "inv": ("sky130_fd_sc_hd__inv_2", {2}),
    "buf": ("sky130_fd_sc_hd__buf_2", {1}),
    "nand2": ("sky130_fd_sc_hd__nand2_2", {2}),
    "nor2": ("sky130_fd_sc_hd__nor2_2", {2}),
    "a21oi": ("sky130_fd_sc_hd__a21oi_2", {1}),
    "o21ai": ("sky130_fd_sc_hd__o21ai_2", {1}),
    "mux2": ("sky130_fd_sc_hd__mux2_2", {1}),
    "xor2": ("sky130_fd_sc_hd__xor2_1", {1}),
    "flop": ("sky130_fd_sc_hd__sdfrtp_1", {2, 4}),
    "clkbuf": ("sky130_fd_sc_hd__clkbuf_8", {1}),
    "tie": ("sky130_fd_sc_hd__conb_1", {1}),
}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def nets_of(connection):
    """Nets of a pin, a concatenation giving several."""
    connection = connection.strip()
    if connection.startswith("{"):
        return [net.strip() for net in connection.strip("{}").split(",") if net.strip()]
    return [connection] if connection else []


def read_cells(paths):
    """Input pins, output pins and area of each cell in the Liberty files."""
    inputs = collections.defaultdict(set)
    pins = collections.defaultdict(set)
    areas = {}
    area = re.compile(r'^\s*area\s*:\s*"?([\d.]+)')
    cell = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?(\w+)')
    direction = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        current = last = None
        for line in open(path):
            match = cell.match(line)
            if match:
                current, last = match.group(1), None
                pins.setdefault(current, set())
                continue
            match = area.match(line)
            if match and current and last is None:
                areas[current] = float(match.group(1))
                continue
            match = pin.match(line)
            if match:
                last = match.group(1)
                continue
            match = direction.match(line)
            if match and current and last:
                if match.group(1) == "output":
                    pins[current].add(last)
                elif match.group(1) == "input":
                    inputs[current].add(last)
    if not any(pins.values()):
        sys.exit(f"count_flops: no output pins in {', '.join(paths)}")
    return inputs, pins, areas


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


def register_of(name):
    """RTL register bit of a flop instance: the name before the cell suffix."""
    return name.lstrip("\\").split("$")[0]


def group_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s.*?^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"count_flops: no module in {path}")
    body = module.group(0)
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            outputs.update(f"{match.group(4)}[{i}]" for i in range(min(high, low), max(high, low) + 1))
        else:
            outputs.add(match.group(4))
    cells = []
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.group(1), match.group(2), match.group(3)
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: nets_of(net) for pin, net in PIN.findall(pins)}
        cells.append((kind, name.lstrip("\\"), connections))
    if not cells:
        sys.exit(f"count_flops: no cell instances in {path}")
    return cells, outputs


def check_spares(cells, outputs, inputs_of, outputs_of, used):
    """Census of the spare cells and the rules that they break.

    A spare that a change has taken (named in used) joins the design: its output must drive a net that is read,
    and at least one input must leave the tie nets. Every other spare stays on its group's ties."""
    problems = []
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    spares = [(kind, name, pins) for kind, name, pins in cells if name.startswith("spare_")]
    present = {name for kind, name, pins in spares}
    for name in sorted(set(used) - present):
        problems.append(f"{name} is listed as used but is not in the netlist")
    readers = collections.Counter(outputs)
    for kind, name, pins in cells:
        for pin, nets in pins.items():
            if pin in inputs_of[kind]:
                readers.update(nets)
    for kind, name, pins in spares:
        match = SPARE.match(name)
        if not match or match.group(2) not in SPARE_KINDS:
            problems.append(f"{name} is no spare_GG_KIND_K name of a listed kind")
            continue
        group, role, index = match.group(1), match.group(2), int(match.group(3))
        groups[group][role].append(index)
        master = SPARE_KINDS[role][0]
        if kind != master:
            problems.append(f"{name} is a {kind}, not a {master}")
            continue
        low, high = f"spare_{group}_low", f"spare_{group}_high"

        # Used spare: listed master, a read output and a design input
        if name in used:
            if used[name]["master"] != kind:
                problems.append(f"{name} is listed as a {used[name]['master']}, but is a {kind}")
            if role == "tie":
                problems.append(f"{name} is listed as used, but a group's tie cell must keep its ties")
                continue
            tie_nets = {low, high}
            driven = [net for pin in sorted(outputs_of[kind]) for net in pins.get(pin, [])]
            if not driven:
                problems.append(f"{name} is listed as used ({used[name]['gate']}), but its outputs are open")
            for net in driven:
                if net.startswith("spare_") and net.endswith(("_low", "_high")):
                    problems.append(f"{name} drives the tie net {net}")
                elif readers[net] == 0:
                    problems.append(f"{name} drives {net}, which nothing reads")
            design_inputs = 0
            for pin in sorted(inputs_of[kind]):
                nets = pins.get(pin, [])
                if not nets:
                    problems.append(f"{name} pin {pin} is open")
                for net in nets:
                    if net in tie_nets:
                        continue
                    if net.startswith("spare_") and net.endswith(("_low", "_high")):
                        problems.append(f"{name} pin {pin} is on {net}, a tie net of another group")
                    else:
                        design_inputs += 1
            if design_inputs == 0:
                problems.append(f"{name} is listed as used ({used[name]['gate']}), but every input is still tied")
            continue

        # Tie cell outputs on the group's nets, every other output open
        for pin in sorted(outputs_of[kind]):
            nets = pins.get(pin, [])
            wanted = {"LO": [low], "HI": [high]}.get(pin, []) if role == "tie" else []
            if nets != wanted:
                problems.append(f"{name} pin {pin} is on {', '.join(nets) or 'no net'}, "
                                f"not {', '.join(wanted) or 'left open'}")

        # Resets held high, every other input low
        for pin in sorted(inputs_of[kind]):
            wanted = high if pin == "RESET_B" else low
            nets = pins.get(pin, [])
            if nets != [wanted]:
                problems.append(f"{name} pin {pin} is on {', '.join(nets) or 'no net'}, not {wanted}")

    # Composition of each group
    split = collections.Counter()
    for group, roles in sorted(groups.items()):
        for role, (master, numbers) in SPARE_KINDS.items():
            indices = sorted(roles.get(role, []))
            if len(indices) not in numbers or indices != list(range(len(indices))):
                problems.append(f"group {group} has {role} {indices or 'none'}, "
                                f"not {' or '.join(str(number) for number in sorted(numbers))} from 0")
        split[len(roles.get("flop", []))] += 1

    # No design cell on a tie net
    # A used spare may keep an input on its own group's ties, which the checks above allow.
    spare_names = {name for kind, name, pins in spares}
    tie_nets = {f"spare_{group}_{level}" for group in groups for level in ("low", "high")}
    for kind, name, pins in cells:
        if name in spare_names:
            continue
        for pin, nets in pins.items():
            for net in set(nets) & tie_nets:
                problems.append(f"design cell {name} pin {pin} is on the spare net {net}")

    lines = []
    if spares:
        masters = collections.Counter(kind for kind, name, pins in spares)
        flops = sum(1 for kind, name, pins in spares if FLOP.match(kind))
        taken = len(present & set(used))
        lines.append(f"spares: {len(spares)} cells and {flops} flops in {len(groups)} groups, "
                     + (f"{taken} of them used by the change and counted above, the rest not (" if used
                        else "none counted above (")
                     + ", ".join(f"{split[number]} with {number} flops" for number in sorted(split)) + ")")
        lines.append("spares by master: " + ", ".join(f"{number} {kind.replace('sky130_fd_sc_hd__', '')}"
                                                      for kind, number in sorted(masters.items())))
        if used:
            taken_masters = collections.Counter(kind for kind, name, pins in spares if name in used)
            lines.append("used spares by master: " + ", ".join(
                f"{number} {kind.replace('sky130_fd_sc_hd__', '')}" for kind, number in sorted(taken_masters.items())))
    # Tie cells that a used spare still reads stay in the copy for the Yosys pass
    kept_ties = {f"spare_{SPARE.match(name).group(1)}_tie_0" for kind, name, pins in spares if name in used
                 and any(net.startswith("spare_") and net.endswith(("_low", "_high"))
                         for pin, nets in pins.items() if pin in inputs_of[kind] for net in nets)}
    return spare_names - set(used), kept_ties, lines, problems


def without_spares(path, names, work):
    """Copy of the netlist without the spare instances, for the Yosys pass."""
    text = open(path).read()
    kept = []
    last = 0
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") in names:
            kept.append(text[last:match.start()])
            last = match.end()
    kept.append(text[last:])
    copy = os.path.join(work, "netlist_without_spares.v")
    os.makedirs(work, exist_ok=True)
    open(copy, "w").write("".join(kept))
    return copy


def size_by_unit(cells, outputs, outputs_of, areas):
    """Cells and flops per unit; unnamed logic goes to the units whose named cells it feeds, in equal shares."""
    missing = sorted({kind for kind, name, pins in cells if kind not in outputs_of or kind not in areas})
    if missing:
        sys.exit(f"count_flops: no Liberty cell for {', '.join(missing[:5])}")
    driver = {}
    for index, (kind, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin in outputs_of[kind]:
                for net in nets:
                    driver[net] = index
    named = {}
    unknown = []
    for index, (kind, name, pins) in enumerate(cells):
        if name.startswith("_") and not FLOP.match(kind):
            continue
        unit = unit_of(name)
        if unit is None:
            unknown.append(name)
            unit = "other named"
        named[index] = unit
    reached = collections.defaultdict(set)
    for unit in sorted(set(named.values())) + ["ports"]:
        if unit == "ports":
            stack = [driver[net] for net in outputs if net in driver]
        else:
            stack = []
            for index, owner in named.items():
                if owner != unit:
                    continue
                kind, name, pins = cells[index]
                stack.extend(driver[net] for pin, nets in pins.items() if pin not in outputs_of[kind]
                             for net in nets if net in driver)
        while stack:
            index = stack.pop()
            if index in named or unit in reached[index]:
                continue
            reached[index].add(unit)
            kind, name, pins = cells[index]
            stack.extend(driver[net] for pin, nets in pins.items() if pin not in outputs_of[kind]
                             for net in nets if net in driver)
    table = collections.defaultdict(lambda: {"cells": 0.0, "flops": 0, "area": 0.0})
    for index, (kind, name, pins) in enumerate(cells):
        if index in named:
            row = table[named[index]]
            row["cells"] += 1
            row["flops"] += 1 if FLOP.match(kind) else 0
            row["area"] += areas.get(kind, 0.0)
        elif reached[index]:
            share = 1.0 / len(reached[index])
            for unit in reached[index]:
                table[unit]["cells"] += share
                table[unit]["area"] += share * areas.get(kind, 0.0)
        else:
            table["unread logic"]["cells"] += 1
            table["unread logic"]["area"] += areas.get(kind, 0.0)
    return table, unknown


def yosys_pass(netlist, top, liberty, macros, work):
    """Remove constant and duplicate flops with Yosys and tell which went and why."""
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "count_flops.ys")
    log = os.path.join(work, "count_flops.log")
    before = os.path.join(work, "flops_before.txt")
    middle = os.path.join(work, "flops_not_constant.txt")
    after = os.path.join(work, "flops_after.txt")
    lines = [f"read_liberty -lib {path}" for path in macros]
    lines += [
        f"read_liberty -ignore_miss_func {liberty}",
        f"read_verilog {netlist}",
        f"hierarchy -top {top}",
        "flatten",
        "delete t:$scopeinfo",
        "opt_clean",
        f"tee -q -o {before} select -list t:$_DFF_* t:$_DFFE_* t:$_SDFF* t:$_DLATCH*",
    ]
    # Remove constant flops before merging, since equal constants would otherwise count as duplicates
    lines += ["opt_expr", "debug opt_dff -sat -nodffe -nosdff"] * 3
    lines += [
        f"tee -q -o {middle} select -list t:$_DFF_* t:$_DFFE_* t:$_SDFF* t:$_DLATCH*",
        "debug opt -sat -nodffe -nosdff",
        f"tee -q -o {after} select -list t:$_DFF_* t:$_DFFE_* t:$_SDFF* t:$_DLATCH*",
    ]
    open(script, "w").write("\n".join(lines) + "\n")
    print(f"count_flops: running Yosys on {netlist}, log in {log}", flush=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-l", log, script], env=environment,
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit(f"count_flops: Yosys failed ({result.returncode}): {result.stderr.strip()[-400:]}")

    def flops(path):
        names = {}
        for line in open(path):
            line = line.strip()
            if not line:
                continue
            cell = line.split("/", 1)[1]
            names[cell] = register_of(cell.replace("$flatten\\", "", 1))
        return names

    first, kept, last = flops(before), flops(middle), flops(after)
    if not first:
        sys.exit("count_flops: Yosys found no flops in the netlist")
    twin = {}
    constant = set()
    merged = re.compile(r"Cell `(.*?)' is identical to cell `(.*?)'")
    fixed = re.compile(r"(Setting constant .* on|Handling D = Q on|Handling const CLK on|"
                       r"Removing never-active .* on|Handling never-active EN on) (\S+)")
    for line in open(log):
        match = merged.search(line)
        if match and match.group(1) in first:
            twin[match.group(1)] = match.group(2)
            continue
        match = fixed.search(line)
        if match and match.group(2) in first:
            constant.add(match.group(2))
    gone = collections.defaultdict(list)
    for cell in sorted(set(first) - set(last)):
        if cell not in kept:
            gone["constant"].append((first[cell], None))
        elif cell in twin:
            partner = twin[cell]
            while partner in twin:
                partner = twin[partner]
            gone["duplicate"].append((first[cell], first.get(partner, partner)))
        elif cell in constant:
            gone["constant"].append((first[cell], None))
        else:
            gone["unread"].append((first[cell], None))
    return len(first), gone


def main():
    parser = argparse.ArgumentParser(
        description="Count constant and duplicate flops of a flat netlist, by unit, with the spare groups apart")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tdc_evb")
    parser.add_argument("--liberty", required=True, help="the cells' Liberty, for their functions")
    parser.add_argument("--macro", action="append", default=[], help="a macro's Liberty, read as a box")
    parser.add_argument("--work", required=True, help="folder for the Yosys script and log")
    parser.add_argument("--report", help="write the report here too")
    parser.add_argument("--used", help="tab-separated list of the spares that a change has taken")
    parser.add_argument("--check", action="store_true",
                        help="fail if any flop is constant, a duplicate or unread, or a spare breaks its rules")
    options = parser.parse_args()

    out = []

    def say(line=""):
        print(line, flush=True)
        out.append(line)

    def write_report():
        if options.report:
            open(options.report, "w").write("\n".join(out) + "\n")
            print(f"count_flops: wrote {options.report}", flush=True)

    # Size by unit, spares left out
    print(f"count_flops: reading {options.netlist}", flush=True)
    cells, outputs = read_netlist(options.netlist)
    inputs_of, outputs_of, areas = read_cells([options.liberty] + options.macro)
    used = read_used(options.used, "count_flops") if options.used else {}
    if options.used:
        print(f"count_flops: {len(used)} used spares listed in {options.used}", flush=True)
    spare_names, kept_ties, spare_lines, spare_problems = check_spares(cells, outputs, inputs_of, outputs_of, used)
    design = [cell for cell in cells if cell[1] not in spare_names]
    table, unknown = size_by_unit(design, outputs, outputs_of, areas)
    total_flops = sum(1 for kind, name, pins in design if FLOP.match(kind))
    besides = f", besides {len(spare_names)} {'unused ' if used else ''}spare cells" if spare_names else ""
    say(f"netlist {options.netlist}: {len(design)} cells, {total_flops} flops{besides}")
    say("")
    say(f"{'unit':<20} {'cells':>9} {'flops':>7} {'area um2':>11}")
    for unit, _ in UNITS + [("ports", None), ("other named", None), ("unread logic", None)]:
        if unit in table:
            row = table[unit]
            say(f"{unit:<20} {row['cells']:>9.0f} {row['flops']:>7} {row['area']:>11.0f}")
    say(f"{'total':<20} {sum(row['cells'] for row in table.values()):>9.0f} "
        f"{sum(row['flops'] for row in table.values()):>7} {sum(row['area'] for row in table.values()):>11.0f}")
    if unknown:
        say(f"named cells in no unit: {len(unknown)}, such as {unknown[0]}")

    # Spare groups
    if spare_names:
        say("")
        for line in spare_lines:
            say(line)
    for problem in spare_problems[:20]:
        say(f"  spare rule broken: {problem}")
    if len(spare_problems) > 20:
        say(f"  and {len(spare_problems) - 20} more")
    if spare_problems and options.check:
        write_report()
        sys.exit(f"count_flops: FAIL on the spare rules, findings: {len(spare_problems)} (Yosys pass not run)")
    netlist = options.netlist
    if spare_names:
        netlist = without_spares(options.netlist, spare_names - kept_ties, options.work)
        print(f"count_flops: spares taken out into {netlist}", flush=True)

    # Constant and duplicate flops
    count, gone = yosys_pass(netlist, options.top, options.liberty, options.macro, options.work)
    say("")
    say(f"flops read by Yosys: {count}")
    if count != total_flops:
        sys.exit(f"count_flops: Yosys read {count} flops where the netlist has {total_flops}")
    for kind in ("constant", "duplicate", "unread"):
        say(f"{kind} flops: {len(gone[kind])}")
    for kind in ("constant", "duplicate", "unread"):
        groups = collections.Counter()
        partners = collections.defaultdict(set)
        for bit, partner in gone[kind]:
            groups[group_of(bit)] += 1
            if partner:
                partners[group_of(bit)].add(group_of(partner))
        for group, number in sorted(groups.items()):
            unit = unit_of(group + "[0]") or unit_of(group + ".") or "other"
            twin = f" equal to {', '.join(sorted(partners[group]))}" if partners[group] else ""
            say(f"  {kind:<9} {number:>4}  {unit:<16} {group}{twin}")

    write_report()
    found = sum(len(items) for items in gone.values())
    if options.check and found:
        sys.exit(f"count_flops: FAIL, {found} flops are constant, duplicates or unread")
    print(f"count_flops: {'PASS' if options.check else 'done'}, {found} flops constant, duplicates or unread")


if __name__ == "__main__":
    main()
