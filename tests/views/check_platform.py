import argparse
import re
import sys
from pathlib import Path

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
FILES = {
    "technology LEF": TECH_LEF,
    "RC set-up": "setRC.tcl",
    "tracks": "openRoad/make_tracks.tcl",
    "layer map": "KLayout/asap7.lyt",
    "layer properties": "KLayout/asap7.lyp",
}
KEPT = [f"M{level}" for level in range(1, 8)]


class PlatformError(Exception):
    pass


def layers_above_m7(kit):
    """Layer names that follow M7 in the kit's technology LEF, and their GDS layer numbers."""
    names = re.findall(r"^LAYER (\S+)\s*$", (kit / TECH_LEF).read_text(), re.MULTILINE)
    if "M7" not in names:
        raise PlatformError(f"{kit / TECH_LEF} has no layer M7")
    above = names[names.index("M7") + 1:]
    mapping = (kit / FILES["layer map"]).read_text()
    numbers = {int(number) for name, number in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/\d+'", mapping)
               if name in above}
    if not above or not numbers:
        raise PlatformError(f"the kit names no layer above M7 ({above}) or no GDS number for them")
    return above, numbers


def main():
    parser = argparse.ArgumentParser(description="The reduced platform holds no layer above M7")
    parser.add_argument("platform", help="output of flow/platform.py")
    parser.add_argument("kit", help="the installed ASAP7 platform")
    args = parser.parse_args(sys.argv[1:])
    platform, kit = Path(args.platform), Path(args.kit)

    above, numbers = layers_above_m7(kit)
    word = re.compile(rf"\b({'|'.join(map(re.escape, above))})\b")
    kept = re.compile(rf"\b({'|'.join(KEPT)})\b")
    source = re.compile(r"<source>(\d+)/\d+@|'\w+(?:\.\w+)? : (\d+)/\d+'")
    failures = 0
    for title, name in FILES.items():
        path = platform / name
        if not path.is_file():
            print(f"platform-check: FAIL {title}: no file {path}")
            failures += 1
            continue
        text = path.read_text()
        found = []
        for number, line in enumerate(text.splitlines(), 1):
            hits = set(word.findall(line))
            hits |= {f"GDS layer {layer}" for pair in source.findall(line) for layer in pair
                     if layer and int(layer) in numbers}
            if hits:
                found.append(f"{name}:{number}: {', '.join(sorted(hits))}: {line.strip()[:80]}")
        missing = sorted(set(KEPT) - set(kept.findall(text)))
        ok = not found and not missing
        failures += not ok
        print(f"platform-check: {'ok  ' if ok else 'FAIL'} {title} ({name}): "
              + (f"{len(found)} lines name a layer above M7" if found else "nothing above M7")
              + (f", no {', '.join(missing)}" if missing else f", {KEPT[0]} to {KEPT[-1]} present"))
        for line in found[:10]:
            print(f"platform-check:      {line}")
    print(f"platform-check: layers above M7 in the kit: {', '.join(above)} (GDS {', '.join(map(str, sorted(numbers)))})")
    if failures:
        print(f"platform-check: FAIL, {failures} of {len(FILES)} files")
        sys.exit(1)
    print("platform-check: PASS")


if __name__ == "__main__":
    try:
        main()
    except (PlatformError, OSError) as error:
        print(f"platform-check: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
