import json
import re
import sys

import pya

mapping = {}
text = open(map).read()
for name, purpose, layer, datatype in re.findall(r"'(M\d+)\.(PIN|LABEL) : (\d+)/(\d+)'", text):
    mapping[(int(layer), int(datatype))] = (name, purpose)
boundary = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
if not mapping or not boundary:
    sys.exit(f"gds_pins: {map} names no pin, label or die area layers")
mapping[(int(boundary.group(1)), int(boundary.group(2)))] = ("DIEAREA", "BOUNDARY")

# LOAD
# Only the pin, label and boundary layers are read, and only the top cell's own shapes count.
options = pya.LoadLayoutOptions()
layer_map = pya.LayerMap()
for index, (layer, datatype) in enumerate(mapping):
    layer_map.map(pya.LayerInfo(layer, datatype), index)
options.layer_map = layer_map
options.create_other_layers = False
layout = pya.Layout()
layout.read(gds, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"gds_pins: {gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu

found = {"top": top.name, "dbu": dbu, "pins": {}, "labels": {}, "boundary": []}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name, purpose = mapping[(info.layer, info.datatype)]
    for shape in top.shapes(index).each():
        if shape.is_text():
            point = shape.text.trans.disp
            found["labels"].setdefault(name, []).append([shape.text.string, point.x * dbu, point.y * dbu])
        elif purpose == "BOUNDARY":
            box = shape.bbox()
            found["boundary"].append([box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu])
        elif purpose == "PIN":
            box = shape.bbox()
            if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box())):
                sys.exit(f"gds_pins: a pin shape on {name} is not a rectangle: {shape}")
            found["pins"].setdefault(name, []).append([box.left * dbu, box.bottom * dbu,
                                                        box.right * dbu, box.top * dbu])

with open(out, "w") as handle:
    json.dump(found, handle)
print(f"gds_pins: {top.name}, {sum(len(v) for v in found['pins'].values())} pin shapes, "
      f"{sum(len(v) for v in found['labels'].values())} labels")
