import sys

import klayout.db as db

# The partition's pins stand on the pin purpose (datatype 16) only, and the top's wires end at their
# edge, so the metal would not touch once merged. Each pin shape is copied onto its drawing layer.
source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(layer_index)
    for shape in shapes.each():
        top.shapes(drawing).insert(shape)
        copied += 1
if copied == 0:
    sys.exit(f"{source}: no pin shapes on datatype 16")
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{copied} pin shapes copied to their drawing layers")
