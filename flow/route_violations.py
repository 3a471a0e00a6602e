"""Detailed-route violations by floorplan region and by 10 um square.

Called as: openroad -python -exit flow/route_violations.py <routed .odb> <router's -output_drc report>

Prints the count of violations in each region of the floorplan (flow/floorplan.py), the kinds
and layers of the violations, and the 20 squares of 10 um with the most, with the cell
utilisation of each square (taps, fill and macros left out). It fails on a report entry that
it cannot read.
"""
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan as fp  # noqa: E402
from openroad import Design, Tech  # noqa: E402

ENTRY = re.compile(r"violation type: ([^\n]*)\n\tsrcs:[^\n]*\n\tbbox = \(([\d.]+), ([\d.]+)\) - "
                   r"\(([\d.]+), ([\d.]+)\) on Layer (\w+)")
SQUARE = 10.0
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    odb, report = sys.argv[1], sys.argv[2]
    text = Path(report).read_text()
    entries = ENTRY.findall(text)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"route_violations: {text.count('violation type:') - len(entries)} entries of {report} "
                 "could not be read")

    tech = Tech()
    design = Design(tech)
    design.readDb(odb)
    block = design.getBlock()
    try:
        plan = fp.plan_from_block(block)
    except fp.FloorplanError as error:
        sys.exit(f"route_violations: {error}")
    dbu = plan.dbu
    regions = plan.regions()

    def region(x, y):
        for name, box in regions:
            if box.x0 <= x * dbu < box.x1 and box.y0 <= y * dbu < box.y1:
                return name
        return "elsewhere"

    by_region = collections.Counter()
    by_kind = collections.Counter()
    by_square = collections.Counter()
    for kind, x0, y0, x1, y1, layer in entries:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        by_region[region(x, y)] += 1
        by_kind[(kind, layer)] += 1
        by_square[(int(x // SQUARE), int(y // SQUARE))] += 1

    cell_area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(NOT_LOGIC):
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        cell_area[(int(x // SQUARE), int(y // SQUARE))] += \
            (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu

    print(f"violations: {len(entries)}")
    print("region          violations")
    for name, _ in regions:
        print(f"{name:15s} {by_region[name]:10d}")
    print(f"{'elsewhere':15s} {by_region['elsewhere']:10d}")
    print("kind and layer")
    for (kind, layer), count in by_kind.most_common(12):
        print(f"  {count:6d}  {kind} {layer}")
    print(f"squares of {SQUARE:.0f} um with the most violations")
    print("   x um   y um  violations  cell util %  region")
    for (gx, gy), count in by_square.most_common(20):
        util = 100 * cell_area[(gx, gy)] / (SQUARE * SQUARE)
        print(f"  {gx * SQUARE:5.0f}  {gy * SQUARE:5.0f}  {count:10d}  {util:11.1f}  "
              f"{region((gx + 0.5) * SQUARE, (gy + 0.5) * SQUARE)}")


main()
