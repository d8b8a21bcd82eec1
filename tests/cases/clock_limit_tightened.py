# Clock-path slew limit tightened below the tree's slew

import re
import sys

# Usage: clock_limit_tightened.py GOOD.sdc BAD.sdc LIMIT
# The copy asks the clock tree for a slew that its leaves do not reach, so the clock slew check must fail.
source, target, limit = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as infile:
    text = infile.read()
text, count = re.subn(r"(?m)^(\s*set_max_transition\s+-clock_path\s+)[0-9.]+", r"\g<1>" + limit, text)
if count != 1:
    sys.exit(f"case: {source} has {count} clock-path slew limits, not one")
with open(target, "w") as outfile:
    outfile.write(text)
print(f"case: clock-path slew limit set to {limit} ns in {target}")
