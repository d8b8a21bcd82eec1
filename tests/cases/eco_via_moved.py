#!/usr/bin/env python3
"""Copy of a patched DEF with one via of a net moved by a few tracks, for the change's layout check"""

import re
import sys

source, target = sys.argv[1:3]
lines = open(source).readlines()
in_nets = False
for index, line in enumerate(lines):
    if line.startswith('NETS '):
        in_nets = True
    match = re.match(r'(\s+NEW met1 \( )(\d+)( \d+ \) M1M2_PR.*)', line) if in_nets else None
    if match:
        lines[index] = f'{match.group(1)}{int(match.group(2)) + 230}{match.group(3)}\n'
        print(f'case: moved a via in line {index + 1}')
        break
else:
    sys.exit('case: FAIL no via to move')
open(target, 'w').writelines(lines)
