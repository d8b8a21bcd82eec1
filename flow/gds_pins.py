# Pin shapes on the drawing datatype

import sys
import klayout.db as db

# Copy every pin shape (datatype 16) of the top cell to datatype 20
# The flow streams pins on datatype 16 alone, and the metal there is what a wire above must meet.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
print(f"gds: copied {copied} pin shapes of {top.name} to datatype 20")
if copied == 0:
    sys.exit("gds: no pin shapes found")
layout.write(target)
