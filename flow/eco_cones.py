#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import re
import sys
from collections import defaultdict, deque

import numpy

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
REGISTER = re.compile(r"^sky130_fd_sc_hd__s?df\w+_\d+$")
TIE = "sky130_fd_sc_hd__conb_1"
SYMMETRIC = re.compile(r"^(and|nand|or|nor|xor|xnor|maj)\d$")


def fail(message):
    print(f"eco cones: FAIL {message}")
    sys.exit(1)


# Read a flat netlist
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"\bassign\b", body):
        fail(f"{path} has assign statements, which this script does not follow")
    instances = {}
    for match in re.finditer(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", body, re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "inout", "wire", "module"):
            continue
        instances[unescape(name)] = (cell, read_pins(pins, path, name))
    if not instances:
        fail(f"no instances read from {path}")
    return ports, instances


# Pins of one instance; a bus pin's concatenation gives its bits from the highest down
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


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def is_output(cell, pin):
    return pin in OUTPUT_PINS or pin.startswith("dout")


class Netlist:
    def __init__(self, path):
        self.ports, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(cell, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]


def base(cell):
    kind = re.sub(r"^sky130_fd_sc_hd__", "", re.sub(r"_\d+$", "", cell))
    return "inv" if kind == "clkinv" else kind


# Follow a net back through buffers and inverter pairs to the net that carries its function
def root(netlist, net, cache):
    start = net
    if start in cache:
        return cache[start]
    seen = set()
    while net in netlist.driver and net not in seen:
        seen.add(net)
        name, pin = netlist.driver[net]
        cell = netlist.cell(name)
        if BUFFER.match(cell):
            net = netlist.pins(name)["A"]
            continue
        if INVERTER.match(cell):
            before = netlist.pins(name)["A"]
            if before in netlist.driver:
                first, _ = netlist.driver[before]
                if INVERTER.match(netlist.cell(first)):
                    net = netlist.pins(first)["A"]
                    continue
        if cell == TIE:
            net = "constant:" + pin
        break
    cache[start] = net
    return net


# Output functions of the kit's cells, from their Liberty
def read_functions(path):
    functions = {}
    text = open(path).read()
    for chunk in re.split(r'\n\s*cell\s*\(\s*"?', text)[1:]:
        cell = re.match(r'([\w]+)', chunk).group(1)
        for pin, body in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)', chunk, re.S):
            if re.search(r'\bdirection\s*:\s*"?output', body):
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', body)
                if function:
                    functions.setdefault(cell, {})[pin] = function.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s&|^~()]", expression):
        fail(f"cannot read the Liberty function {function!r}")
    return compile(expression, function, "eval")


def is_logic(cell):
    return not (REGISTER.match(cell) or cell == TIE or "sram" in cell or "dlclkp" in cell or "dlxtn" in cell
                or "tapvpwrvgnd" in cell or "lpflow" in cell or "diode" in cell)


# Simulate a netlist's gates from random values on its ports, registers and macros
def simulate(netlist, sources, functions, words, seed):
    random = numpy.random.default_rng(seed)
    value = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell == TIE:
            if "HI" in pins:
                value[pins["HI"]] = numpy.full(words, ~numpy.uint64(0))
            if "LO" in pins:
                value[pins["LO"]] = numpy.zeros(words, numpy.uint64)
    for net, key in sources.items():
        value[net] = key
    # outputs of cells that only this netlist has, such as scan lock-up latches, get values of their own
    for name, (cell, pins) in netlist.instances.items():
        if not is_logic(cell) and cell != TIE:
            for pin, net in pins.items():
                if is_output(cell, pin) and net not in value:
                    value[net] = random.integers(0, 2**64, size=words, dtype=numpy.uint64)
    gates = [name for name, (cell, _) in netlist.instances.items() if is_logic(cell)]
    gate_set = set(gates)
    waiting = {}
    readers = defaultdict(list)
    for name in gates:
        cell, pins = netlist.instances[name]
        count = 0
        for pin, net in pins.items():
            if not is_output(cell, pin) and net in netlist.driver and netlist.driver[net][0] in gate_set:
                count += 1
                readers[netlist.driver[net][0]].append(name)
        waiting[name] = count
    ready = deque(name for name in gates if waiting[name] == 0)
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        for reader in readers[name]:
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
        cell, pins = netlist.instances[name]
        if cell not in functions:
            fail(f"no Liberty function for {cell} ({name})")
        inputs = {}
        for pin, net in pins.items():
            if not is_output(cell, pin):
                if net not in value:
                    fail(f"net {net} into {name} has no value (undriven or unknown source)")
                inputs[pin] = value[net]
        for pin, net in pins.items():
            if is_output(cell, pin):
                value[net] = eval(functions[cell][pin], {}, inputs)
    if done != len(gates):
        fail(f"{len(gates) - done} gates lie on a combinational loop")
    return value


# Write both netlists as combinational modules and prove the pairs with Yosys's equivalence passes
def prove(start, new, source_match, candidates, pairs, work, liberty_text, label):
    import os
    import subprocess
    os.makedirs(work, exist_ok=True)
    gold_shared = {}
    gate_shared = {}
    for index, (net, start_net) in enumerate(source_match.items()):
        gold_shared[start_net] = gate_shared[net] = "s%d" % index
    # Each pair and each candidate is an output of both modules, so its proof cuts only at shared inputs
    gold_outputs = {}
    gate_outputs = {}
    for index, (name, pin) in enumerate(pairs):
        gold_outputs["o%d" % index] = start.pins(name)[pin]
        gate_outputs["o%d" % index] = new.pins(name)[pin]
    candidate_names = {}
    for index, (net, start_net) in enumerate(sorted(candidates.items())):
        gold_outputs["c%d" % index] = start_net
        gate_outputs["c%d" % index] = net
        candidate_names["c%d" % index] = net

    def write(netlist, module, prefix, shared, outputs, path):
        ids = {}
        def wire(net):
            if net in shared:
                return shared[net]
            if net not in ids:
                ids[net] = "%s%d" % (prefix, len(ids))
            return ids[net]
        def value(net):
            if net in netlist.driver and netlist.cell(netlist.driver[net][0]) == TIE:
                return "1'b%d" % (netlist.driver[net][1] == "HI")
            return wire(net)
        inputs = set(shared.values())
        body = []
        driven = set()
        # outputs of cells that only this netlist has, such as new registers, are inputs of their own
        for name, (cell, pins) in netlist.instances.items():
            if not is_logic(cell) and cell != TIE:
                for pin, net in pins.items():
                    if is_output(cell, pin) and net not in shared:
                        ids[net] = "x%s%d" % (prefix, len(ids))
                        inputs.add(ids[net])
        for name, (cell, pins) in netlist.instances.items():
            if not is_logic(cell):
                continue
            driven.update(net for pin, net in pins.items() if is_output(cell, pin))
            # each output as an expression of the cell's Liberty function, so that wires keep their names
            values = {pin: value(net) for pin, net in pins.items()}
            for pin, net in pins.items():
                if is_output(cell, pin):
                    expression = re.sub(r"[A-Za-z_]\w*", lambda m: values[m.group(0)], liberty_text[cell][pin])
                    expression = expression.replace("!", "~").replace("+", "|").replace("*", "&")
                    body.append("  assign %s = %s;" % (values[pin], expression))
        for name, net in sorted(outputs.items()):
            body.append("  assign %s = %s;" % (name, value(net)))
        for net, name in ids.items():
            if name not in inputs and net not in driven and net not in netlist.ports:
                fail(f"net {net} of the {module} netlist has no driver")
        return inputs, body, set(ids.values())

    gold_inputs, gold_body, gold_wires = write(start, "gold", "g", gold_shared, gold_outputs, None)
    gate_inputs, gate_body, gate_wires = write(new, "gate", "h", gate_shared, gate_outputs, None)
    inputs = sorted(gold_inputs | gate_inputs | set(gold_shared.values()))
    outputs = sorted(gold_outputs)
    for module, body, wires, path in (("gold", gold_body, gold_wires, f"gold_{label}.v"),
                                      ("gate", gate_body, gate_wires, f"gate_{label}.v")):
        lines = ["module %s (%s);" % (module, ", ".join(inputs + outputs))]
        lines += ["  input %s;" % name for name in inputs]
        lines += ["  output %s;" % name for name in outputs]
        lines += ["  wire %s;" % name for name in sorted(wires - set(inputs))]
        with open(os.path.join(work, path), "w") as handle:
            handle.write("\n".join(lines + body + ["endmodule"]) + "\n")

    script = ["read_verilog " + os.path.join(work, f"gold_{label}.v") + " " + os.path.join(work, f"gate_{label}.v"),
              "hierarchy -check", "proc", "opt_clean", "equiv_make gold gate equiv", "cd equiv",
              "equiv_simple", "equiv_status"]
    with open(os.path.join(work, f"prove_{label}.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, f"prove_{label}.log")
    status = subprocess.run(["yosys", "-q", "-l", log, "-s", os.path.join(work, f"prove_{label}.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status != 0 or not summary:
        fail(f"the proof did not run or gave no summary (exit {status}, {log})")
    if int(summary.group(1)) != len(outputs):
        fail(f"the proof holds {summary.group(1)} pairs for {len(outputs)} outputs ({log})")
    pin_by_name = {"o%d" % index: pair for index, pair in enumerate(pairs)}
    result = {"nets": [], "pins": []}
    for gold_sig, gate_sig in re.findall(r"Unproven \$equiv \S+: \\(\S+) \\(\S+)", text):
        name = re.sub(r"_gold$", "", gold_sig)
        if name in pin_by_name:
            result["pins"].append(pin_by_name[name])
        elif name in candidate_names:
            result["nets"].append(candidate_names[name])
        else:
            fail(f"unproven pair {gold_sig} {gate_sig} is neither a candidate nor a register input ({log})")
    if len(result["nets"]) + len(result["pins"]) != int(summary.group(3)):
        fail(f"{summary.group(3)} pairs unproven and {len(result['nets']) + len(result['pins'])} read ({log})")
    print(f"eco cones: {label}: {summary.group(1)} pairs, {summary.group(2)} proved, {summary.group(3)} unproven")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed sources")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--words", type=int, default=256, help="64-bit words of random values")
    args = parser.parse_args()

    liberty_text = read_functions(args.liberty)
    functions = {cell: {pin: python_expression(f) for pin, f in pins.items()} for cell, pins in liberty_text.items()}
    start = Netlist(args.start)
    new = Netlist(args.new)
    print(f"eco cones: start netlist {len(start.instances)} instances, new netlist {len(new.instances)}")

    # Give both netlists the same random values on inputs, register outputs and macro outputs
    # Patterns come in blocks of different bias, so that wide ANDs and ORs, such as an all-zero test of
    # a 64-bit register, take both values; unbiased patterns alone miss changes behind such conditions.
    random = numpy.random.default_rng(1)
    biases = [0.5, 1 / 64, 63 / 64, 1 / 8, 7 / 8]
    block = 8
    if args.words % block:
        fail(f"--words must be a multiple of {block}")
    block_bias = [biases[index % len(biases)] if index % 2 == 0 else None for index in range(args.words // block)]
    def draw():
        words = []
        for bias in block_bias:
            if bias is None:
                bias = biases[random.integers(0, len(biases))]
            bits = random.random((block, 64)) < bias
            words.append(numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(block))
        return numpy.concatenate(words)
    start_sources = {}
    new_sources = {}
    for port, kind in new.ports.items():
        if kind == "input":
            if start.ports.get(port) != "input":
                fail(f"input {port} is not an input of the start netlist")
            start_sources[port] = new_sources[port] = draw()
    added_registers = []
    for name, (cell, pins) in new.instances.items():
        if not (REGISTER.match(cell) or "sram" in cell or "dlclkp" in cell or "dlxtn" in cell):
            continue
        if name not in start.instances:
            if not REGISTER.match(cell):
                fail(f"new instance {name} of {cell} is not a register")
            added_registers.append(name)
        for pin, net in pins.items():
            if is_output(cell, pin):
                key = draw()
                new_sources[net] = key
                if name in start.instances:
                    start_net = start.pins(name).get(pin)
                    if start_net is None:
                        fail(f"{name}/{pin} is not in the start netlist")
                    start_sources[start_net] = key
    for name, (cell, pins) in start.instances.items():
        if (REGISTER.match(cell) or "sram" in cell or "dlclkp" in cell or "dlxtn" in cell) and name not in new.instances:
            fail(f"start register or macro {name} is not in the new netlist")
        if (REGISTER.match(cell) or "sram" in cell) and name in new.instances:
            for pin, net in pins.items():
                if is_output(cell, pin) and net not in start_sources:
                    fail(f"{name}/{pin} of the start netlist has no counterpart")
    start_value = simulate(start, start_sources, functions, args.words, 2)
    new_value = simulate(new, new_sources, functions, args.words, 3)

    # Nets of the start netlist by their values
    # A net whose value is nearly constant over the random patterns is not matched, since such
    # signatures are shared by unrelated nets (a wide AND reads 0 on every pattern).
    bits = args.words * 64
    def balanced(signature):
        ones = int(sum(bin(int(word)).count("1") for word in signature))
        return bits // 64 <= ones <= bits - bits // 64
    def prefer(net):
        if net in start.driver:
            cell = start.cell(start.driver[net][0])
            return 1 if BUFFER.match(cell) else 0
        return 0
    by_signature = {}
    for net, signature in start_value.items():
        if signature is None:
            continue
        key = signature.tobytes()
        if key not in by_signature or prefer(net) < prefer(by_signature[key]):
            by_signature[key] = net
    def match(net):
        signature = new_value.get(net)
        if signature is None:
            return None
        if net in new_sources:
            # ports and outputs of registers and macros in both netlists
            for start_net, key in start_sources.items():
                pass
        found = by_signature.get(signature.tobytes())
        if found is None:
            return None
        if not balanced(signature) and not (net in new_sources):
            return None
        return found

    source_match = {}
    for net, key in new_sources.items():
        for start_net, start_key in start_sources.items():
            if start_key is key:
                source_match[net] = start_net
                break

    def start_net_for(net):
        if net in source_match:
            return source_match[net]
        if net in new.driver and new.cell(new.driver[net][0]) == TIE:
            return None
        return match(net)

    # Register and macro inputs whose function changed, proved with only the shared inputs as cut points
    # Registers, macros and clock gates are cut out: their outputs become shared inputs and their inputs
    # outputs, so each proof is combinational.
    pairs = [(name, pin) for name, (cell, pins) in new.instances.items() if name in start.instances
             and not is_logic(cell) and cell != TIE for pin in pins if not is_output(cell, pin)
             and pin != "CLK" and not pin.startswith("clk")]
    # The pairs are proved in four parts side by side
    from concurrent.futures import ThreadPoolExecutor
    parts = [pairs[index::4] for index in range(4)]
    with ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda item: prove(start, new, source_match, {}, item[1], args.work, liberty_text,
                                                   f"inputs_{item[0]}"), enumerate(parts)))
    changed = [(name, pin, new.pins(name)[pin]) for result in results for name, pin in result["pins"]]
    print(f"eco cones: {len(pairs)} register and macro inputs compared, {len(changed)} changed")

    # Nets inside the cones to copy that the start netlist may already carry
    # Candidates come from the signatures and must be proved; one that is not is dropped and the proof
    # rerun, since the others may have used it as a cut point.
    cone = set()
    work = deque(net for _, _, net in changed)
    for name in added_registers:
        for pin, net in new.pins(name).items():
            if not is_output(new.cell(name), pin) and pin != "CLK":
                work.append(net)
    while work:
        net = work.popleft()
        if net in cone or net in source_match or net not in new.driver:
            continue
        cone.add(net)
        name, _ = new.driver[net]
        if is_logic(new.cell(name)):
            work.extend(n for p, n in new.pins(name).items() if not is_output(new.cell(name), p))
    candidates = {}
    for net in cone:
        if net in new.driver and new.cell(new.driver[net][0]) == TIE:
            continue
        found = by_signature.get(new_value[net].tobytes())
        if found is not None and found not in start_sources:
            candidates[net] = found
    print(f"eco cones: {len(cone)} nets in the changed cones, {len(candidates)} with a candidate in the start netlist")
    unproven = prove(start, new, source_match, candidates, [], args.work, liberty_text, "cones")
    for net in unproven["nets"]:
        del candidates[net]
    print(f"eco cones: {len(candidates)} nets of the cones proved equal to start nets")

    # The gates to copy: back from the changed and new inputs to nets the start netlist carries
    needed = []
    needed_set = set()
    connection = {}
    work = deque(net for _, _, net in changed)
    for name in added_registers:
        for pin, net in new.pins(name).items():
            if not is_output(new.cell(name), pin) and pin != "CLK":
                work.append(net)
    while work:
        net = work.popleft()
        if net in connection:
            continue
        if net in new.driver and new.cell(new.driver[net][0]) == TIE:
            connection[net] = "constant:" + new.driver[net][1]
            continue
        found = source_match.get(net, candidates.get(net))
        if found is not None:
            connection[net] = found
            continue
        if net not in new.driver:
            fail(f"new net {net} has no driver")
        name, _ = new.driver[net]
        cell = new.cell(name)
        if name in added_registers:
            connection[net] = "new:" + net
            continue
        if not is_logic(cell):
            fail(f"{net} is driven by {name} ({cell}), which the start netlist lacks")
        connection[net] = "new:" + net
        if name not in needed_set:
            needed_set.add(name)
            needed.append(name)
            for pin, input_net in new.pins(name).items():
                if not is_output(cell, pin):
                    work.append(input_net)

    # Gates of the start netlist that only the replaced inputs read
    # A start net that the copied cones read stays, with the gates that drive it.
    kept = {target for target in connection.values() if not target.startswith(("new:", "constant:"))}
    dead = set()
    removed_loads = defaultdict(int)
    cut = deque()
    for name, pin, _ in changed:
        net = start.pins(name)[pin]
        removed_loads[net] += 1
        cut.append(net)
    while cut:
        net = cut.popleft()
        if net not in start.driver or net in start.ports:
            continue
        name, _ = start.driver[net]
        cell = start.cell(name)
        if name in dead or not is_logic(cell):
            continue
        outputs = [n for p, n in start.pins(name).items() if is_output(cell, p)]
        if any(removed_loads[n] < len(start.loads[n]) or n in kept for n in outputs):
            continue
        dead.add(name)
        for pin, input_net in start.pins(name).items():
            if not is_output(cell, pin):
                removed_loads[input_net] += 1
                cut.append(input_net)

    # Write the edit list
    def target(net):
        return connection[net] if net in connection else "new:" + net

    lines = []
    for name in sorted(needed):
        lines.append(f"cell\teco_{name}\t{new.cell(name)}")
    for name in sorted(added_registers):
        lines.append(f"register\t{name}\t{new.cell(name)}")
    for name in sorted(needed):
        for pin, net in sorted(new.pins(name).items()):
            lines.append(f"connect\teco_{name}\t{pin}\t{target(net)}")
    for name in sorted(added_registers):
        for pin, net in sorted(new.pins(name).items()):
            if pin != "CLK":
                lines.append(f"connect\t{name}\t{pin}\t{target(net)}")
    for name, pin, net in sorted(changed):
        lines.append(f"reconnect\t{name}\t{pin}\t{target(net)}")
    for name in sorted(dead):
        lines.append(f"remove\t{name}\t{start.cell(name)}")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write(f"random patterns: {bits}\n")
        handle.write(f"gates copied from the new netlist: {len(needed)}\n")
        handle.write(f"registers added: {len(added_registers)}\n")
        handle.write(f"register and macro inputs changed: {len(changed)}\n")
        for name, pin, _ in sorted(changed):
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"start gates removed: {len(dead)}\n")
    print(open(args.report).read(), end="")
    print(f"eco cones: wrote {args.edits}")


if __name__ == "__main__":
    main()
