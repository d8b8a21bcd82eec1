#!/usr/bin/env python3
# Bad input for the GDS antenna check: one transistor whose gate reaches 100 um of met3 and no diffusion
# The gate is 0.15 x 0.42 um, so the met3 side area gives a ratio of about 2,540 against the limit of 400.
# Usage: antenna_long_met3.py OUTPUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, datatype, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))


box(65, 20, 0.0, 0.0, 1.0, 0.42)       # diff
box(66, 20, 0.425, -0.2, 0.575, 1.0)   # poly across it: the gate
box(66, 20, 0.35, 0.62, 0.66, 0.95)    # poly pad
box(66, 44, 0.42, 0.7, 0.59, 0.87)     # licon
box(67, 20, 0.35, 0.62, 0.66, 3.0)     # li1
box(67, 44, 0.42, 2.5, 0.59, 2.67)     # mcon
box(68, 20, 0.3, 2.4, 0.7, 3.0)        # met1
box(68, 44, 0.42, 2.55, 0.57, 2.7)     # via
box(69, 20, 0.3, 2.4, 0.7, 3.0)        # met2
box(69, 44, 0.4, 2.5, 0.6, 2.7)        # via2
box(70, 20, 0.3, 2.4, 100.0, 2.7)      # met3, 100 um long
top.shapes(layout.layer(70, 5)).insert(db.DText("long_met3", db.DTrans(db.DVector(50.0, 2.55))))
layout.write(sys.argv[1])
print(f"antenna case: wrote {sys.argv[1]}")
