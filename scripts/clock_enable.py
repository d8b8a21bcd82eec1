#!/usr/bin/env python3
# Clock-enable report

import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_flops import FLOP, read_netlist  # noqa: E402

FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe",
              "$sdffce", "$dlatch", "$adlatch"}
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
INDEX = re.compile(r"^(.*?)((?:\[\d+\])+)$")
CANDIDATE_FLOPS = 8
CANDIDATE_SHARE = 0.25


def fail(message):
    sys.exit(f"clock_enable: FAIL, {message}")


def say(message):
    print(f"clock_enable: {message}", flush=True)


def split_path(name):
    """Components of a hierarchical name; brackets never hold a dot here."""
    return name.split(".")


# Register list from the RTL
def bit_names(module):
    names = collections.defaultdict(list)
    for wire, info in module["netnames"].items():
        if info.get("hide_name"):
            continue
        for offset, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                names[bit].append((wire, offset))
    return names


def module_at(source, cache={}):
    """Module that holds a source line, read from the file that the attribute names."""
    match = re.match(r"([^:|]+):(\d+)", source or "")
    if not match:
        return "?"
    path, line = match.group(1), int(match.group(2))
    if path not in cache:
        starts = []
        try:
            for number, text in enumerate(open(path), 1):
                found = re.match(r"\s*module\s+(\w+)", text)
                if found:
                    starts.append((number, found.group(1)))
        except OSError:
            pass
        cache[path] = starts
    owner = "?"
    for number, name in cache[path]:
        if number <= line:
            owner = name
    return owner


def list_registers(options):
    named = json.load(open(options.named))["modules"][options.top]
    enabled = json.load(open(options.enabled))["modules"][options.top]

    # Clocks: top ports and clock gate outputs
    ports = {}
    for port, info in named["ports"].items():
        if info["direction"] == "input" and len(info["bits"]) == 1:
            ports[info["bits"][0]] = port
    gate_cells = {cell["connections"]["GCLK"][0]: (name.rsplit(".", 1)[0], cell["connections"]["CLK"][0])
                  for name, cell in named["cells"].items() if GATE_CELL.match(cell["type"])}
    gates = {}
    for output, (gate, source) in gate_cells.items():
        # Follow a gate that a gate clocks back to the clock input
        for _ in range(len(gate_cells)):
            if source not in gate_cells:
                break
            source = gate_cells[source][1]
        gates[output] = (gate, ports.get(source, "?"))
    say(f"{len(gates)} clock gates in {options.named}")

    # Flops, each bit keyed by its wire so that the enable pass can find it again
    registers = {}
    owner = {}
    names = bit_names(named)
    for name, cell in named["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if not name.startswith("$driver$"):
            fail(f"flop cell {name} carries no register name")
        register = name[len("$driver$"):]
        clock = cell["connections"]["CLK" if "CLK" in cell["connections"] else "EN"][0]
        gate, root = gates.get(clock, ("", ports.get(clock)))
        if root is None:
            fail(f"{register} is clocked by a net that is neither a clock input nor a clock gate")
        width = int(cell["parameters"]["WIDTH"], 2)
        registers[register] = {"width": width, "clock": root, "gate": gate, "enable": "-",
                               "module": module_at(cell["attributes"].get("src"))}
        for bit in cell["connections"]["Q"]:
            for key in names.get(bit, []):
                owner[key] = register

    # Memories, one register a word
    writers = {}
    for name, cell in named["cells"].items():
        if cell["type"].startswith("$memwr"):
            writers.setdefault(cell["parameters"]["MEMID"].lstrip("\\"), cell)
    for memory, info in named.get("memories", {}).items():
        if memory not in writers:
            fail(f"memory {memory} has no write port")
        clock = writers[memory]["connections"]["CLK"][0]
        gate, root = gates.get(clock, ("", ports.get(clock)))
        if root is None:
            fail(f"memory {memory} is clocked by a net that is neither a clock input nor a clock gate")
        start = int(info.get("start_offset", 0))
        for word in range(start, start + int(info["size"])):
            registers[f"{memory}[{word}]"] = {"width": int(info["width"]), "clock": root, "gate": gate,
                                              "enable": "memory", "module": module_at(info["attributes"].get("src"))}

    # Load enables after the enable pass
    names = bit_names(enabled)
    enables = collections.defaultdict(collections.Counter)
    for name, cell in enabled["cells"].items():
        if cell["type"] not in FLOP_TYPES:
            continue
        enable = "always"
        if "EN" in cell["connections"]:
            bit = cell["connections"]["EN"][0]
            label = next((f"{wire.rsplit('.', 1)[-1]}" + (f"[{offset}]" if offset else "")
                          for wire, offset in names.get(bit, [])), f"net {bit}")
            polarity = "" if int(str(cell["parameters"].get("EN_POLARITY", "1")), 2) else "!"
            enable = f"{polarity}{label}#{bit}" if isinstance(bit, int) else f"constant {bit}"
        for bit in cell["connections"]["Q"]:
            register = next((owner[key] for key in names.get(bit, []) if key in owner), None)
            if register:
                enables[register][enable] += 1
    for register, counts in enables.items():
        registers[register]["enable"] = counts.most_common(1)[0][0]

    with open(options.output, "w") as out:
        out.write("# register\twidth\tclock\tgate\tenable\tmodule\n")
        for register in sorted(registers):
            row = registers[register]
            out.write(f"{register}\t{row['width']}\t{row['clock']}\t{row['gate'] or '-'}\t{row['enable']}\t"
                      f"{row['module']}\n")
    say(f"{len(registers)} registers, {sum(row['width'] for row in registers.values())} flops in {options.output}")


# Dump of the workload run
def read_header(stream, scope_root):
    """Signals below the design's scope: path from the design's top to code."""
    signals = {}
    scopes = set()
    stack = []
    root = split_path(scope_root)
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
            if stack[:len(root)] == root:
                scopes.add(".".join(stack[len(root):]))
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            if stack[:len(root)] != root:
                continue
            path = ".".join(stack[len(root):] + [words[4]])
            signals[path] = words[3]
        elif words[0] == "$enddefinitions":
            return signals, scopes
    fail("the dump ends inside its header")


def locate(register, signals, scopes):
    """Signal and instance of a register: the deepest scope that holds it, then the variable or its whole."""
    parts = split_path(register)
    for cut in range(len(parts) - 1, -1, -1):
        scope = ".".join(parts[:cut])
        if cut and scope not in scopes:
            continue
        name = parts[cut]
        prefix = f"{scope}." if scope else ""
        if prefix + name in signals:
            return prefix + name, scope
        match = INDEX.match(name)
        if match and prefix + match.group(1) in signals:
            return prefix + match.group(1), scope
    return None, None


def scan_dump(path, by_code, clock_code, reset_code, enable_codes):
    """Cycles out of reset, the cycles in which each group's flops changed, and the cycles with each enable high.

    Values are taken just before each rising clock edge, so a flop that loads at one edge shows its new value at
    the next. A cycle counts when the reset was released at both edges."""
    loads = collections.Counter()
    high = collections.Counter()
    value = {}
    at_edge = {}
    dirty = set()
    pending = []
    rose = False
    cycles = edges = 0
    last_time = None
    previous_counted = False
    watched = set(by_code) | {clock_code, reset_code} | set(enable_codes)

    def edge():
        nonlocal cycles, edges, previous_counted
        edges += 1
        counted = value.get(reset_code) == "1"
        if previous_counted and counted:
            cycles += 1
            loaded = set()
            for code in dirty:
                if value[code] != at_edge.get(code):
                    loaded.update(by_code.get(code, ()))
            for key in loaded:
                loads[key] += 1
            for code in enable_codes:
                if value.get(code) == "1":
                    high[code] += 1
        for code in dirty:
            at_edge[code] = value[code]
        dirty.clear()
        previous_counted = counted

    with open(path, errors="replace") as stream:
        read_header(stream, "")
        for line in stream:
            if not line.endswith("\n"):
                fail(f"{path} ends in the middle of a line, so the dump was cut short")
            first = line[:1]
            if first == "#":
                if rose:
                    edge()
                for code, new in pending:
                    value[code] = new
                    dirty.add(code)
                pending.clear()
                rose = False
                try:
                    last_time = int(line[1:])
                except ValueError:
                    fail(f"unreadable time in {path}: {line.strip()[:60]}")
                continue
            if first in "01xzXZ":
                code, new = line[1:-1], first
            elif first in "bB":
                words = line[1:].split()
                if len(words) != 2:
                    fail(f"unreadable vector change in {path}: {line.strip()[:60]}")
                new, code = words
            elif first in "rR$" or line.isspace():
                continue
            else:
                fail(f"unreadable line in {path}: {line.strip()[:60]}")
            if code not in watched:
                continue
            if code == clock_code:
                rose = new == "1" and value.get(code) != "1"
                value[code] = new
            else:
                pending.append((code, new))
    if rose:
        edge()
    return cycles, edges, last_time, loads, high


def read_run_log(path):
    lines = [line.rstrip("\n") for line in open(path, errors="replace")]
    cycles = None
    for line in lines:
        match = re.match(r"FIGURE cycles (\d+)$", line)
        if match:
            cycles = int(match.group(1))
    last = next((line for line in reversed(lines) if line.strip() and "warning" not in line), "")
    return cycles, last


# Netlist counts by instance
def netlist_flops(path, scopes):
    cells, _ = read_netlist(path)
    counts = collections.Counter()
    for kind, name, _ in cells:
        if not FLOP.match(kind):
            continue
        register = name.split("$")[0]
        parts = split_path(register)
        scope = ""
        for cut in range(len(parts) - 1, 0, -1):
            if ".".join(parts[:cut]) in scopes:
                scope = ".".join(parts[:cut])
                break
        counts[scope] += 1
    return counts


def group_of(register, row, scope, sizes):
    """Group key and label: the clock gate, else the array index in its instance, else the load enable.

    Arrays of one instance join by index only when they have the same number of entries, so that a channel's
    registers never join a context's of the same number."""
    base = register.rsplit(".", 1)[-1]
    match = INDEX.match(base)
    if row["gate"] != "-":
        return ("gate", row["gate"]), row["gate"]
    if match:
        size = sizes[register[:len(register) - len(match.group(2))]]
        return ("index", scope, size, match.group(2), row["clock"]), f"{scope}{match.group(2)}"
    enable = row["enable"].split("#")[0]
    if enable.startswith(("net ", "!net ")):
        enable = "enable of " + INDEX.sub(r"\1", base)
    return ("enable", scope, row["enable"], row["clock"]), f"{scope or 'top'} ({enable})"


def report(options):
    # Register list
    registers = {}
    for number, line in enumerate(open(options.registers), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6 or not fields[1].isdigit():
            fail(f"line {number} of {options.registers} is not a register row: {line.strip()[:60]}")
        registers[fields[0]] = {"width": int(fields[1]), "clock": fields[2], "gate": fields[3],
                                "enable": fields[4], "module": fields[5]}
    if not registers:
        fail(f"no registers in {options.registers}")
    say(f"{len(registers)} registers from {options.registers}")

    # Bench verdict and length
    bench_cycles, last = read_run_log(options.log)
    if last != "BENCH PASS":
        fail(f"the workload run did not pass ({options.log} ends with '{last[:60]}')")
    if bench_cycles is None:
        fail(f"no FIGURE cycles line in {options.log}")

    # Signals of the registers, the clock, the reset and the gates' enables
    with open(options.dump, errors="replace") as stream:
        signals, scopes = read_header(stream, options.scope)
    if not signals:
        fail(f"no signals below {options.scope} in {options.dump}")
    missing = []
    placed = {}
    for register in registers:
        signal, scope = locate(register, signals, scopes)
        if signal is None:
            missing.append(register)
        placed[register] = (signal, scope)
    if missing:
        fail(f"{len(missing)} registers have no signal in the dump, such as {', '.join(missing[:3])}")
    for port in (options.clock, options.reset):
        if port not in signals:
            fail(f"no {port} below {options.scope} in the dump")
    gate_enables = {}
    for row in registers.values():
        if row["gate"] != "-":
            enable = f"{row['gate']}.enable"
            if enable not in signals:
                fail(f"clock gate {row['gate']} has no enable in the dump")
            gate_enables[row["gate"]] = signals[enable]

    # Groups
    sizes = collections.Counter()
    for register in registers:
        match = INDEX.match(register)
        if match:
            sizes[match.group(1)] += 1
    groups = {}
    for register, row in registers.items():
        key, label = group_of(register, row, placed[register][1], sizes)
        group = groups.setdefault(key, {"label": label, "module": row["module"], "flops": 0, "registers": [],
                                        "codes": set(), "clock": row["clock"], "gate": row["gate"]})
        group["flops"] += row["width"]
        group["registers"].append(register)
        group["codes"].add(signals[placed[register][0]])

    # Index groups of an instance whose arrays differ in length say which length they index
    lengths = collections.defaultdict(set)
    for key in groups:
        if key[0] == "index":
            lengths[key[1]].add(key[2])
    for key, group in groups.items():
        if key[0] == "index" and len(lengths[key[1]]) > 1:
            group["label"] = f"{group['label'][:-1]} of {key[2]}]"
    say(f"{len(groups)} groups, {sum(1 for key in groups if key[0] == 'gate')} behind a clock gate")

    # Changes at each clk_core edge
    # A code that two groups share (a port alias, a struct) counts for both.
    by_code = collections.defaultdict(list)
    for key, group in groups.items():
        for code in group["codes"]:
            by_code[code].append(key)
    say(f"reading {options.dump}")
    cycles, edges, last_time, loads, high = scan_dump(
        options.dump, by_code, signals[options.clock], signals[options.reset], set(gate_enables.values()))
    say(f"{edges} edges of {options.clock} up to {last_time} ps, {cycles} cycles out of reset")
    if edges < bench_cycles:
        fail(f"the dump holds {edges} edges of {options.clock} where the run took {bench_cycles} cycles, "
             f"so it was cut short")
    if cycles == 0:
        fail(f"{options.reset} never released in the dump")
    for key, group in groups.items():
        group["load"] = loads[key] / cycles
        group["enable"] = high[gate_enables[group["gate"]]] / cycles if group["gate"] != "-" else None
    options.cycles = cycles

    # Flops against the synthesized netlist, by instance and in all
    listed = collections.Counter()
    for register, row in registers.items():
        listed[placed[register][1]] += row["width"]
    total = sum(listed.values())
    synthesized = netlist_flops(options.netlist, scopes)
    synthesized_total = sum(synthesized.values())
    short = [(scope, listed[scope], synthesized[scope]) for scope in sorted(synthesized)
             if synthesized[scope] > listed[scope]]
    difference = abs(total - synthesized_total) / synthesized_total
    say(f"{total} flops listed, {synthesized_total} in {options.netlist} ({100 * difference:.2f}% apart, "
        f"{options.tolerance:.2f}% allowed)")
    extra = [(scope, listed[scope] - synthesized[scope]) for scope in sorted(listed)
             if listed[scope] > synthesized[scope]]
    if extra:
        say("synthesis keeps fewer flops in " + ", ".join(f"{scope or 'top'} ({number})" for scope, number in extra[:6])
            + (f" and {len(extra) - 6} more instances" if len(extra) > 6 else ""))
    if short:
        for scope, mine, theirs in short[:10]:
            say(f"  {scope or 'top'}: {mine} flops listed, {theirs} in the netlist")
        fail(f"{len(short)} instances have fewer flops in the list than in the netlist, so the list misses "
             f"registers")
    if 100 * difference > options.tolerance:
        fail(f"the list's {total} flops and the netlist's {synthesized_total} differ by more than "
             f"{options.tolerance}%")

    write_tables(options, groups, total)


LEGEND = [
    "A group holds the registers behind one clock gate, else the entries of one index of an instance's arrays",
    "of equal length, else the other registers of an instance that share one load enable. Load is the share of",
    "cycles in which any flop of the group takes a new value, and enable the share in which the gate's enable",
    "is high, which is the true load condition of a gated group. A group of 8 or more flops on clk_core that",
    "loads in under 25% of cycles and has no gate is marked gate.",
]


def write_tables(options, groups, total):
    rows = sorted(groups.values(), key=lambda group: (group["load"], -group["flops"], group["label"]))
    for group in rows:
        candidate = group["flops"] >= CANDIDATE_FLOPS and group["load"] < CANDIDATE_SHARE
        group["mark"] = "gated" if group["gate"] != "-" else ("gate" if candidate and group["clock"] == options.clock
                                                               else "")
    gated = sum(group["flops"] for group in rows if group["gate"] != "-")
    under = sum(group["flops"] for group in rows if group["load"] < CANDIDATE_SHARE)
    marked = [group for group in rows if group["mark"] == "gate"]

    def members(group):
        names = []
        for register in group["registers"]:
            name = INDEX.sub(r"\1", register.rsplit(".", 1)[-1])
            if name not in names:
                names.append(name)
        return "/".join(names)

    width = max(len(group["label"]) for group in rows)
    lines = [options.title, ""]
    lines.append(f"Testbench run {options.run}, {options.cycles} cycles of {options.clock} out of reset.")
    lines += LEGEND
    lines.append("")
    lines.append(f"{'group':<{width}}  {'module':<18} {'clock':<7} {'flops':>6} {'load':>7} {'enable':>7}  "
                 f"{'mark':<5}  registers")
    for group in rows:
        enable = f"{100 * group['enable']:6.2f}%" if group["enable"] is not None else f"{'-':>7}"
        lines.append(f"{group['label']:<{width}}  {group['module']:<18} {group['clock']:<7} {group['flops']:>6} "
                     f"{100 * group['load']:6.2f}% {enable}  {group['mark']:<5}  {members(group)}")
    lines.append("")
    lines.append(f"total: {total} flops, {under} in groups that load in under 25% of cycles, "
                 f"{gated} ({100 * gated / total:.1f}%) gated now; {len(marked)} groups of "
                 f"{sum(group['flops'] for group in marked)} flops marked gate")
    with open(options.text, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(options.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["group", "module", "clock", "flops", "load_share", "enable_share", "mark", "registers"])
        for group in rows:
            writer.writerow([group["label"], group["module"], group["clock"], group["flops"],
                             f"{group['load']:.4f}", "" if group["enable"] is None else f"{group['enable']:.4f}",
                             group["mark"], " ".join(group["registers"])])
    for line in lines[3 + len(LEGEND):15 + len(LEGEND)]:
        print(line)
    print(lines[-1])
    say(f"wrote {options.text} and {options.csv}")


def main():
    parser = argparse.ArgumentParser(description="Flops and load share of each register group on the workload")
    commands = parser.add_subparsers(dest="command", required=True)

    listing = commands.add_parser("registers", help="register list from the RTL's Yosys dumps")
    listing.add_argument("--named", required=True, help="flattened design before the enable pass (JSON)")
    listing.add_argument("--enabled", required=True, help="the same after opt_dff (JSON)")
    listing.add_argument("--top", default="tdc_evb")
    listing.add_argument("--output", required=True)

    table = commands.add_parser("table", help="group table from the register list and the dump")
    table.add_argument("--registers", required=True)
    table.add_argument("--dump", required=True, help="value-change dump of the workload run")
    table.add_argument("--log", required=True, help="the run's output, for its verdict and length")
    table.add_argument("--netlist", required=True, help="synthesized netlist")
    table.add_argument("--scope", default="tdc_evb_tb.dut")
    table.add_argument("--clock", default="clk_core")
    table.add_argument("--reset", default="rst_core_n")
    table.add_argument("--tolerance", type=float, default=1.0, help="percent between list and netlist")
    table.add_argument("--run", default="+test=workload")
    table.add_argument("--title", default="Clock enables")
    table.add_argument("--text", required=True)
    table.add_argument("--csv", required=True)
    options = parser.parse_args()

    if options.command == "registers":
        list_registers(options)
    else:
        report(options)


if __name__ == "__main__":
    main()
