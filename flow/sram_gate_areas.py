#!/usr/bin/env python3
# SRAM input pin gate areas

import argparse
import collections
import os
import re
import sys

# Gate area that the LEF copy gives every input pin, in um2
# The router's antenna check sees only the wires outside the macro, not the macro's own metal on the same net.
# Every traced pin of the kit's macros reaches 0.22 um2 or more, so a pin given 0.06 um2 holds its outside
# wires to about a quarter of what the traced area would allow, and leaves the rest to the macro's metal.
PIN_AREA = 0.06

SUFFIXES = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}
NUMBER = re.compile(r"^([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpf])?[a-z]*$", re.I)


class NetlistError(Exception):
    pass


class Subcircuit:
    def __init__(self, name, ports, line):
        self.name = name
        self.ports = ports
        self.line = line
        self.gates = collections.defaultdict(list)
        self.instances = []
        self.net_users = None


def fail(message):
    print(f"gate areas: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def parse_length(text, where):
    # Plain numbers are micrometres, as the kit's models run at a scale of 1e-6
    # A value with a unit suffix is read as metres, then given in micrometres.
    match = NUMBER.match(text)
    if not match:
        raise NetlistError(f"{where}: cannot read the value {text!r}")
    value = float(match.group(1))
    if match.group(2):
        value *= SUFFIXES[match.group(2).lower()] / 1e-6
    return value


def parse_count(text, where):
    match = NUMBER.match(text)
    if not match or match.group(2):
        raise NetlistError(f"{where}: cannot read the count {text!r}")
    value = float(match.group(1))
    if value <= 0 or value != int(value):
        raise NetlistError(f"{where}: count {text!r} is not a positive whole number")
    return int(value)


def logical_lines(path):
    # Join continuation lines and drop comments
    with open(path, encoding="utf-8", errors="strict") as handle:
        pending = None
        for number, raw in enumerate(handle, 1):
            line = raw.split(" $ ")[0].rstrip()
            if not line.strip() or line.lstrip().startswith("*"):
                continue
            if line.startswith("+"):
                if pending is None:
                    raise NetlistError(f"{path}:{number}: continuation line with nothing before it")
                pending[1] += " " + line[1:]
                continue
            if pending is not None:
                yield pending
            pending = [number, line]
        if pending is not None:
            yield pending


def read_netlist(path):
    subcircuits = {}
    current = None
    pending_instances = []

    for number, line in logical_lines(path):
        where = f"{path}:{number}"
        fields = line.split()
        keyword = fields[0].lower()

        # Subcircuit bounds
        if keyword == ".subckt":
            if current is not None:
                raise NetlistError(f"{where}: .subckt inside {current.name}")
            if len(fields) < 2:
                raise NetlistError(f"{where}: .subckt without a name")
            name = fields[1].lower()
            if name in subcircuits:
                raise NetlistError(f"{where}: subcircuit {fields[1]} defined twice")
            ports = [field.lower() for field in fields[2:] if "=" not in field]
            current = Subcircuit(name, ports, number)
            subcircuits[name] = current
            continue
        if keyword == ".ends":
            if current is None:
                raise NetlistError(f"{where}: .ends without .subckt")
            current = None
            continue
        if keyword.startswith("."):
            continue
        if current is None:
            raise NetlistError(f"{where}: element outside any subcircuit")

        # Elements
        nodes = [field for field in fields[1:] if "=" not in field]
        parameters = {}
        for field in fields[1:]:
            if "=" in field:
                key, _, value = field.partition("=")
                parameters[key.lower()] = value
        kind = keyword[0]
        if kind == "m":
            if len(nodes) != 5:
                raise NetlistError(f"{where}: transistor needs four nodes and a model")
            pending_instances.append((current, where, nodes[:4], nodes[4].lower(), parameters))
        elif kind == "x":
            if len(nodes) < 2:
                raise NetlistError(f"{where}: instance without nodes or cell")
            pending_instances.append((current, where, nodes[:-1], nodes[-1].lower(), parameters))
        elif kind.isalpha():
            continue
        else:
            raise NetlistError(f"{where}: cannot read the line {line[:60]!r}")

    if current is not None:
        raise NetlistError(f"{path}: subcircuit {current.name} has no .ends")
    if not subcircuits:
        raise NetlistError(f"{path}: no subcircuit found")

    # Sort elements into transistors, instances and other devices
    for owner, where, nodes, cell, parameters in pending_instances:
        nodes = [node.lower() for node in nodes]
        multiplier = parse_count(parameters.get("m", "1"), where)
        if cell in subcircuits:
            child = subcircuits[cell]
            if len(nodes) != len(child.ports):
                raise NetlistError(f"{where}: {len(nodes)} nodes on {cell}, which has {len(child.ports)} ports")
            owner.instances.append((nodes, child, multiplier, where))
        elif "fet" in cell:
            if len(nodes) != 4:
                raise NetlistError(f"{where}: transistor {cell} needs four nodes")
            if "w" not in parameters or "l" not in parameters:
                raise NetlistError(f"{where}: transistor without W or L")
            width = parse_length(parameters["w"], where)
            length = parse_length(parameters["l"], where)
            if not (0.01 <= width <= 1000 and 0.01 <= length <= 100):
                raise NetlistError(f"{where}: W={width} L={length} is no size in micrometres")
            # Leave nf out, because W is the width of all fingers together
            owner.gates[nodes[1]].append(width * length * multiplier)
        elif cell.startswith("sky130_fd_pr__"):
            continue
        else:
            owner.instances.append((nodes, None, multiplier, where))
    return subcircuits


class Tracer:
    def __init__(self, subcircuits):
        self.subcircuits = subcircuits
        self.memo = {}
        self.active = set()

    def net_area(self, subcircuit, net):
        # Sum gate area on one net of a subcircuit, down through every instance it reaches
        # Returns area, gate count and the cells that the netlist does not define.
        key = (subcircuit.name, net)
        if key in self.memo:
            return self.memo[key]
        if key in self.active:
            raise NetlistError(f"subcircuit {subcircuit.name} instantiates itself")
        self.active.add(key)

        area = sum(subcircuit.gates.get(net, []))
        gates = len(subcircuit.gates.get(net, []))
        unknown = set()
        for nodes, child, multiplier, where in subcircuit.instances:
            for index, node in enumerate(nodes):
                if node != net:
                    continue
                if child is None:
                    unknown.add(where)
                    continue
                child_area, child_gates, child_unknown = self.net_area(child, child.ports[index])
                area += child_area * multiplier
                gates += child_gates * multiplier
                unknown |= child_unknown

        self.active.discard(key)
        self.memo[key] = (area, gates, frozenset(unknown))
        return self.memo[key]


def lef_input_pins(lines, macro):
    # Input pins of the macro, in file order, with the line index of each DIRECTION INPUT
    pins = []
    in_macro = False
    pin = None
    for index, line in enumerate(lines):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            in_macro = len(fields) > 1 and fields[1] == macro
        elif in_macro and fields[0] == "PIN" and len(fields) > 1:
            pin = fields[1]
        elif in_macro and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif pin is not None and fields[0] == "ANTENNAGATEAREA":
            fail(f"pin {pin} already has an ANTENNAGATEAREA in the kit's LEF")
        elif pin is not None and fields[:3] == ["DIRECTION", "INPUT", ";"]:
            pins.append((pin, index))
    return pins


def bus_forms(pin):
    # The same bit written with the other common bus characters
    match = re.match(r"^(.*)\[(\d+)\]$", pin)
    if not match:
        return [pin]
    base, bit = match.groups()
    return [pin, f"{base}<{bit}>", f"{base}_{bit}_", f"{base}_{bit}", f"{base}{bit}"]


def pin_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Antenna gate area of every SRAM input pin, from the kit's netlist")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--netlist", required=True, help="the kit's SPICE netlist of the macro")
    parser.add_argument("--lef", required=True, help="the kit's LEF of the macro")
    parser.add_argument("--output", required=True, help="LEF copy to write, with the gate areas")
    parser.add_argument("--table", help="pin table to write")
    args = parser.parse_args()

    # Read the netlist
    print(f"gate areas: reading {args.netlist}")
    try:
        subcircuits = read_netlist(args.netlist)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read the netlist: {error}")
    except NetlistError as error:
        fail(str(error))
    top = subcircuits.get(args.macro.lower())
    if top is None:
        fail(f"no subcircuit {args.macro} in {args.netlist}")
    print(f"gate areas: {len(subcircuits)} subcircuits, top {top.name} with {len(top.ports)} ports")

    # Read the LEF pins
    try:
        with open(args.lef, encoding="utf-8") as handle:
            lef_lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read the LEF: {error}")
    pins = lef_input_pins(lef_lines, args.macro)
    if not pins:
        fail(f"no input pin of {args.macro} in {args.lef}")

    # Trace each pin into the netlist
    tracer = Tracer(subcircuits)
    results = []
    for pin, index in pins:
        port = next((form.lower() for form in bus_forms(pin) if form.lower() in top.ports), None)
        if port is None:
            fail(f"LEF input pin {pin} is not a port of subcircuit {top.name}")
        try:
            area, gates, unknown = tracer.net_area(top, port)
        except NetlistError as error:
            fail(str(error))
        value = PIN_AREA
        if area > 0 and not unknown:
            status = "traced"
        else:
            status = "no gate reached" if not unknown else f"reaches an undefined cell ({sorted(unknown)[0]})"
        results.append((pin, index, port, area, gates, value, status))

    traced = [result for result in results if result[6] == "traced"]
    untraced = [result for result in results if result[6] != "traced"]
    if not traced:
        fail(f"no input pin of {args.macro} reaches a gate in the netlist")

    # Write the LEF copy, one area line below each DIRECTION INPUT
    additions = {}
    for pin, index, port, area, gates, value, status in results:
        indent = re.match(r"^\s*", lef_lines[index]).group(0)
        additions[index] = f"{indent}ANTENNAGATEAREA {value:.4f} ;"
    output_lines = []
    for index, line in enumerate(lef_lines):
        output_lines.append(line)
        if index in additions:
            output_lines.append(additions[index])
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".part", "w", encoding="utf-8") as handle:
        handle.write("\n".join(output_lines))
    os.replace(args.output + ".part", args.output)

    # Write the pin table
    if args.table:
        with open(args.table + ".part", "w", encoding="utf-8") as handle:
            handle.write(f"# Antenna gate areas of {args.macro}, written by flow/sram_gate_areas.py from {args.netlist}\n")
            handle.write(f"{'pin':<14} {'gates':>6} {'traced_um2':>11} {'lef_um2':>8}  status\n")
            for pin, index, port, area, gates, value, status in results:
                handle.write(f"{pin:<14} {gates:>6} {area:>11.4f} {value:>8.4f}  {status}\n")
        os.replace(args.table + ".part", args.table)

    # Report by pin group
    groups = collections.OrderedDict()
    for pin, index, port, area, gates, value, status in results:
        groups.setdefault(pin_group(pin), []).append(value)
    for group, values in groups.items():
        print(f"gate areas: {group:<8} {len(values):>3} pins  {min(values):.4f} to {max(values):.4f} um2")
    for pin, index, port, area, gates, value, status in untraced:
        print(f"gate areas: untraced {pin}: {status}, given {value:.4f} um2")
    print(f"gate areas: {len(traced)} of {len(results)} input pins traced, {len(untraced)} untraced, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
