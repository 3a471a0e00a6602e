#!/usr/bin/env python3
"""Copy the ASAP7 platform with M8, M9 and everything above them removed.

Usage: platform.py SOURCE DESTINATION

Every edit names the text it expects and stops the build when that text is
missing or appears a different number of times, so a changed kit shows up
here and not as a silent mismatch later in the flow.
"""

import re
import shutil
import struct
import sys
from pathlib import Path

REMOVED_ROUTING = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED = REMOVED_ROUTING + REMOVED_CUTS
REMOVED_GDS_LAYERS = {75, 80, 85, 90, 95, 96}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class StackError(Exception):
    pass


def cut(text, pattern, expected, what, flags=re.MULTILINE):
    new_text, count = re.subn(pattern, "", text, flags=flags)
    if count != expected:
        raise StackError(f"{what}: expected {expected} match(es) of {pattern!r}, found {count}")
    return new_text


def edit(path, *edits):
    text = path.read_text()
    for pattern, expected, what in edits:
        text = cut(text, pattern, expected, f"{path.name}: {what}", re.MULTILINE | re.DOTALL)
    path.write_text(text)


def block(keyword, name, tail=""):
    return rf"^{keyword} {re.escape(name)}{tail}\n.*?^END {re.escape(name)}\n+"


# TECHNOLOGY LEF

def reduce_tech_lef(root):
    edits = []
    for layer in REMOVED:
        edits.append((block("LAYER", layer), 1, f"layer {layer}"))
    for via in ["VIA78", "VIA89", "VIA9Pad"]:
        edits.append((block("VIA", via, " Default"), 1, f"via {via}"))
    for rule in ["M8_M7", "M9_M8", "Pad_M9"]:
        edits.append((block("VIARULE", rule, " GENERATE DEFAULT"), 1, f"via rule {rule}"))
    edit(root / TECH_LEF, *edits)


# OPENROAD SET-UP

def reduce_openroad(root):
    edit(root / "openRoad/make_tracks.tcl",
         (r"^make_tracks (M8|M9|Pad) [^\n]*\n", 3, "tracks above M7"))
    edit(root / "setRC.tcl",
         (r"^set_layer_rc -via (V7|V8) [^\n]*\n", 2, "via resistance above M7"))

    # MAX_ROUTING_LAYER already defaults to M7, which the flow configuration also sets.
    config = (root / "config.mk").read_text()
    if not re.search(r"^export MAX_ROUTING_LAYER\s+\?= M7$", config, re.MULTILINE):
        raise StackError("config.mk: MAX_ROUTING_LAYER default is no longer M7")


# KLAYOUT

def reduce_klayout(root):
    names = "|".join(REMOVED_ROUTING[:2])
    cuts = "|".join(REMOVED_CUTS)
    edit(root / "KLayout/asap7.lyt",
         (rf"'({names})(\.LABEL|\.PIN)? : \d+/\d+';", 6, "layer map of M8 and M9"),
         (rf"'({cuts}) : \d+/\d+';", 3, "layer map of V7 to V9"),
         (r" *<connection>(M7,V7,M8|M8,V8,M9|M9,V9,Pad)</connection>\n", 3, "connections above M7"),
         (rf" *<symbols>({names}|{cuts})='\d+/0'</symbols>\n", 5, "symbols above M7"))
    edit(root / "KLayout/asap7.lyp",
         (r" <properties>\n(?:(?!</properties>).)*?<name>\d+ +/ \d+ +(V7|M8|V8|M9|V9) [^<]*</name>.*?</properties>\n",
          19, "layer properties above M7"))

    # The rules of the removed layers give way to one rule that flags any shape on them.
    deck = root / "drc/asap7.lydrc"
    edit(deck,
         (r"^###   V7\n.*?(?=^#   ONGRID)", 1, "rules of V7 to V9"),
         (r" :v7, :m8, :v8, :m9, :v9,", 1, "grid check list"))
    text = deck.read_text()
    anchor = "#   ONGRID"
    text = text.replace(anchor, "###   STACK\n"
                        "(v7 + m8 + v8 + m9 + v9 + pad).output(\"STACK.1\", "
                        "\"STACK.1 : No shape above M7 in the reduced stack\")\n\n\n" + anchor, 1)
    deck.write_text(text)


# CHECKS

def gds_layers(path):
    layers = set()
    data = path.read_bytes()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record == 0x0D02:
            layers.add(struct.unpack(">h", data[position + 4:position + 6])[0])
        position += length
    if not layers:
        raise StackError(f"{path.name}: no layers read, the file could not be parsed")
    return layers


def check(root):
    word = re.compile(rf"\b({'|'.join(REMOVED)})\b")
    allowed = {
        # inputs of the removed layers, read by the STACK.1 rule
        "drc/asap7.lydrc": re.compile(r"^(v7|m8|v8|m9|v9|pad) = input\(\d+, 0\)$|STACK\.1"),
    }
    found = []
    for path in sorted(root.rglob("*")):
        if not path.is_file() or path.suffix in {".gds", ".gz"}:
            continue
        relative = path.relative_to(root).as_posix()
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if not word.search(line):
                continue
            if relative in allowed and allowed[relative].search(line):
                continue
            found.append(f"{relative}:{number}: {line.strip()[:100]}")
    for path in sorted(root.glob("gds/*.gds")):
        above = gds_layers(path) & REMOVED_GDS_LAYERS
        if above:
            found.append(f"{path.relative_to(root)}: shapes on GDS layers {sorted(above)}")
    if found:
        raise StackError("layers above M7 are still named:\n  " + "\n  ".join(found))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    source = Path(sys.argv[1])
    destination = Path(sys.argv[2])
    if not (source / TECH_LEF).is_file():
        sys.exit(f"platform.py: {source} holds no {TECH_LEF}")

    staging = destination.with_name(destination.name + ".tmp")
    shutil.rmtree(staging, ignore_errors=True)
    # The LibreLane set-up is not read by this flow, so it is left out.
    shutil.copytree(source, staging, ignore=shutil.ignore_patterns("openlane"))
    try:
        reduce_tech_lef(staging)
        reduce_openroad(staging)
        reduce_klayout(staging)
        check(staging)
    except StackError as error:
        sys.exit(f"platform.py: {error}")

    shutil.rmtree(destination, ignore_errors=True)
    staging.rename(destination)
    print(f"platform.py: {destination} has M1 to M7 only")


if __name__ == "__main__":
    main()
