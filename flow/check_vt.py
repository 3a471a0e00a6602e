import argparse
import sys

from openroad import Design, Tech

SLVT_LIMIT_PCT = 35.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")


def flavour(master_name):
    if master_name.endswith("_SL"):
        return "SLVT"
    if master_name.endswith("_R"):
        return "RVT"
    if master_name.endswith("_L"):
        return "LVT"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Share of SLVT among the standard cells of a dirslice database. Called as: "
                    "openroad -python -exit flow/check_vt.py <odb>. Exit 1 above the limit or on a "
                    "cell of no known flavour.")
    parser.add_argument("odb")
    args = parser.parse_args(sys.argv[1:])

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in PHYSICAL_TYPES:
            continue
        if master.getName().startswith("DECAP"):
            continue
        kind = flavour(master.getName())
        if kind is None:
            unknown.append(f"{inst.getName()} ({master.getName()})")
            continue
        counts[kind] += 1

    total = sum(counts.values())
    failures = 0
    if unknown:
        print(f"FAIL flavour: {len(unknown)} cells of no known flavour, first {unknown[:5]}")
        failures += 1
    if total == 0:
        print("FAIL cells: the database holds no standard cell")
        sys.exit(1)
    for kind in ("LVT", "RVT", "SLVT"):
        print(f"{kind:5s} {counts[kind]:8d} {100.0 * counts[kind] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    passed = share <= SLVT_LIMIT_PCT
    print(f"{'ok  ' if passed else 'FAIL'} SLVT share: {share:.1f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")
    failures += 0 if passed else 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
