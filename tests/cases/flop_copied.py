#!/usr/bin/env python3
# Netlist with one flop copied and one tied to a constant

import re
import sys

netlist, copy = sys.argv[1], sys.argv[2]
copied = sys.argv[3] if len(sys.argv) > 3 else r"u_reg_file\.counter\[5\]"
tied = sys.argv[4] if len(sys.argv) > 4 else r"u_reg_file\.counter\[6\]"
text = open(netlist).read()


def flop(pattern):
    match = re.search(r"^(\s*sky130_fd_sc_hd__df\w+\s+)(\\" + pattern + r"\S*)(\s*\()(.*?)(\);)", text, re.S | re.M)
    if match is None:
        sys.exit(f"case: no flop matches {pattern}")
    return match


# Copy a flop and move one reader of its output to the copy
original = flop(copied)
output = re.search(r"\.Q\(\s*(.*?)\s*\)", original.group(4)).group(1)
twin_net = "flop_copied_q"
twin = original.group(1) + original.group(2) + "_copy" + original.group(3) + \
    re.sub(r"\.Q\([^)]*\)", f".Q({twin_net})", original.group(4)) + original.group(5)
reader = re.search(r"\(\s*" + re.escape(output) + r"\s*\)", text[original.end():])
if reader is None:
    sys.exit(f"case: nothing reads {output}")
start = original.end() + reader.start()
end = original.end() + reader.end()
text = text[:start] + f"({twin_net})" + text[end:]
text = text[:original.end()] + "\n" + twin + text[original.end():]
text = re.sub(r"^(\s*wire\s)", f"  wire {twin_net};\n\\1", text, count=1, flags=re.M)
print(f"case: copied {original.group(2).strip()} and moved one reader of {output} to the copy")

# Tie a flop's data pin low, its reset value
constant = flop(tied)
pins = re.sub(r"\.D\([^)]*\)", ".D(1'b0)", constant.group(4), count=1)
text = text[:constant.start(4)] + pins + text[constant.end(4):]
print(f"case: tied the data pin of {constant.group(2).strip()} low")

open(copy, "w").write(text)
print(f"case: wrote {copy}")
