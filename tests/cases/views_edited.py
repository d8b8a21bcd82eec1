#!/usr/bin/env python3
# Hand-off views with one defect

import re
import shutil
import sys
from pathlib import Path

good, bad, defect = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
edited = {"pins_swapped": "tdc_evb.lef", "setup_raised": "tdc_evb_ss_100C_1v60.lib"}[defect]

# Link every view but the one to edit
if bad.exists():
    shutil.rmtree(bad)
bad.mkdir(parents=True)
for path in good.iterdir():
    if path.name != edited:
        (bad / path.name).symlink_to(path.resolve())
text = (good / edited).read_text()

# Swap the shapes of two hit-port pins in the abstract
if defect == "pins_swapped":
    ports = {}
    for name in ("hit0_valid", "hit1_valid"):
        match = re.search(rf"  PIN {re.escape(name)}\n.*?(    PORT\n.*?    END\n)", text, re.S)
        if not match:
            sys.exit(f"case: no pin {name} in {good / edited}")
        ports[name] = match
    first, second = sorted(ports.values(), key=lambda match: match.start(1))
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    print("case: hit0_valid and hit1_valid swap places in the abstract")

# Raise the setup times of the hit inputs by 50 ps in the ss Liberty
if defect == "setup_raised":
    lines = text.split("\n")
    pin = ""
    raising = False
    raised = 0
    for number, line in enumerate(lines):
        header = re.match(r'\s*pin\("([^"]+)"\)', line)
        if header:
            pin = header.group(1)
        if re.match(r"\s*timing\(\)", line):
            raising = False
        if re.match(r"\s*timing_type : setup_rising;", line) and re.match(r"hit\d_(valid|data)", pin):
            raising = True
        if raising and re.match(r'\s*(values\()?"', line):
            lines[number] = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + 0.05:.5f}", line)
            raised += 1
    if not raised:
        sys.exit(f"case: no setup table of a hit input in {good / edited}")
    text = "\n".join(lines)
    print(f"case: {raised} setup table rows of the hit inputs raised by 50 ps")

(bad / edited).write_text(text)
print(f"case: views with {defect} in {bad}")
