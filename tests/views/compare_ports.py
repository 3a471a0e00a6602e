import argparse
import csv
import re
import sys
from pathlib import Path

# TOLERANCES (ps), reasoned in doc/integration.rst, section Timing model
CHECK_PS = 1.0                  # setup, hold and the clock tree, which come from the same search
OUTPUT_PS = 22.2                # clock-to-output, 2% of the core_clk period

CHECKS = {"setup": CHECK_PS, "hold": CHECK_PS, "output_latest": OUTPUT_PS, "output_earliest": OUTPUT_PS}
TITLES = {"setup": "setup at inputs", "hold": "hold at inputs",
          "output_latest": "latest clock-to-output", "output_earliest": "earliest clock-to-output"}


class CompareError(Exception):
    pass


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["name", "quantity", "edge", "clock", "ps"]:
            raise CompareError(f"{path}: header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            value = row["ps"]
            if value != "none":
                try:
                    value = float(value)
                except (TypeError, ValueError):
                    raise CompareError(f"{path}:{number}: unread figure {row}")
            figures[(row["name"], row["quantity"], row["edge"])] = value
    if not figures:
        raise CompareError(f"{path}: no figures")
    return figures


def clock_tree(liberty, clock):
    """Earliest and latest clock tree path of the Liberty model's clock pin, by edge."""
    text = Path(liberty).read_text()
    found = re.search(r'pin\("%s"\) \{(.*?)\n    \}' % clock, text, re.DOTALL)
    if not found:
        raise CompareError(f"{liberty}: no pin {clock}")
    tree = {}
    for kind, body in re.findall(r"timing_type : (min|max)_clock_tree_path;(.*?)\n      \}", found.group(1),
                                 re.DOTALL):
        for edge, value in re.findall(r'cell_(rise|fall)\(scalar\) \{\s*values\("([-0-9.]+)"\)', body):
            tree[(clock, "tree_earliest" if kind == "min" else "tree_latest", edge)] = float(value)
    if len(tree) != 4:
        raise CompareError(f"{liberty}: pin {clock} has {len(tree)} of the 4 clock tree path values")
    return tree


def main():
    parser = argparse.ArgumentParser(description="Liberty model of dirslice against its flat timing")
    parser.add_argument("flat")
    parser.add_argument("model")
    parser.add_argument("liberty")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args(sys.argv[1:])
    tag = f"liberty-check {args.corner}:"
    flat = read_figures(args.flat)
    model = read_figures(args.model)
    failures = []

    def report(ok, text):
        print(f"{tag} {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    # PORTS
    ports = {key for key in flat if key[1] in CHECKS}
    missing = sorted(ports ^ {key for key in model if key[1] in CHECKS})
    report(not missing, f"{len({key[0] for key in ports})} ports on both sides, every one with its figures"
           + (f": {len(missing)} figures on one side only, first {missing[:3]}" if missing else ""))
    names = sorted({key[0] for key in ports})
    quiet = {key for key in ports if flat[key] == "none" and model.get(key) == "none"}
    untimed = [name for name in names if all(key in quiet for key in ports if key[0] == name)]
    partly = sorted({f"{key[1]} at {key[0]}" for key in quiet if key[0] not in untimed})
    print(f"{tag}      untimed on both sides: {len(untimed)} ports ({', '.join(untimed[:3])}"
          f"{', ...' if len(untimed) > 3 else ''}), and {', '.join(partly) or 'no other figure'}")
    for quantity, tolerance in CHECKS.items():
        pairs, one_sided = [], []
        for key in sorted(ports):
            if key[1] != quantity or key not in model:
                continue
            mine, theirs = flat[key], model[key]
            if mine == "none" and theirs == "none":
                continue
            if "none" in (mine, theirs):
                one_sided.append(key)
                continue
            pairs.append((theirs - mine, key))
        if not pairs:
            report(False, f"{TITLES[quantity]}: no figure")
            continue
        low, high = min(pairs), max(pairs)
        beyond = [pair for pair in pairs if abs(pair[0]) > tolerance]
        report(not beyond and not one_sided,
               f"{TITLES[quantity]}: {len(pairs)} figures, Liberty less flat from {low[0]:+.3f} "
               f"({low[1][0]} {low[1][2]}) to {high[0]:+.3f} ps ({high[1][0]} {high[1][2]}), "
               f"tolerance {tolerance} ps"
               + (f", {len(beyond)} beyond it" if beyond else "")
               + (f", {len(one_sided)} timed on one side only, first {one_sided[0]}" if one_sided else ""))

    # CLOCK TREE
    for clock in ("core_clk", "ring_clk"):
        tree = clock_tree(args.liberty, clock)
        worst = max(abs(value - flat.get(key, float("inf"))) for key, value in tree.items())
        report(worst <= CHECK_PS,
               f"{clock} insertion in the Liberty {tree[(clock, 'tree_earliest', 'rise')]:.1f} to "
               f"{tree[(clock, 'tree_latest', 'rise')]:.1f} ps (rising edge), flat "
               f"{flat.get((clock, 'tree_earliest', 'rise'), float('nan')):.1f} to "
               f"{flat.get((clock, 'tree_latest', 'rise'), float('nan')):.1f} ps, worst difference {worst:.3f} ps")
        groups = []
        for group in ("flops", "macros"):
            if (clock, f"{group}_mean", "rise") in flat:
                count, low, mean, high = (flat[(clock, f"{group}_{item}", "rise")] for item in
                                          ("count", "min", "mean", "max"))
                groups.append(f"{int(count)} {group} {low:.1f} / {mean:.1f} / {high:.1f}")
        print(f"{tag}      {clock} late rising arrival, min / mean / max ps: {'; '.join(groups)}")
        if (clock, "macros_mean", "rise") in flat:
            flop_mean = flat[(clock, "flops_mean", "rise")]
            print(f"{tag}      {clock} macro lead over the flops' mean: "
                  f"{flop_mean - flat[(clock, 'macros_max', 'rise')]:.1f} to "
                  f"{flop_mean - flat[(clock, 'macros_min', 'rise')]:.1f} ps, mean "
                  f"{flop_mean - flat[(clock, 'macros_mean', 'rise')]:.1f} ps")

    if failures:
        print(f"{tag} FAIL, {len(failures)} of the items above")
        sys.exit(1)
    print(f"{tag} PASS")


if __name__ == "__main__":
    try:
        main()
    except (CompareError, OSError, KeyError) as error:
        print(f"liberty-check: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
