"""Spare cells taken by a metal-only change"""

import re
import sys

SPARE = re.compile(r"spare_(\d{2})_([a-z0-9]+)_(\d+)$")
LIBRARY = "sky130_fd_sc_hd__"


def read_used(path, tool):
    """Rows of the change's spare list: instance, master, group number and the gate it stands for.

    Lines starting with '#' and a header row whose first field is 'instance' are skipped. Anything else that
    is not four tab-separated fields naming a spare of its own group fails."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"{tool}: FAIL cannot read the list of used spares {path}: {error.strerror}")
    used = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\r").split("\t")
        if number == 1 and fields[0].strip().lower() == "instance":
            continue
        if len(fields) != 4 or not all(field.strip() for field in fields):
            sys.exit(f"{tool}: FAIL {path} line {number} is not four tab-separated fields: {line!r}")
        name, master, group, gate = (field.strip() for field in fields)
        match = SPARE.match(name)
        if not match:
            sys.exit(f"{tool}: FAIL {path} line {number} names {name}, which is no spare_GG_KIND_K cell")
        if not group.isdigit() or int(group) != int(match.group(1)):
            sys.exit(f"{tool}: FAIL {path} line {number} puts {name} in group {group}")
        if name in used:
            sys.exit(f"{tool}: FAIL {path} line {number} lists {name} a second time")
        used[name] = {"master": master if master.startswith(LIBRARY) else LIBRARY + master,
                      "group": match.group(1), "kind": match.group(2), "gate": gate}
    return used
