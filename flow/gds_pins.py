# ======================================================================
# gds_pins.py   Pin shapes of the top cell copied onto their metal
# ======================================================================

import xml.etree.ElementTree as ElementTree

import klayout.db as db

# The layer file that streamed the GDS gives both datatypes.
lefdef = ElementTree.parse(tech).find(".//lefdef")
pin_datatype = int(lefdef.findtext("pins-datatype"))
metal_datatype = int(lefdef.findtext("routing-datatype"))

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, metal_datatype)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1

layout.write(output)
print(f"gds_pins: {copied} pin shapes of {top.name} copied from datatype {pin_datatype} to {metal_datatype}")
