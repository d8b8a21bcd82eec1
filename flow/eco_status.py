#!/usr/bin/env python3
# Release 2.1 netlist patch for STATUS and ID

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?df\w+_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MACRO = re.compile(r"^sky130_sram_")
TIE = "sky130_fd_sc_hd__conb_1"
NO_FUNCTION = re.compile(r"^sky130_fd_sc_hd__(diode|tapvpwrvgnd|decap|fill|lpflow)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
SCAN_PORTS = re.compile(r"^scan_out\[\d+\]$")

# Spare types and the kit cell that each group holds
SPARE_TYPES = {
    "sky130_fd_sc_hd__inv_2": "inv",
    "sky130_fd_sc_hd__buf_2": "buf",
    "sky130_fd_sc_hd__nand2_2": "nand2",
    "sky130_fd_sc_hd__nor2_2": "nor2",
    "sky130_fd_sc_hd__a21oi_2": "a21oi",
    "sky130_fd_sc_hd__o21ai_2": "o21ai",
    "sky130_fd_sc_hd__mux2_2": "mux2",
    "sky130_fd_sc_hd__xor2_1": "xor2",
}

# Registers that the new logic reads, by their source names
SOURCES = {
    **{f"a{bit}": f"u_reg_port.address[{bit}]" for bit in range(8)},
    "write": "u_reg_port.write",
    "request": "u_reg_file.u_request_sync.q",
    "acknowledge": "u_reg_file.acknowledge",
    "push": "u_matcher.u_timebase.trigger_valid",
    **{f"count{bit}": f"u_matcher.u_trigger_fifo.count[{bit}]" for bit in range(4)},
    "scan": "u_matcher.scan_valid",
    "busy": "u_matcher.u_packer.busy",
    **{f"reserve{bit}": f"u_matcher.u_packer.reserve[{bit}]" for bit in range(3)},
}
CHANGED = {"d0": "u_reg_file.read_data[0]", "d1": "u_reg_file.read_data[1]"}

# Parts of the new logic, each of which an existing net may already carry
PARTS = [
    ("enable", "request & ~acknowledge & ~write"),
    ("decode_upper", "~(a7 | a6 | a5)"),
    ("decode_lower", "~(a3 | a1 | a0)"),
    ("decode_common", "decode_upper & decode_lower"),
    ("decode_00", "decode_common & ~a4 & ~a2"),
    ("decode_14", "decode_common & a4 & a2"),
    ("read_common", "enable & decode_common"),
    ("read_00", "enable & decode_00"),
    ("read_14", "enable & decode_14"),
    ("count_low", "count0 | count1"),
    ("count_high", "count2 | count3"),
    ("fifo_occupied", "count_low | count_high"),
    ("reserve_occupied", "reserve0 | reserve1 | reserve2"),
    ("packer_pending", "busy | reserve_occupied"),
    ("fifo_pending", "push | fifo_occupied"),
    ("match_pending", "scan | packer_pending"),
    ("pending", "fifo_pending | match_pending"),
]
NEW_INPUTS = [
    ("d0", "(d0 & ~read_00) | (read_14 & pending)"),
    ("d1", "d1 | read_00"),
]


def fail(message):
    print(f"eco status: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"eco status: {message}", flush=True)


# Netlist reading

def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


# Verilog spelling of a net: only port bits keep a plain index, since the netlists declare no other buses
def escape(name, ports):
    if name in ports or re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_pins(text, path, name):
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|[.(){},]", text)
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != ".":
            fail(f"{path}: cannot read the pins of {name} at {tokens[position]!r}")
        pin = tokens[position + 1]
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot read pin {pin} of {name}")
        position += 3
        nets = []
        while tokens[position] != ")":
            if tokens[position] not in "{},":
                nets.append(unescape(tokens[position]))
            position += 1
        position += 1
        if tokens[position:position + 1] == [","]:
            position += 1
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                connections[f"{pin}[{bit}]"] = net
    return connections


INSTANCE = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S)


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


class Netlist:
    def __init__(self, path, text=None):
        self.path = path
        text = open(path).read() if text is None else text
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"no module in {path}")
        body = module.group(3)
        if re.search(r"\bassign\b", body):
            fail(f"{path} has assign statements, which this script does not read")
        self.ports = {}
        for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        self.instances = {}
        for match in INSTANCE.finditer(body):
            cell, name, pins = match.groups()
            if cell in ("input", "output", "inout", "wire", "module"):
                continue
            self.instances[unescape(name)] = (cell, read_pins(pins, path, name))
        if not self.instances:
            fail(f"no instances read from {path}")
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    # Register instance by its source name, whatever suffix synthesis gave it
    def register(self, source):
        found = [name for name in self.instances if name.split("$")[0] == source and REGISTER.match(self.cell(name))]
        if len(found) != 1:
            fail(f"{self.path}: {len(found)} registers named {source}")
        return found[0]


def is_cut(cell):
    return bool(REGISTER.match(cell) or CLOCK_GATE.match(cell) or MACRO.match(cell))


# Liberty functions of the kit's cells
def read_functions(path):
    functions = {}
    text = open(path).read()
    for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        cell = re.match(r'([\w]+)', chunk).group(1)
        for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', chunk, re.S):
            if re.search(r'\bdirection\s*:\s*"?output', body):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body)
                if function:
                    expression = function.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                    if re.search(r"[^\w\s&|^~()]", expression):
                        fail(f"cannot read the Liberty function {function.group(1)!r} of {cell}")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# Liberty loads of the kit's cells: output pins' capacitance limits and input pins' capacitance, in fF
def read_loads(path):
    limits = {}
    inputs = {}
    text = open(path).read()
    units = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)', text)
    scale = float(units.group(1)) * {"pf": 1000.0, "ff": 1.0}[units.group(2).lower()] if units else 1000.0
    for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        cell = re.match(r'([\w]+)', chunk).group(1)
        for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', chunk, re.S):
            limit = re.search(r'\bmax_capacitance\s*:\s*([\d.eE+-]+)', body)
            load = re.search(r'(?<![_\w])capacitance\s*:\s*([\d.eE+-]+)', body)
            if re.search(r'\bdirection\s*:\s*"?output', body) and limit:
                limits[(cell, pin)] = float(limit.group(1)) * scale
            elif load:
                inputs[(cell, pin)] = float(load.group(1)) * scale
    return limits, inputs


# Routed length of some nets of a DEF, in microns
def routed_lengths(path, wanted):
    lengths = {}
    current = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("    - "):
                current = line.split()[1] if line.split()[1] in wanted else None
                if current:
                    lengths[current] = 0.0
            if current is None:
                continue
            for layer, body in re.findall(r"(?:ROUTED|NEW) (\S+) ((?:\( [-\d*]+ [-\d*]+(?: \d+)? \) ?)+)", line):
                points = []
                x = y = None
                for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", body):
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    points.append((x, y))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    lengths[current] += (abs(x2 - x1) + abs(y2 - y1)) / units
            if line.rstrip().endswith(";"):
                current = None
    return lengths


# Load that a tapped net's driver would carry
# The release's wire is taken as routed and each new branch as 1.1 times its Manhattan span, at 0.17 fF a
# micron. The first layout of this change routed its branches 1.0 to 1.1 times their span, and the estimate
# then read 4 to 12 fF above the extracted loads of its tapped address nets (61 to 87 fF), so it is held to
# the Liberty limit itself.
WIRE_FF_PER_UM = 0.17
DETOUR = 1.1
LOAD_MARGIN = 1.0


def tap_load(final, args, net, new_points):
    if net not in final.driver:
        return None
    instance, pin = final.driver[net]
    master = final.cell(instance)
    limit = args.load_limits.get((master, pin))
    if limit is None:
        return None
    def_net = net_in_def(net, final, args.def_nets)
    points = [place_of(args.places, args.sizes, args.masters, component)
              for component, _ in args.net_pins.get(def_net, []) if component != "PIN"]
    if not points:
        return None
    load = args.wire_lengths.get(def_net, 0.0) * WIRE_FF_PER_UM
    for component, sink in args.net_pins.get(def_net, []):
        if component != "PIN" and (component, sink) != (def_name(instance), pin):
            load += args.pin_loads.get((args.masters.get(component), sink), 5.0)
    for x, y, pin_load in new_points:
        span = min(abs(x - p[0]) + abs(y - p[1]) for p in points)
        load += span / 1000 * WIRE_FF_PER_UM * DETOUR + pin_load
    return load, limit * LOAD_MARGIN, master


# Combinational copies
# Each netlist becomes a module of assigns over shared inputs: ports, and the outputs of registers, clock gates
# and macros matched by instance name. Register inputs become outputs, so each proof is combinational.
class Copy:
    def __init__(self, netlist, functions, inputs, constants):
        self.netlist = netlist
        self.functions = functions
        self.inputs = inputs
        self.constants = constants
        self.wires = {}
        self.lines = []
        self.done = set()
        self.active = set()

    def wire(self, net):
        if net in self.constants:
            return self.constants[net]
        if net in self.inputs:
            return self.inputs[net]
        if net not in self.wires:
            self.wires[net] = "w%d" % len(self.wires)
        return self.wires[net]

    def value(self, net):
        name = self.wire(net)
        if net in self.wires and net not in self.done:
            self.build(net)
        return name

    # Walk back from a net to the shared inputs, writing each gate once
    def build(self, start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.done:
                continue
            if net not in self.netlist.driver:
                fail(f"{self.netlist.path}: net {net} has no driver and is no shared input")
            name, _ = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            if cell == TIE:
                self.lines.append("  assign %s = 1'b%d;" % (self.wire(net), pins.get("HI") == net))
                self.done.add(net)
                continue
            if is_cut(cell):
                fail(f"{self.netlist.path}: {name}/{self.netlist.driver[net][1]} ({cell}) has no counterpart")
            if cell not in self.functions:
                fail(f"{self.netlist.path}: no Liberty function for {cell} ({name})")
            if not expanded:
                self.active.add(net)
                stack.append((net, True))
                for pin, input_net in pins.items():
                    if is_output(pin) or input_net in self.constants or input_net in self.inputs \
                            or input_net in self.done:
                        continue
                    if input_net in self.active:
                        fail(f"{self.netlist.path}: combinational loop through {input_net}")
                    stack.append((input_net, False))
                continue
            values = {pin: self.wire(n) for pin, n in pins.items()}
            for pin, output_net in pins.items():
                if is_output(pin):
                    expression = re.sub(r"[A-Za-z_]\w*", lambda m: values[m.group(0)], self.functions[cell][pin])
                    self.lines.append("  assign %s = %s;" % (values[pin], expression))
                    self.done.add(output_net)
                    self.active.discard(output_net)

    def expression(self, template, nets):
        return template.format(*[self.value(net) for net in nets])


# Each output is XORed with an input of its own, identical on both sides: the AIGER writer's map leaves out
# outputs that are constant or equal to another, and this keeps every output in it without changing the proof.
def write_module(path, module, input_names, outputs, copy):
    guards = ["x%d" % index for index in range(len(outputs))]
    names = list(input_names) + guards + [name for name, _ in outputs]
    lines = ["module %s (%s);" % (module, ", ".join(names))]
    lines += ["  input %s;" % name for name in list(input_names) + guards]
    lines += ["  output %s;" % name for name, _ in outputs]
    lines += ["  wire %s;" % wire for wire in copy.wires.values()]
    lines += copy.lines
    lines += ["  assign %s = (%s) ^ %s;" % (name, expression, guard) for (name, expression), guard in zip(outputs, guards)]
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Proof of two combinational copies
# Both sides become AIGER files with the same inputs and outputs in the same order, and ABC's equivalence
# checker compares them. It stops at the first output that differs, so that output is set to 0 on both sides
# and the check runs again; any answer other than equivalent or a named output that differs fails.
def prove(work, label, input_names, gold_outputs, gate_outputs, gold_copy, gate_copy, log, limit=8):
    os.makedirs(work, exist_ok=True)
    files = {}
    for side, outputs, copy in (("gold", gold_outputs, gold_copy), ("gate", gate_outputs, gate_copy)):
        verilog = os.path.join(work, f"{label}_{side}.v")
        write_module(verilog, side, input_names, outputs, copy)
        aiger = os.path.join(work, f"{label}_{side}.aig")
        mapping = os.path.join(work, f"{label}_{side}.map")
        script = f"read_verilog {verilog}; hierarchy -top {side}; proc; opt_clean; aigmap; " \
                 f"write_aiger -map {mapping} {aiger}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{label}: the {side} copy did not convert: {result.stderr.strip()[-400:]}")
        files[side] = (aiger, mapping)
    orders = []
    for side in ("gold", "gate"):
        order = [line.split() for line in open(files[side][1]) if line.startswith(("input", "output"))]
        orders.append([(kind, name) for kind, _, _, name in order])
    if orders[0] != orders[1]:
        fail(f"{label}: the two copies order their inputs and outputs differently")
    output_names = [name for kind, name in orders[0] if kind == "output"]
    if len(output_names) != len(gold_outputs):
        fail(f"{label}: {len(output_names)} outputs in the copies for {len(gold_outputs)} compared")

    different = []
    gold_aiger, gate_aiger = files["gold"][0], files["gate"][0]
    while True:
        command = f"&r {gold_aiger}; &cec -C 100000 {gate_aiger}"
        result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True)
        text = result.stdout + result.stderr
        log.write(f"--- {label}: {command}\n{text}\n")
        if result.returncode != 0:
            fail(f"{label}: the equivalence checker exited with {result.returncode}")
        if "Networks are equivalent" in text:
            break
        found = re.search(r"Disproved at least one output of the miter \(zero-based number (\d+)\)", text)
        if "NOT EQUIVALENT" not in text or not found:
            fail(f"{label}: no verdict from the equivalence checker (undecided)")
        index = int(found.group(1))
        different.append(output_names[index])
        if len(different) > limit:
            fail(f"{label}: more than {limit} outputs differ: {', '.join(different)}")
        gold_aiger, gate_aiger = [zero_output(path, index, os.path.join(work, f"{label}_{side}_{len(different)}.aig"))
                                  for path, side in ((gold_aiger, "gold"), (gate_aiger, "gate"))]
    return output_names, different


# Set one output of a binary AIGER file to constant 0
def zero_output(path, index, target):
    data = open(path, "rb").read()
    header_end = data.index(b"\n")
    header = data[:header_end].split()
    if header[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    latches, outputs = int(header[3]), int(header[4])
    position = header_end + 1
    lines = []
    for _ in range(latches + outputs):
        end = data.index(b"\n", position)
        lines.append(data[position:end])
        position = end + 1
    if index >= outputs:
        fail(f"{path}: output {index} of {outputs}")
    lines[latches + index] = b"0"
    with open(target, "wb") as handle:
        handle.write(data[:header_end + 1] + b"".join(line + b"\n" for line in lines) + data[position:])
    return target


# Pairs of a whole-design proof
# Shared inputs are the ports and the outputs of registers, clock gates and macros found in both netlists by
# instance name (spares skipped). Compared are each register's next state (the scan multiplexer's functional
# side once scan_en is 0), its reset and set, each clock gate's enable, each macro input but its clocks, and
# each output port.
def design_pairs(gold, gate, functions, constants, skip_ports, log):
    def cut_cells(netlist):
        return {name: cell for name, (cell, _) in netlist.instances.items()
                if is_cut(cell) and not SPARE.match(name)}
    gold_cut, gate_cut = cut_cells(gold), cut_cells(gate)
    only_gold = sorted(set(gold_cut) - set(gate_cut))
    only_gate = sorted(set(gate_cut) - set(gold_cut))
    if only_gold or only_gate:
        fail(f"registers or macros without a partner: {len(only_gold)} in {gold.path} ({', '.join(only_gold[:5])}), "
             f"{len(only_gate)} in {gate.path} ({', '.join(only_gate[:5])})")
    for netlist in (gold, gate):
        for port in netlist.ports:
            if port not in gold.ports or port not in gate.ports or gold.ports[port] != gate.ports[port]:
                fail(f"port {port} differs between the netlists")

    inputs = [{}, {}]
    names = []
    for port, kind in sorted(gold.ports.items()):
        if kind == "input" and port not in constants:
            names.append("i%d" % len(names))
            inputs[0][port] = inputs[1][port] = names[-1]
    for name in sorted(gold_cut):
        keys = set()
        for netlist in (gold, gate):
            for pin in netlist.pins(name):
                if is_output(pin):
                    keys.add("Q" if pin == "Q_N" else pin)
        for key in sorted(keys):
            names.append("i%d" % len(names))
            for side, netlist in enumerate((gold, gate)):
                pins = netlist.pins(name)
                if key in pins:
                    inputs[side][pins[key]] = names[-1]
                if key == "Q" and "Q_N" in pins:
                    inputs[side][pins["Q_N"]] = "~" + names[-1]

    copies = [Copy(gold, functions, inputs[0], {net: "1'b0" for net in constants}),
              Copy(gate, functions, inputs[1], {net: "1'b0" for net in constants})]
    pairs = []
    for name in sorted(gold_cut):
        cell = gold.cell(name)
        if REGISTER.match(cell):
            pins = ["next"] + [pin for pin in ("RESET_B", "SET_B") if pin in gold.pins(name)]
        elif CLOCK_GATE.match(cell):
            pins = ["enable"]
        else:
            pins = sorted(pin for pin in gold.pins(name) if not is_output(pin) and not pin.startswith("clk"))
        for pin in pins:
            pairs.append((name, pin))
    for port, kind in sorted(gold.ports.items()):
        if kind == "output" and not any(pattern.match(port) for pattern in skip_ports):
            pairs.append(("port", port))

    def expression(copy, netlist, name, pin):
        if name == "port":
            return copy.value(pin)
        pins = netlist.pins(name)
        if pin == "next":
            if "SCE" in pins:
                return copy.expression("(({0} & {1}) | (~{0} & {2}))", [pins["SCE"], pins["SCD"], pins["D"]])
            return copy.value(pins["D"])
        if pin == "enable":
            return copy.expression("({0} | {1})", [pins["GATE"], pins["SCE"]]) if "SCE" in pins else copy.value(pins["GATE"])
        if pin not in pins:
            fail(f"{netlist.path}: {name} has no pin {pin}")
        return copy.value(pins[pin])

    outputs = [[], []]
    for index, (name, pin) in enumerate(pairs):
        for side, netlist in enumerate((gold, gate)):
            outputs[side].append(("o%d" % index, expression(copies[side], netlist, name, pin)))
    labels = {"o%d" % index: pair for index, pair in enumerate(pairs)}
    log.write(f"shared inputs: {len(names)}; compared points: {len(pairs)}\n")
    return names, outputs, copies, labels


# Step 1: changed cone between the release and patched synthesized netlists
def find_cone(args, functions):
    log = open(os.path.join(args.work, "cone.log"), "w")
    release = Netlist(args.release)
    patched = Netlist(args.patched)
    say(f"release netlist {len(release.instances)} instances, patched netlist {len(patched.instances)}")
    scan_en = [net for net in ("scan_en",) if net in release.ports]
    names, outputs, copies, labels = design_pairs(release, patched, functions, scan_en, [], log)
    say(f"cone: {len(labels)} points compared over {len(names)} shared inputs")
    _, different = prove(args.work, "cone", names, outputs[0], outputs[1], copies[0], copies[1], log)
    log.close()
    changed = sorted(labels[name] for name in different)
    expected = sorted((release.register(source), "next") for source in CHANGED.values())
    report = [f"compared points: {len(labels)} (register next states, resets, clock gate enables, "
              f"macro inputs, output ports)",
              f"shared inputs: {len(names)}",
              f"points that differ: {len(changed)}"]
    report += [f"  {name}/{pin}" for name, pin in changed]
    report.append("all other points: proved equal")
    report.append("not compared: clock pins; scan_en held 0")
    return changed, expected, report


# Source values for signatures, with a share of patterns biased to 0 or 1 so that wide decodes take both values
def random_values(names, bits, seed):
    generator = random.Random(seed)
    values = {}
    biases = [0.5, 0.1, 0.9, 0.02]
    for name in names:
        word = 0
        for block in range(bits // 64):
            bias = biases[block % len(biases)]
            chunk = 0
            for bit in range(64):
                if generator.random() < bias:
                    chunk |= 1 << bit
            word |= chunk << (64 * block)
        values[name] = word
    return values


# Values of every net that depends only on the given source nets
def propagate(netlist, functions, start, mask):
    value = dict(start)
    for name, (cell, pins) in netlist.instances.items():
        if cell == TIE:
            for pin, net in pins.items():
                value[net] = mask if pin == "HI" else 0
    ready = deque(value)
    compiled = {}
    while ready:
        net = ready.popleft()
        for name, _ in netlist.loads.get(net, []):
            cell, pins = netlist.instances[name]
            if is_cut(cell) or cell not in functions or SPARE.match(name):
                continue
            inputs = {pin: value.get(n) for pin, n in pins.items() if not is_output(pin)}
            if any(v is None for v in inputs.values()):
                continue
            for pin, output_net in pins.items():
                if is_output(pin) and output_net not in value:
                    key = (cell, pin)
                    if key not in compiled:
                        compiled[key] = compile(functions[cell][pin], key[0], "eval")
                    value[output_net] = eval(compiled[key], {}, inputs) & mask
                    ready.append(output_net)
    return value


# DEF reading: placement of every component, pins of the chosen nets
def read_def(path, wanted_nets):
    places = {}
    masters = {}
    net_pins = {}
    net_names = set()
    section = None
    current = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    masters[name] = master
                    if x is not None:
                        places[name] = (int(x), int(y), orient)
            elif section == "nets":
                if line.startswith("    - "):
                    current = line.split()[1]
                    net_names.add(current)
                    collecting = current in wanted_nets
                    if collecting:
                        net_pins[current] = []
                if collecting:
                    head = re.split(r" \+ |;", line)[0]
                    net_pins[current] += re.findall(r"\( (\S+) (\S+) \)", head)
                    if " + " in line or ";" in line:
                        collecting = False
    return places, masters, net_pins, net_names


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)) * 1000, float(match.group(2)) * 1000)
    return sizes


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Net name as the DEF spells it
def net_in_def(net, netlist, def_nets):
    if net in def_nets:
        return net
    escaped = def_name(net)
    if escaped in def_nets:
        return escaped
    fail(f"net {net} is not in the DEF's NETS section")


# Restricted Liberty with the spare types only
def write_liberty(source, target):
    text = open(source).read()
    starts = [match.start() for match in re.finditer(r'\n\s*cell\s*\(\s*"', text)]
    if not starts:
        fail(f"no cells in {source}")
    head = text[:starts[0]]
    cells = []
    for start in starts:
        name = re.match(r'\n\s*cell\s*\(\s*"([^"]+)"', text[start:]).group(1)
        depth = 0
        position = text.index("{", start)
        end = position
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if name in SPARE_TYPES:
            cells.append(text[start:end + 1])
    if len(cells) != len(SPARE_TYPES):
        fail(f"found {len(cells)} of the {len(SPARE_TYPES)} spare types in {source}")
    with open(target, "w") as handle:
        handle.write(head + "".join(cells) + "\n}\n")


# Step 2: the new logic over the final netlist's nets, mapped onto the spare types
def build_patch(args, functions, final, def_nets, log, weak=frozenset()):
    bits = 4096
    mask = (1 << bits) - 1
    registers = {key: final.register(source) for key, source in {**SOURCES, **CHANGED}.items()}
    q_nets = {}
    for key, name in registers.items():
        pins = final.pins(name)
        if "Q" not in pins:
            fail(f"{name} has no Q net in {final.path}")
        q_nets[key] = pins["Q"]
    present = {key: final.pins(registers[key])["D"] for key in CHANGED}
    say("sources: " + ", ".join(f"{key}={q_nets[key]}" for key in SOURCES))

    # Signatures of the parts, from random register values
    values = random_values(list(SOURCES), bits, 7)
    scope = dict(values)
    for name, formula in PARTS:
        scope[name] = eval(formula, {}, scope) & mask
    start = {q_nets[key]: values[key] for key in SOURCES}
    start["scan_en"] = 0
    known = propagate(final, functions, start, mask)
    say(f"signatures: {len(known)} nets of the final netlist depend only on the {len(SOURCES)} sources")

    # Candidates among existing nets, nearest driver to the changed flops first
    places = args.places
    target_x, target_y = place_of(places, args.sizes, args.masters, registers["d0"])
    by_signature = defaultdict(list)
    for net, signature in known.items():
        if net in final.driver and not SPARE.match(final.driver[net][0]) and final.cell(final.driver[net][0]) != TIE:
            by_signature[signature].append(net)

    def distance(net):
        x, y = place_of(places, args.sizes, args.masters, final.driver[net][0])
        return abs(x - target_x) + abs(y - target_y)

    source_polarity = {key: "" for key in SOURCES}

    # A source register whose output net cannot take the wire to the spares is read from a buffered copy
    # The copy's equality rests on the signatures here and on the proof of the patched netlist.
    for key in SOURCES:
        if q_nets[key] not in weak:
            continue
        copies = sorted(((distance(net), net, polarity) for polarity, signature in (("", values[key]),
                                                                                   ("~", ~values[key] & mask))
                         for net in by_signature.get(signature, []) if net not in weak))
        if not copies:
            fail(f"{q_nets[key]} is too weak to tap and has no buffered copy that is not")
        _, net, polarity = copies[0]
        say(f"{key} is read from {polarity}{net}, a {'copy' if not polarity else 'complement'} of {q_nets[key]}")
        q_nets[key] = net
        source_polarity[key] = polarity

    candidates = {}
    for name, _ in PARTS:
        for polarity, signature in (("", scope[name]), ("~", ~scope[name] & mask)):
            nets = sorted((net for net in by_signature.get(signature, []) if net not in weak),
                          key=lambda net: (distance(net), net))
            if nets and signature not in (0, mask):
                candidates.setdefault(name, (polarity, nets[0], len(nets)))
                break
    for name, (polarity, net, count) in candidates.items():
        log.write(f"candidate {name}: {polarity}{net} ({count} nets match)\n")

    # Prove each candidate against its formula over the source registers
    proved = {}
    if candidates:
        input_names = [f"s_{key}" for key in SOURCES]
        inputs = {q_nets[key]: f"s_{key}" for key in SOURCES}
        gate_copy = Copy(final, functions, inputs, {"scan_en": "1'b0"})

        class Formulas:
            # The formulas need no wires of their own
            wires = {}
            lines = []
        formulas = {key: f"s_{key}" for key in SOURCES}
        for name, formula in PARTS:
            formulas[name] = "(" + re.sub(r"[A-Za-z_]\w*", lambda m: formulas[m.group(0)], formula) + ")"
        gold_outputs = []
        gate_outputs = []
        order = sorted(candidates)
        for name in order:
            polarity, net, _ = candidates[name]
            gold_outputs.append((f"p_{name}", formulas[name]))
            gate_outputs.append((f"p_{name}", polarity + gate_copy.value(net)))
        _, different = prove(args.work, "parts", input_names, gold_outputs, gate_outputs, Formulas, gate_copy, log,
                             limit=len(order))
        for name in order:
            if f"p_{name}" not in different:
                proved[name] = candidates[name]
    for name, (polarity, net, _) in sorted(proved.items()):
        say(f"existing net for {name}: {polarity}{net} (proved)")

    # Write the new logic with the proved parts as inputs; a part that an existing net carries needs no gates
    inputs = {}
    lines = []
    defined = {}
    for key in SOURCES:
        defined[key] = f"{source_polarity[key]}t_{key}"
        inputs[f"t_{key}"] = q_nets[key]
    # A changed flop's present D net is read as it is, or, where its driver cannot take the wire to the
    # spares, as that driver's function of its own inputs
    def present_value(net, label, depth):
        if net not in weak:
            inputs[label] = net
            return label
        if depth == 0 or net not in final.driver:
            fail(f"net {net} is too weak to tap and cannot be read through its driver")
        instance, pin = final.driver[net]
        master = final.cell(instance)
        if REGISTER.match(master) or master not in functions or pin not in functions[master]:
            fail(f"net {net} is too weak to tap and its driver {instance} ({master}) has no function to copy")
        pins = final.pins(instance)
        expression = functions[master][pin]
        say(f"{net} is read through its driver {instance} ({master}): {expression}")
        return "(" + re.sub(r"\b([A-Z]\w*)\b",
                            lambda m: present_value(pins[m.group(1)], f"{label}_{m.group(1)}", depth - 1),
                            expression) + ")"

    for key in CHANGED:
        defined[key] = present_value(present[key], f"t_{key}", 3)
    for name, formula in PARTS:
        if name in proved:
            polarity, net, _ = proved[name]
            inputs[f"t_{name}"] = net
            defined[name] = f"{polarity}t_{name}"
        else:
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = " + re.sub(r"[A-Za-z_]\w*", lambda m: defined[m.group(0)], formula) + ";")
            defined[name] = name
    for key, formula in NEW_INPUTS:
        lines.append(f"  assign n_{key} = " + re.sub(r"[A-Za-z_]\w*", lambda m: defined[m.group(0)], formula) + ";")
    used = sorted(name for name in inputs if re.search(r"\b%s\b" % re.escape(name), "\n".join(lines)))
    outputs = [f"n_{key}" for key, _ in NEW_INPUTS]
    source = os.path.join(args.work, "status_logic.v")
    with open(source, "w") as handle:
        handle.write("module status_logic (%s);\n" % ", ".join(used + outputs))
        handle.write("".join(f"  input {name};\n" for name in used))
        handle.write("".join(f"  output {name};\n" for name in outputs))
        handle.write("\n".join(lines) + "\nendmodule\n")

    # Map with a few ABC scripts and keep the one with the fewest cells
    liberty = os.path.join(args.work, "spare_types.lib")
    write_liberty(args.liberty, liberty)
    scripts = {
        "default": "",
        "area": "strash; dch -f; map -a; topo",
        "amap": "strash; dch -f; amap; topo",
        "rewrite": "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; "
                   "rewrite -z; balance; dch -f; map -a; topo",
        "sweep": "strash; fraig; dc2; dch -f; map -a; topo",
    }
    best = None
    for label, script in scripts.items():
        mapped = os.path.join(args.work, f"status_logic_{label}.v")
        abc = f"abc -liberty {liberty}" + (f" -script +{script.replace(' ', ',')}" if script else "")
        command = f"read_verilog {source}; hierarchy -top status_logic; proc; opt; techmap; opt; " \
                  f"{abc}; opt_clean -purge; write_verilog -noattr -noexpr {mapped}"
        result = subprocess.run(["yosys", "-q", "-p", command], capture_output=True, text=True)
        if result.returncode != 0:
            log.write(f"mapping {label} failed: {result.stderr[-400:]}\n")
            continue
        gates = read_mapped(mapped)
        if gates is None:
            log.write(f"mapping {label}: cells outside the spare types or assigns left\n")
            continue
        log.write(f"mapping {label}: {len(gates)} cells\n")
        if best is None or len(gates) < len(best[1]):
            best = (label, gates)
    if best is None:
        fail("no mapping onto the spare types")
    label, gates = best
    say(f"mapped onto the spare types with the {label} script: {len(gates)} cells")
    return gates, inputs, registers


# Mapped logic: list of (cell, pins) with nets by their names in the logic module
def read_mapped(path):
    text = open(path).read()
    if re.search(r"\bassign\b", text):
        return None
    gates = []
    for match in INSTANCE.finditer(text.split(");", 1)[1]):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "module"):
            continue
        if cell not in SPARE_TYPES:
            return None
        gates.append((cell, read_pins(pins, path, name)))
    return gates


def place_of(places, sizes, masters, name):
    if name not in places:
        name = def_name(name)
    if name not in places:
        fail(f"component {name} has no placement in the DEF")
    x, y, orient = places[name]
    width, height = sizes.get(masters.get(name), (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Step 3: each gate on the nearest free spare of its type in the north groups
def assign_spares(gates, inputs, registers, final, args, log):
    north = set()
    for name in args.masters:
        match = SPARE.match(name)
        if match and match.group(2) == "flop" and match.group(3) == "3":
            north.add(match.group(1))
    say(f"north groups: {len(north)}")
    free = defaultdict(list)
    for name, master in args.masters.items():
        match = SPARE.match(name)
        if match and match.group(1) in north and master in SPARE_TYPES and SPARE_TYPES[master] == match.group(2):
            free[master].append(name)
    for master in SPARE_TYPES:
        log.write(f"free spares {SPARE_TYPES[master]}: {len(free[master])}\n")

    # Connections of each gate: existing nets by the pins on them, other gates by their estimates
    driven = {}
    for index, (cell, pins) in enumerate(gates):
        for pin, net in pins.items():
            if is_output(pin):
                driven[net] = index
    net_places = {}
    for net in set(inputs.values()):
        def_net = net_in_def(net, final, args.def_nets)
        points = []
        for component, pin in args.net_pins.get(def_net, []):
            if component == "PIN":
                continue
            points.append(place_of(args.places, args.sizes, args.masters, component))
        if not points:
            fail(f"net {def_net} has no pins in the DEF")
        net_places[net] = points
    flop_places = {f"n_{key}": place_of(args.places, args.sizes, args.masters, registers[key]) for key in CHANGED}

    estimate = {}
    for index in range(len(gates)):
        estimate[index] = None
    for round_ in range(30):
        for index, (cell, pins) in enumerate(gates):
            points = []
            here = estimate[index]
            for pin, net in pins.items():
                if net in inputs:
                    options = net_places[inputs[net]]
                    if here is None:
                        points.append(options[0] if len(options) == 1 else driver_place(final, inputs[net], args))
                    else:
                        points.append(min(options, key=lambda p: abs(p[0] - here[0]) + abs(p[1] - here[1])))
                elif net in flop_places:
                    points.append(flop_places[net])
                if net in driven and driven[net] != index and estimate[driven[net]] is not None:
                    points.append(estimate[driven[net]])
                for other, (_, other_pins) in enumerate(gates):
                    if other != index and is_output(pin) and estimate[other] is not None and \
                            any(not is_output(p) and n == net for p, n in other_pins.items()):
                        points.append(estimate[other])
            if points:
                estimate[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nearest pairs first, so that a gate whose spare is taken moves to the next nearest
    taken = {}
    spare_places = {name: place_of(args.places, args.sizes, args.masters, name)
                    for names in free.values() for name in names}
    while len(taken) < len(gates):
        best = None
        for index, (cell, _) in enumerate(gates):
            if index in taken:
                continue
            x, y = estimate[index]
            for name in free[cell]:
                if name in taken.values():
                    continue
                sx, sy = spare_places[name]
                key = (abs(sx - x) + abs(sy - y), index, name)
                if best is None or key < best:
                    best = key
        if best is None:
            fail("the north groups have too few spares of a type the logic needs")
        taken[best[1]] = best[2]
        log.write(f"gate {best[1]} ({SPARE_TYPES[gates[best[1]][0]]}) at ({estimate[best[1]][0] / 1000:.1f}, "
                  f"{estimate[best[1]][1] / 1000:.1f}) um -> {best[2]}, {best[0] / 1000:.1f} um away\n")
    return taken, estimate


def driver_place(final, net, args):
    if net in final.driver:
        return place_of(args.places, args.sizes, args.masters, final.driver[net][0])
    fail(f"net {net} has no driver in the final netlist")


# Step 4: the edit list
def write_edits(gates, inputs, registers, taken, final, args):
    labels = {}
    new_nets = {}
    for index, (cell, pins) in enumerate(gates):
        labels[index] = f"status_g{index + 1:02d}"
    for key in CHANGED:
        new_nets[f"n_{key}"] = f"eco_status_{key.replace('d', 'read_data_')}"
    count = 0
    for index, (cell, pins) in enumerate(gates):
        for pin, net in pins.items():
            if is_output(pin) and net not in new_nets:
                count += 1
                new_nets[net] = f"eco_status_n{count:02d}"

    edits = []
    spares = []
    for index, (cell, pins) in enumerate(gates):
        spare = taken[index]
        group = SPARE.match(spare).group(1)
        edits.append(f"spare\t{spare}\t{cell}\t{labels[index]}")
        spares.append(f"{spare}\t{cell}\t{group}\t{labels[index]}")
    for index, (cell, pins) in enumerate(gates):
        spare = taken[index]
        for pin, net in sorted(pins.items()):
            if is_output(pin):
                edits.append(f"drive\t{spare}\t{pin}\tnew:{new_nets[net]}")
            elif net in inputs:
                edits.append(f"connect\t{spare}\t{pin}\t{net_in_def(inputs[net], final, args.def_nets)}")
            elif net in new_nets:
                edits.append(f"connect\t{spare}\t{pin}\tnew:{new_nets[net]}")
            else:
                fail(f"net {net} of the mapped logic is neither an input nor a gate output")
    for key in CHANGED:
        flop = registers[key]
        edits.append(f"rewire\t{def_name(flop)}\tD\tnew:{new_nets[f'n_{key}']}")
    return edits, spares


# Step 5: the edit list applied to the final netlist's text
def apply_edits(final_path, edits_path):
    text = open(final_path).read()
    lines = [line.rstrip("\n").split("\t") for line in open(edits_path) if line.strip() and not line.startswith("#")]
    final = Netlist(final_path, text)
    verilog_net = {}
    for net in set(final.driver) | set(final.loads) | set(final.ports):
        verilog_net[def_name(net)] = net
        verilog_net[net] = net

    def instance_name(name):
        plain = name.replace("\\[", "[").replace("\\]", "]")
        if plain not in final.instances:
            fail(f"edit list: no instance {name} in the final netlist")
        return plain

    changes = defaultdict(dict)
    spares = {}
    new_drivers = defaultdict(list)
    new_loads = defaultdict(list)
    for fields in lines:
        kind = fields[0]
        if kind == "spare":
            if len(fields) != 4:
                fail(f"edit list: bad line {fields}")
            _, name, master, label = fields
            if not SPARE.match(name) or final.cell(instance_name(name)) != master:
                fail(f"edit list: {name} is no spare of type {master}")
            if name in spares:
                fail(f"edit list: spare {name} used twice")
            spares[name] = master
            continue
        if kind not in ("connect", "drive", "rewire") or len(fields) != 4:
            fail(f"edit list: bad line {fields}")
        _, name, pin, net = fields
        instance = instance_name(name)
        if net.startswith("new:"):
            target = net[4:]
            if not re.fullmatch(r"[A-Za-z_]\w*", target) or target in verilog_net:
                fail(f"edit list: new net {target} is no plain name or already exists")
        elif net in verilog_net:
            target = verilog_net[net]
        else:
            fail(f"edit list: net {net} is not in the final netlist")
        if kind in ("connect", "drive") and instance not in spares:
            fail(f"edit list: {kind} on {name}, which no spare line names")
        if kind == "drive":
            if not is_output(pin) or not net.startswith("new:"):
                fail(f"edit list: drive {name} {pin} {net} is no output onto a new net")
            new_drivers[target].append(name)
        else:
            if is_output(pin):
                fail(f"edit list: {kind} on output pin {name}/{pin}")
            if pin not in final.pins(instance):
                fail(f"edit list: {name} has no pin {pin}")
            if net.startswith("new:"):
                new_loads[target].append(name)
        if kind == "rewire" and SPARE.match(instance):
            fail(f"edit list: rewire on spare {name}")
        if pin in changes[instance]:
            fail(f"edit list: {name}/{pin} edited twice")
        changes[instance][pin] = target
    for net in set(new_drivers) | set(new_loads):
        if len(new_drivers[net]) != 1:
            fail(f"edit list: new net {net} has {len(new_drivers[net])} drivers")
        if not new_loads[net]:
            fail(f"edit list: new net {net} has no load")
    for name in spares:
        pins = final.pins(name)
        for pin, net in pins.items():
            if not is_output(pin) and pin not in changes[name]:
                fail(f"edit list: input {name}/{pin} of a used spare stays on {net}")

    # Rewrite the edited instances
    def rewrite(match):
        cell, name, body = match.groups()
        instance = unescape(name)
        if instance not in changes:
            return match.group(0)
        pins = dict(final.pins(instance))
        pins.update(changes[instance])
        return "%s %s (%s);" % (cell, name if name.startswith("\\") else name,
                                ",\n    ".join(f".{pin}({escape(net, final.ports)})" for pin, net in pins.items()))
    header_end = text.index(";", text.index("module")) + 1
    body = INSTANCE.sub(rewrite, text[header_end:])
    declarations = "".join(f"\n wire {net};" for net in sorted(set(new_drivers) | set(new_loads)))
    return text[:header_end] + declarations + body, len(spares), len(new_drivers)


def prove_patched(args, functions):
    os.makedirs(args.work, exist_ok=True)
    log = open(args.log, "w")
    text, spare_count, net_count = apply_edits(args.final, args.edits)
    patched_path = os.path.join(args.work, "tdc_evb_patched.v")
    with open(patched_path, "w") as handle:
        handle.write(text)
    say(f"edits applied: {spare_count} spares, {net_count} new nets, netlist in {patched_path}")
    log.write(f"edit list: {args.edits}\nspares used: {spare_count}, new nets: {net_count}\n")
    final = Netlist(patched_path)
    synthesized = Netlist(args.patched)
    names, outputs, copies, labels = design_pairs(final, synthesized, functions, ["scan_en"], [SCAN_PORTS], log)
    say(f"proof: {len(labels)} points compared over {len(names)} shared inputs, scan_en held 0, scan outputs left out")
    _, different = prove(args.work, "patched", names, outputs[0], outputs[1], copies[0], copies[1], log)
    if different:
        for name in different:
            log.write(f"DIFFERS {labels[name][0]}/{labels[name][1]}\n")
        log.write("result: NOT EQUIVALENT\n")
        log.close()
        fail("the patched netlist differs from the patched synthesis at " +
             ", ".join(f"{labels[name][0]}/{labels[name][1]}" for name in different))
    log.write(f"result: EQUIVALENT at all {len(labels)} points\n")
    log.close()
    say(f"proof: the patched netlist equals the patched synthesis at all {len(labels)} points")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["patch", "prove"])
    parser.add_argument("--release", help="synthesized netlist of the release sources")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched sources")
    parser.add_argument("--final", required=True, help="final netlist of the release layout")
    parser.add_argument("--def", dest="def_file", help="final DEF of the release layout")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the cell sizes")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--spares")
    parser.add_argument("--report")
    parser.add_argument("--log")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    functions = read_functions(args.liberty)

    if args.step == "prove":
        prove_patched(args, functions)
        return

    # Changed cone
    changed, expected, report = find_cone(args, functions)
    for line in report:
        say(line)
    if changed != expected:
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\nresult: FAIL, expected only " +
                         ", ".join(f"{name}/{pin}" for name, pin in expected) + "\n")
        fail("the changed points are not the expected ones: " + ", ".join(f"{n}/{p}" for n, p in changed))

    # New logic and spares
    log = open(os.path.join(args.work, "patch.log"), "w")
    final = Netlist(args.final)
    say(f"final netlist {len(final.instances)} instances")
    places, masters, _, def_nets = read_def(args.def_file, set())
    args.places, args.masters, args.def_nets = places, masters, def_nets
    args.sizes = read_sizes(args.lef)
    args.load_limits, args.pin_loads = read_loads(args.liberty)

    # Build, place and check the taps' loads; a net whose driver would be overloaded is not tapped again
    weak = set()
    for attempt in range(1, 6):
        gates, inputs, registers = build_patch(args, functions, final, def_nets, log, frozenset(weak))
        wanted = {net_in_def(net, final, def_nets) for net in inputs.values()}
        _, _, args.net_pins, _ = read_def(args.def_file, wanted)
        args.wire_lengths = routed_lengths(args.def_file, wanted)
        taken, estimate = assign_spares(gates, inputs, registers, final, args, log)
        spare_places = {index: place_of(args.places, args.sizes, args.masters, name) for index, name in taken.items()}
        new_points = defaultdict(list)
        for index, (cell, pins) in enumerate(gates):
            for pin, net in pins.items():
                if net in inputs:
                    x, y = spare_places[index]
                    new_points[inputs[net]].append((x, y, args.pin_loads.get((cell, pin), 5.0)))
        overloaded = []
        for net, points in sorted(new_points.items()):
            result = tap_load(final, args, net, points)
            if result is None:
                fail(f"no load estimate for tapped net {net}")
            load, limit, master = result
            log.write(f"load {net}: {load:.1f} fF on {master}, {limit:.1f} fF allowed\n")
            if load > limit:
                overloaded.append(net)
                say(f"attempt {attempt}: {net} would carry {load:.1f} fF, over {limit:.1f} fF for its {master}")
        if not overloaded:
            break
        weak.update(overloaded)
    else:
        fail("taps still overloaded after five attempts: " + ", ".join(overloaded))
    say("every tapped net's driver stays within its capacitance limit by the estimate")
    edits, spares = write_edits(gates, inputs, registers, taken, final, args)
    log.close()
    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(args.spares, "w") as handle:
        handle.write("\n".join(spares) + "\n")

    counts = defaultdict(int)
    for cell, _ in gates:
        counts[SPARE_TYPES[cell]] += 1
    taps = sorted({net_in_def(inputs[net], final, def_nets) for _, pins in gates for net in pins.values()
                   if net in inputs})
    report += ["", f"patch gates: {len(gates)} ("
               + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + ")",
               "tapped nets: " + ", ".join(taps),
               "spares: " + ", ".join(f"{taken[index]} ({SPARE_TYPES[gates[index][0]]})" for index in sorted(taken)),
               "result: PASS"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    say(f"wrote {args.edits}, {args.spares} and {args.report}")


if __name__ == "__main__":
    main()
