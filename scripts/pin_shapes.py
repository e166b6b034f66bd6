# Copies the top cell's pin shapes onto their metal's drawing layer. The
# router does not always cover a whole pin with wire, and a parent's wire
# that ends on the uncovered part would otherwise stop short of the metal.
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawing = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing).insert(shape)
            copied += 1
# Without timestamps, a rebuild of an unchanged layout streams the same bytes,
# so that a sign-off run of the earlier file still holds.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
print(f"pin shapes copied to drawing layers: {copied}")
