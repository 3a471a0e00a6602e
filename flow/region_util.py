import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan as fp  # noqa: E402
from openroad import Design, Tech  # noqa: E402

# One congestion entry of global_route -congestion_report_file.
CONGESTION = re.compile(r"violation type: (Horizontal|Vertical) congestion\n\tsrcs:[^\n]*\n"
                        r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
                        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
PIXELS_PER_UM = 2.5
BLOCK = 4                       # pixels a side over which cell density is averaged


def overlap(a, b):
    return fp.Rect(max(a.x0, b.x0), max(a.y0, b.y0), min(a.x1, b.x1), min(a.y1, b.y1)).area()


def region_of(regions, x, y):
    for index, (_, region) in enumerate(regions):
        if region.x0 <= x < region.x1 and region.y0 <= y < region.y1:
            return index
    return None


def read_congestion(path, dbu):
    text = Path(path).read_text()
    entries = []
    for direction, _, _, overflow, x0, y0, x1, y1 in CONGESTION.findall(text):
        box = fp.Rect(*(int(round(float(value) * dbu)) for value in (x0, y0, x1, y1)))
        entries.append((direction, int(overflow), box))
    if not entries and "violation type" in text:
        raise ValueError(f"{path}: congestion entries found but none could be read")
    return entries


# PICTURE
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def draw(block, plan, congestion, path):
    """Cell density in blue, macros in grey, halos in light grey, overflow in red."""
    dbu = plan.dbu
    die = block.getDieArea()
    scale = PIXELS_PER_UM / dbu
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    block_area = (scale / BLOCK) ** 2                # cell area to a share of one block
    density = [0.0] * ((width // BLOCK + 1) * (height // BLOCK + 1))
    overflow = [0] * (width * height)
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append(box)
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED") or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        x = int((box.xMin() + box.xMax()) / 2 * scale) // BLOCK
        y = int((box.yMin() + box.yMax()) / 2 * scale) // BLOCK
        if 0 <= x < width // BLOCK + 1 and 0 <= y < height // BLOCK + 1:
            density[y * (width // BLOCK + 1) + x] += master.getWidth() * master.getHeight() * block_area
    for _, amount, box in congestion:
        for y in range(int(box.y0 * scale), int(box.y1 * scale) + 1):
            for x in range(int(box.x0 * scale), int(box.x1 * scale) + 1):
                if 0 <= x < width and 0 <= y < height:
                    overflow[y * width + x] += amount

    pixels = bytearray([255] * (width * height * 3))

    def paint(x, y, colour):
        row = height - 1 - y
        pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    halo = plan.halo * scale
    for box in macros:
        for y in range(int(box.yMin() * scale - halo), int(box.yMax() * scale + halo) + 1):
            for x in range(int(box.xMin() * scale - halo), int(box.xMax() * scale + halo) + 1):
                if 0 <= x < width and 0 <= y < height:
                    inside = box.xMin() * scale <= x <= box.xMax() * scale and box.yMin() * scale <= y <= box.yMax() * scale
                    paint(x, y, (150, 150, 150) if inside else (215, 215, 215))
    for y in range(height):
        for x in range(width):
            fill = min(1.0, density[(y // BLOCK) * (width // BLOCK + 1) + x // BLOCK] / 0.6)
            if fill > 0:
                shade = int(235 * (1 - fill))
                paint(x, y, (shade, shade, 255))
            if overflow[y * width + x]:
                strength = min(1.0, overflow[y * width + x] / 4)
                paint(x, y, (255, int(160 * (1 - strength)), 0))
    for x in range(width):
        paint(x, 0, (0, 0, 0))
        paint(x, height - 1, (0, 0, 0))
    for y in range(height):
        paint(0, y, (0, 0, 0))
        paint(width - 1, y, (0, 0, 0))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(
        description="Utilisation of each floorplan region after global placement, and the overflow of a "
                    "global route by region. Called as: openroad -python -exit flow/region_util.py "
                    "<results>/3_3_place_gp.odb <reports>/region_util.txt "
                    "[--congestion <global_route congestion report>] [--picture <png>]")
    parser.add_argument("odb", help="globally placed database")
    parser.add_argument("report", help="text table to write")
    parser.add_argument("--congestion", help="congestion report of global_route -congestion_report_file")
    parser.add_argument("--picture", help="PNG of cell density, macros and overflow to write")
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

    congestion = []
    if args.congestion:
        try:
            congestion = read_congestion(args.congestion, plan.dbu)
        except (OSError, ValueError) as error:
            print(f"region_util: {error}", file=sys.stderr)
            sys.exit(1)

    # ROW AREA BY REGION
    free = [0] * len(regions)
    for row in block.getRows():
        box = row.getBBox()
        rect = fp.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for index, (_, region) in enumerate(regions):
            free[index] += overlap(rect, region)

    # CELLS BY THEIR CENTRE
    used = [0] * len(regions)
    count = [0] * len(regions)
    outside = placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        placed += 1
        box = inst.getBBox()
        index = region_of(regions, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        if index is None:
            outside += 1
            continue
        used[index] += master.getWidth() * master.getHeight()
        count[index] += 1
    if placed == 0:
        print("region_util: no placed cells in the database", file=sys.stderr)
        sys.exit(1)

    # OVERFLOW BY REGION
    # Overflow over a macro or its halo is counted apart, since no cell can move there.
    keep_outs = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            keep_outs.append(fp.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()).grown(plan.halo, plan.halo))
    horizontal = [0] * (len(regions) + 1)
    vertical = [0] * (len(regions) + 1)
    for direction, amount, box in congestion:
        x, y = (box.x0 + box.x1) // 2, (box.y0 + box.y1) // 2
        if any(keep.x0 <= x < keep.x1 and keep.y0 <= y < keep.y1 for keep in keep_outs):
            index = len(regions)
        else:
            index = region_of(regions, x, y)
            index = len(regions) if index is None else index
        if direction == "Horizontal":
            horizontal[index] += amount
        else:
            vertical[index] += amount

    um2 = plan.dbu * plan.dbu
    lines = [f"{'region':14s} {'x0':>8s} {'y0':>8s} {'x1':>8s} {'y1':>8s} "
             f"{'rows um2':>10s} {'cells':>7s} {'cell um2':>10s} {'util %':>7s} {'ovfl H':>7s} {'ovfl V':>7s}"]
    for index, (name, region) in enumerate(regions):
        util = 100 * used[index] / free[index] if free[index] else float("nan")
        lines.append(f"{name:14s} {plan.um(region.x0):8.2f} {plan.um(region.y0):8.2f} "
                     f"{plan.um(region.x1):8.2f} {plan.um(region.y1):8.2f} "
                     f"{free[index] / um2:10.0f} {count[index]:7d} {used[index] / um2:10.0f} {util:7.1f} "
                     f"{horizontal[index]:7d} {vertical[index]:7d}")
    lines.append(f"{'macros, halos':14s} {'':8s} {'':8s} {'':8s} {'':8s} {'':10s} {outside:7d} {'':10s} {'':7s} "
                 f"{horizontal[-1]:7d} {vertical[-1]:7d}")
    total_free, total_used = sum(free), sum(used)
    lines.append(f"{'all':14s} {'':8s} {'':8s} {'':8s} {'':8s} {total_free / um2:10.0f} "
                 f"{sum(count):7d} {total_used / um2:10.0f} {100 * total_used / total_free:7.1f} "
                 f"{sum(horizontal):7d} {sum(vertical):7d}")
    if not args.congestion:
        lines.append("no congestion report given, overflow not counted")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")

    if args.picture:
        draw(block, plan, congestion, args.picture)
        print(f"region_util: picture in {args.picture}")


if __name__ == "__main__":
    main()
