#!/usr/bin/env python3
# Clock-enable inputs with one defect

import os
import re
import shutil
import sys
from pathlib import Path

good, bad, defect = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
if defect not in ("dump_cut", "group_dropped"):
    sys.exit(f"case: unknown defect {defect}")

# Link the inputs that stay as they are
if bad.exists():
    shutil.rmtree(bad)
bad.mkdir(parents=True)
for name in ("registers.tsv", "workload.vcd", "workload.log"):
    if not (good / name).exists():
        sys.exit(f"case: no {good / name}")
    if not (defect == "dump_cut" and name == "workload.vcd") and not (defect == "group_dropped"
                                                                      and name == "registers.tsv"):
        (bad / name).symlink_to((good / name).resolve())

# End the dump at the first time stamp past 60% of its length, as a run that stopped early would
if defect == "dump_cut":
    size = os.path.getsize(good / "workload.vcd")
    with open(good / "workload.vcd", "rb") as source, open(bad / "workload.vcd", "wb") as target:
        target.write(source.read(int(size * 0.6)))
        for line in source:
            if line.startswith(b"#"):
                break
            target.write(line)
    print(f"case: dump cut to {os.path.getsize(bad / 'workload.vcd')} of {size} bytes")

# Take the registers of channel 5 of lane 2's pairing engine out of the list
if defect == "group_dropped":
    pattern = re.compile(r"g_lane\[2\]\.u_lane\.u_engine\.(\w+\[5\]|g_\w+\[5\]\.\w+)\t")
    kept, dropped = [], []
    for line in open(good / "registers.tsv"):
        (dropped if pattern.match(line) else kept).append(line)
    if not dropped:
        sys.exit("case: no register of channel 5 of g_lane[2].u_lane.u_engine in the list")
    (bad / "registers.tsv").write_text("".join(kept))
    flops = sum(int(line.split("\t")[1]) for line in dropped)
    print(f"case: {len(dropped)} registers of {flops} flops dropped from the list "
          f"({', '.join(line.split(chr(9))[0].rsplit('.', 1)[1] for line in dropped)})")
