"""Nets whose global-route guides cross each 10 um square, by layer.

Called as: python3 flow/guide_density.py <route.guide> [--dbu N] [--top N] [--square X,Y ...]

A square's count on a layer is the number of distinct nets with at least one guide box on that
layer overlapping the square. It stands for the router's load where the global router's own
capacity model shows no overflow: in the sixth pass the squares with the most nets were those
where the detailed router left its last violations (runs/sixth-full-pass.rst). Prints the median,
90th percentile and maximum per layer, the top squares on M2 and the counts of any squares
named (lower-left corner in um). Fails on a line that it cannot read or on an empty file.
"""
import argparse
import collections
import sys

SQUARE = 10.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guide")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--square", action="append", default=[])
    args = parser.parse_args()

    counts = collections.Counter()
    net = None
    seen = set()
    lines = 0
    with open(args.guide) as guide:
        for number, line in enumerate(guide, 1):
            fields = line.split()
            if not fields:
                continue
            lines += 1
            if len(fields) == 1:
                if fields[0] == "(":
                    if net is None:
                        sys.exit(f"guide_density: {args.guide}:{number}: guide without a net")
                elif fields[0] == ")":
                    net = None
                else:
                    net = fields[0]
                    seen = set()
                continue
            if len(fields) != 5 or net is None:
                sys.exit(f"guide_density: {args.guide}:{number}: cannot read '{line.strip()}'")
            try:
                x0, y0, x1, y1 = (int(value) / args.dbu for value in fields[:4])
            except ValueError:
                sys.exit(f"guide_density: {args.guide}:{number}: cannot read '{line.strip()}'")
            layer = fields[4]
            for i in range(int(x0 // SQUARE), int((x1 - 1e-6) // SQUARE) + 1):
                for j in range(int(y0 // SQUARE), int((y1 - 1e-6) // SQUARE) + 1):
                    key = (i, j, layer)
                    if key not in seen:
                        seen.add(key)
                        counts[key] += 1
    if not lines or not counts:
        sys.exit(f"guide_density: {args.guide} holds no guides")

    print(f"nets crossing each {SQUARE:.0f} um square, by layer, from {args.guide}")
    print(f"{'layer':6s} {'median':>7s} {'p90':>7s} {'max':>7s}")
    for layer in LAYERS:
        values = sorted(count for (_, _, name), count in counts.items() if name == layer)
        if values:
            print(f"{layer:6s} {values[len(values) // 2]:7d} {values[int(len(values) * 0.9)]:7d} {values[-1]:7d}")
    print(f"top squares on M2 (x, y of the lower-left corner in um): " + ", ".join(
        f"({i * SQUARE:.0f}, {j * SQUARE:.0f}) {count}" for count, (i, j, _) in sorted(
            ((count, key) for key, count in counts.items() if key[2] == "M2"), reverse=True)[:args.top]))
    for square in args.square:
        try:
            x, y = (float(value) for value in square.split(","))
        except ValueError:
            sys.exit(f"guide_density: cannot read square '{square}'")
        i, j = int(x // SQUARE), int(y // SQUARE)
        print(f"({x:.0f}, {y:.0f}) " + " ".join(f"{layer} {counts[(i, j, layer)]}" for layer in LAYERS))


if __name__ == "__main__":
    main()
