import pya

# The top's router and the rule deck see a pin only where the metal is also
# on the drawing purpose. Any part of a top-level pin shape that has no
# drawn metal under it is copied there. Only the drawn shapes that touch a
# pin are read, which keeps this quick on a large top.
pin_datatype = int(globals().get("pin_datatype", "2"))
drawing_datatype = int(globals().get("drawing_datatype", "0"))

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype or top.shapes(index).is_empty():
        continue
    target = layout.layer(info.layer, drawing_datatype)
    pins = pya.Region(top.shapes(index))
    drawn = pya.Region()
    for pin in pins.each_merged():
        drawn.insert(pya.Region(top.begin_shapes_rec_touching(target, pin.bbox())))
    missing = pins - drawn
    top.shapes(target).insert(missing)
    copied += missing.count()

layout.write(output)
print(f"gds_pins: {copied} pin shapes copied from datatype {pin_datatype} to {drawing_datatype}")
