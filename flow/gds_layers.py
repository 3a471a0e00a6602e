import re
import sys

import pya

# The kit's full layer map names V7, M8, V8, M9 and V9, which the reduced platform leaves out.
# Any shape on those layer numbers fails, and so does a GDS that cannot be read or holds no
# shape at all. The cells' front-end layers are named in neither map and are only listed.
gds_path = gds  # noqa: F821 (set by klayout -rd gds=...)
map_path = map  # noqa: F821 (set by klayout -rd map=..., the reduced platform's map)
full_path = full  # noqa: F821 (set by klayout -rd full=..., the kit's own map)


def read_map(path):
    with open(path) as lyt:
        found = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", lyt.read())
    return {(int(layer), int(datatype)): name for name, layer, datatype in found}


named = read_map(map_path)
full_named = read_map(full_path)
above = {layer for (layer, datatype), name in full_named.items() if re.match(r"^(V[7-9]|M[89])\b", name)}
if not named or not above:
    print(f"gds_layers: no layer map in {map_path} or no layer above M7 in {full_path}")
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
    if key[0] in above:
        label = f"{full_named.get(key, 'layer ' + str(key[0]))}, above M7"
        failed += 1
    else:
        label = named.get(key) or full_named.get(key) or "cell layer, in neither map"
    print(f"  {key[0]:3d}/{key[1]:<3d} {label}")
if not found:
    print("gds_layers: FAILED, no shape in the layout")
    sys.exit(1)
if failed:
    print(f"gds_layers: FAILED, {failed} layers above M7")
    sys.exit(1)
print(f"gds_layers: passed, {len(found)} layers, none above M7")
