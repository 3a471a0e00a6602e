"""Picture of the core clock's tree: each tree buffer's net drawn as straight lines from the
buffer to its loads, coloured by level, with the macros in grey and the leaves (clock gates
and leaf buffers) as dots. Run as: openroad -python -exit flow/clock_picture.py ODB PNG
"""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from region_util import write_png  # noqa: E402

PIXELS_PER_UM = 3
# Colour of the lines out of each kind of driver, from the pin down.
COLOURS = [
    ("ctree_core_clk_pin", (200, 0, 0)),
    ("ctree_core_clk_root", (200, 0, 0)),
    ("ctree_core_clk_l4_", (230, 110, 0)),
    ("ctree_core_clk_l3_", (200, 160, 0)),
    ("ctree_core_clk_l2_", (0, 150, 0)),
    ("ctree_core_clk_l1_", (0, 90, 200)),
]
LEAF = (120, 0, 160)
MACRO = (190, 190, 190)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_picture.py ODB PNG")
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = PIXELS_PER_UM / dbu
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, colour):
        px = int((x - die.xMin()) * scale)
        py = height - 1 - int((y - die.yMin()) * scale)
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def line(a, b, colour):
        steps = int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale) + 1
        for step in range(steps + 1):
            paint(a[0] + (b[0] - a[0]) * step // steps, a[1] + (b[1] - a[1]) * step // steps, colour)

    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            for x in range(box.xMin(), box.xMax(), max(1, int(1 / scale))):
                for y in range(box.yMin(), box.yMax(), max(1, int(1 / scale))):
                    paint(x, y, MACRO)
    drawn = 0
    for prefix, colour in reversed(COLOURS):
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith(prefix):
                continue
            if "_delay_" in name:
                continue
            source = centre(inst)
            for iterm in inst.getITerms():
                if not iterm.isOutputSignal() or iterm.getNet() is None:
                    continue
                for load in iterm.getNet().getITerms():
                    if load.isInputSignal():
                        line(source, centre(load.getInst()), colour)
                        drawn += 1
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        if master.startswith("ICG") or (name.startswith("ctree_core_clk_leaf_") and "_delay_" not in name):
            x, y = centre(inst)
            for dx in range(-1, 2):
                for dy in range(-1, 2):
                    paint(x + dx / scale, y + dy / scale, LEAF)
    if not drawn:
        sys.exit("clock_picture: no net of the core clock's tree found")
    write_png(sys.argv[2], width, height, pixels)
    print(f"clock_picture: {drawn} tree connections drawn in {sys.argv[2]}")


main()
