# PORT METAL
# The merged stream carries the block's ports on the pin datatype only, and a few of them reach past the end of
# their wire. Each port shape is drawn on its metal too, so that the port's label sits on metal.
# Usage: klayout -zz -r backend_gds_pins.py -rd in_gds=IN.gds -rd out_gds=OUT.gds
import klayout.db as db

pin_datatype = 251
layout = db.Layout()
layout.read(in_gds)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = top.shapes(layout.layer(info.layer, 0))
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon():
            drawn.insert(shape)
            copied += 1
layout.write(out_gds)
print(f"port shapes drawn on their metal: {copied}")
