import re
import sys

import pya

# Layers named in the reduced platform's layer map, which stops at M7. Any shape on another
# layer fails, and so does a GDS that cannot be read or holds no shape at all.
gds_path = gds  # noqa: F821 (set by klayout -rd gds=...)
map_path = map  # noqa: F821 (set by klayout -rd map=...)

named = {}
with open(map_path) as lyt:
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", lyt.read()):
        named[(int(layer), int(datatype))] = name
if not named:
    print(f"gds_layers: no layer map in {map_path}")
    sys.exit(1)

layout = pya.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    print(f"gds_layers: {gds_path} could not be read: {error}")
    sys.exit(1)
top = layout.top_cells()
if len(top) != 1:
    print(f"gds_layers: {len(top)} top cells in {gds_path}")
    sys.exit(1)
top = top[0]

found = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if top.bbox_per_layer(index).empty():
        continue
    found.append((info.layer, info.datatype))

failed = 0
print(f"gds_layers: {gds_path}, top cell {top.name}")
for key in sorted(found):
    name = named.get(key)
    print(f"  {key[0]:3d}/{key[1]:<3d} {name or 'not in the layer map'}")
    if name is None:
        failed += 1
if not found:
    print("gds_layers: FAILED, no shape in the layout")
    sys.exit(1)
if failed:
    print(f"gds_layers: FAILED, {failed} layers outside the M1 to M7 map")
    sys.exit(1)
print(f"gds_layers: passed, {len(found)} layers, none above M7")
