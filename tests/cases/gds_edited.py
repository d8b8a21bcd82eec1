#!/usr/bin/env python3
# GDS with one standard cell moved, or with one met2 wire added

import sys

import klayout.db as db

EDITS = {
    "cell_moved": "one standard cell of the top cell moved two sites to the east",
    "met2_wire": "one 10 um met2 wire added in the top cell, a metal-only edit",
}

if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
    sys.exit("usage: gds_edited.py EDIT GOOD BAD (edits: " + ", ".join(EDITS) + ")")
edit, good, bad = sys.argv[1:]
layout = db.Layout()
layout.read(good)
top = layout.top_cells()[0]

# Move the middle logic cell of the top cell
if edit == "cell_moved":
    instances = [instance for instance in top.each_inst()
                 if instance.cell.name.startswith("sky130_fd_sc_hd__")
                 and not instance.cell.name.startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap",
                                                        "sky130_fd_sc_hd__tap"))]
    if not instances:
        sys.exit(f"case: no standard cell in the top cell of {good}")
    instances.sort(key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    instance = instances[len(instances) // 2]
    origin = instance.trans.disp
    instance.transform(db.Trans(db.Vector(round(0.92 / layout.dbu), 0)))
    print(f"case: {instance.cell.name} at ({origin.x * layout.dbu:.2f}, {origin.y * layout.dbu:.2f}) moved by 0.92 um")

# Add a met2 wire in the middle of the die
else:
    box = top.bbox()
    centre = box.center()
    wire = db.Box(centre.x, centre.y, centre.x + round(10.0 / layout.dbu), centre.y + round(0.14 / layout.dbu))
    top.shapes(layout.layer(69, 20)).insert(wire)
    print(f"case: met2 wire added at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f})")

layout.write(bad)
print(f"case: {EDITS[edit]}: wrote {bad}")
