import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan as fp  # noqa: E402
from openroad import Design, Tech  # noqa: E402


def overlap(a, b):
    return fp.Rect(max(a.x0, b.x0), max(a.y0, b.y0), min(a.x1, b.x1), min(a.y1, b.y1)).area()


def main():
    parser = argparse.ArgumentParser(
        description="Utilisation of each floorplan region after global placement. Called as: "
                    "openroad -python -exit flow/region_util.py <results>/3_3_place_gp.odb "
                    "<reports>/region_util.txt")
    parser.add_argument("odb", help="globally placed database")
    parser.add_argument("report", help="text table to write")
    args = parser.parse_args(sys.argv[1:])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    try:
        plan = fp.plan_from_block(block)
    except fp.FloorplanError as error:
        print(f"region_util: {error}", file=sys.stderr)
        sys.exit(1)
    regions = plan.regions()

    # row area by region
    free = [0] * len(regions)
    for row in block.getRows():
        box = row.getBBox()
        rect = fp.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for index, (_, region) in enumerate(regions):
            free[index] += overlap(rect, region)

    # cells by their centre
    used = [0] * len(regions)
    count = [0] * len(regions)
    outside = placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        placed += 1
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        for index, (_, region) in enumerate(regions):
            if region.x0 <= x < region.x1 and region.y0 <= y < region.y1:
                used[index] += master.getWidth() * master.getHeight()
                count[index] += 1
                break
        else:
            outside += 1
    if placed == 0:
        print("region_util: no placed cells in the database", file=sys.stderr)
        sys.exit(1)

    um2 = plan.dbu * plan.dbu
    lines = [f"{'region':12s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} "
             f"{'rows um2':>10s} {'cells':>7s} {'cell um2':>10s} {'util %':>7s}"]
    for index, (name, region) in enumerate(regions):
        util = 100 * used[index] / free[index] if free[index] else float("nan")
        lines.append(f"{name:12s} {plan.um(region.x0):8.2f} {plan.um(region.y0):8.2f} "
                     f"{plan.um(region.x1):8.2f} {plan.um(region.y1):8.2f} "
                     f"{free[index] / um2:10.0f} {count[index]:7d} {used[index] / um2:10.0f} {util:7.1f}")
    total_free, total_used = sum(free), sum(used)
    lines.append(f"{'all':12s} {'':8s} {'':8s} {'':8s} {'':8s} {total_free / um2:10.0f} "
                 f"{sum(count):7d} {total_used / um2:10.0f} {100 * total_used / total_free:7.1f}")
    lines.append(f"{outside} placed cells lie outside every region (in halos or under macros)")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
