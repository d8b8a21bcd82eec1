#!/usr/bin/env python3
"""Clock gates rewritten as load enables"""

import re
import sys

GATE = re.compile(r"^(\s*)tdc_clock_gate\s+(\w+)\s*\((.*?)\);\s*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
BLOCK = re.compile(r"always_ff\s*@\(\s*posedge\s+(\w+)(\s+or\s+negedge\s+\w+)?\s*\)\s*begin")
ELSE = re.compile(r"\bend\s+else\s+")


def rewrite(text):
    gates = {}

    # Drop the gates and keep their pins
    def take_gate(match):
        pins = {name: " ".join(value.split()) for name, value in PIN.findall(match.group(3))}
        missing = {"clk", "enable", "test_enable", "gated_clk"} - pins.keys()
        if missing:
            raise SystemExit(f"enable_style: gate {match.group(2)} lacks {', '.join(sorted(missing))}")
        if pins["gated_clk"] in gates:
            raise SystemExit(f"enable_style: two gates drive {pins['gated_clk']}")
        gates[pins["gated_clk"]] = pins
        return ""

    text = GATE.sub(take_gate, text)

    # Clock each gated block by the gate's clock, under its enable
    # A block with an asynchronous reset keeps it, and the enable goes on its first else branch, so a reset branch
    # must not hold an if of its own. The proof of each rewritten copy against its source catches a wrong rewrite.
    out = []
    position = 0
    for match in BLOCK.finditer(text):
        clock = match.group(1)
        if clock not in gates:
            continue
        pins = gates[clock]
        load = f"({pins['enable']}) || ({pins['test_enable']})"
        out.append(text[position:match.start()])
        if match.group(2):
            out.append(f"always_ff @(posedge {pins['clk']}{match.group(2)}) begin")
            rest = ELSE.search(text, match.end())
            if not rest:
                raise SystemExit(f"enable_style: the block on {clock} has a reset but no else branch")
            out.append(text[match.end():rest.start()])
            out.append(f"end else if ({load}) ")
            position = rest.end()
        else:
            out.append(f"always_ff @(posedge {pins['clk']}) if ({load}) begin")
            position = match.end()
        pins["used"] = True
    out.append(text[position:])
    text = "".join(out)

    unused = [name for name, pins in gates.items() if not pins.get("used")]
    if unused:
        raise SystemExit(f"enable_style: no block is clocked by {', '.join(unused)}")
    for name in gates:
        if re.search(rf"(posedge|negedge)\s+{re.escape(name)}\b", text):
            raise SystemExit(f"enable_style: {name} is still used as a clock")
    return text, len(gates)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: enable_style.py SOURCE OUTPUT")
    with open(sys.argv[1]) as source:
        text, count = rewrite(source.read())
    with open(sys.argv[2], "w") as output:
        output.write(text)
    print(f"enable_style: {sys.argv[1]}: {count} gates as enables")


if __name__ == "__main__":
    main()
