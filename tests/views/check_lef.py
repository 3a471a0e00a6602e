import argparse
import json
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "views"))
import pin_order  # noqa: E402

LAYERS = [f"M{level}" for level in range(1, 8)]
ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
EDGES = ("north", "south", "west", "east")


class LefError(Exception):
    pass


# LEF
def read_lef(path, dbu):
    """The one macro of an abstract: size, pins in file order and obstructions, in database units."""
    def units(words):
        return tuple(int(round(float(word) * dbu)) for word in words)

    macro = {"pins": [], "obs": {}}
    state, pin, layer = "top", None, None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = f"{path}:{number}: "
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line in ("UNITS", "END UNITS"):
                continue
            if words[:2] == ["DATABASE", "MICRONS"]:
                if int(words[2]) != dbu:
                    raise LefError(where + f"database units {words[2]}, the database has {dbu}")
            elif words[0] == "MACRO":
                if "name" in macro:
                    raise LefError(where + "a second macro")
                macro["name"], state = words[1], "macro"
            elif line == "END LIBRARY":
                state = "end"
            else:
                raise LefError(where + f"unread line: {line}")
        elif state == "macro":
            if words[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"):
                macro[words[0].lower()] = words[1:]
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = units([words[1], words[3]])
            elif words[0] == "PIN":
                pin = {"name": words[1], "shapes": []}
                macro["pins"].append(pin)
                state = "pin"
            elif line == "OBS":
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise LefError(where + f"unread line: {line}")
        elif state in ("pin", "port"):
            if state == "pin" and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif state == "pin" and line == "PORT":
                state = "port"
            elif state == "port" and words[0] == "LAYER":
                layer = words[1]
            elif state == "port" and words[0] == "RECT" and len(words) == 5 and layer:
                pin["shapes"].append((layer, units(words[1:])))
            elif state == "port" and line == "END":
                state, layer = "pin", None
            elif state == "pin" and words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise LefError(where + f"unread line in pin {pin['name']}: {line}")
        elif state == "obs":
            if words[0] == "LAYER":
                layer = words[1]
                macro["obs"].setdefault(layer, [])
            elif words[0] == "RECT" and len(words) == 5 and layer:
                macro["obs"][layer].append(units(words[1:]))
            elif line == "END":
                state, layer = "macro", None
            else:
                raise LefError(where + f"unread line in obstructions: {line}")
        else:
            raise LefError(where + f"text after END LIBRARY: {line}")
    if state != "end" or "size" not in macro:
        raise LefError(f"{path}: no complete macro with a size and END LIBRARY")
    return macro


# DATABASE
def database_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": sorted(shapes)}
    return pins


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def edge_of(rect, die):
    touching = [name for name, hit in zip(EDGES, (rect[3] == die[3], rect[1] == die[1],
                                                  rect[0] == die[0], rect[2] == die[2])) if hit]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of dirslice against its database and GDS")
    parser.add_argument("lef")
    parser.add_argument("odb")
    parser.add_argument("gds_pins", help="JSON from flow/views/gds_pins.py")
    args = parser.parse_args(sys.argv[1:])
    failures = []

    def report(ok, text):
        print(f"lef-check: {'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            failures.append(text)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    box = block.getDieArea()
    die = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    macro = read_lef(args.lef, dbu)
    gds = json.loads(Path(args.gds_pins).read_text())

    def from_gds(values):
        return tuple(int(round(value * dbu)) for value in values)

    def um(value):
        return f"{value / dbu:g}"

    # SIZE
    size = (die[2] - die[0], die[3] - die[1])
    boundary = [from_gds(rect) for rect in gds["boundary"]]
    gds_size = [(rect[2] - rect[0], rect[3] - rect[1]) for rect in boundary]
    report(macro.get("name") == "dirslice" and gds["top"] == "dirslice",
           f"macro {macro.get('name')}, GDS top cell {gds['top']}")
    report(macro["size"] == size and gds_size == [size],
           f"size {um(macro['size'][0])} x {um(macro['size'][1])} um; database {um(size[0])} x {um(size[1])}, "
           f"GDS boundary {', '.join(f'{um(w)} x {um(h)}' for w, h in gds_size) or 'none'}")

    # ORDER AND NAMES
    rows = pin_order.read()
    order = pin_order.names(rows)
    listed = [pin["name"] for pin in macro["pins"]]
    first_off = next((index for index, (got, want) in enumerate(zip(listed, order)) if got != want), None)
    report(listed == order, f"{len(listed)} pins against {len(order)} in the team's order"
           + ("" if listed == order else f", first difference at pin {first_off}: "
              f"{listed[first_off] if first_off is not None else listed[len(order):][:1]} for "
              f"{order[first_off] if first_off is not None else order[len(listed):][:1]}"))
    in_db = database_pins(block)
    report(set(listed) == set(in_db),
           f"pin names against the database's {len(in_db)}: missing {sorted(set(in_db) - set(listed))[:5]}, "
           f"extra {sorted(set(listed) - set(in_db))[:5]}")

    # SHAPES, DIRECTION AND USE AGAINST THE DATABASE
    wrong = []
    for pin in macro["pins"]:
        mine = in_db.get(pin["name"])
        if mine is None:
            continue
        use = {"POWER": "POWER", "GROUND": "GROUND"}.get(mine["use"], "SIGNAL")
        direction = "INOUT" if use != "SIGNAL" else mine["direction"]
        if sorted(pin["shapes"]) != mine["shapes"] or pin.get("use") != use or pin.get("direction") != direction:
            wrong.append(pin["name"])
    report(not wrong, f"pin shapes, layers, direction and use equal to the database"
           + (f": {len(wrong)} differ, first {wrong[:5]}" if wrong else ""))

    # SHAPES AGAINST THE GDS
    gds_shapes = {(layer, from_gds(rect)): [] for layer, rects in gds["pins"].items() for rect in rects}
    for layer, labels in gds["labels"].items():
        for text, x, y in labels:
            point = from_gds([x, y])
            for (shape_layer, rect) in gds_shapes:
                if shape_layer == layer and rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]:
                    gds_shapes[(shape_layer, rect)].append(text)
    claimed, wrong = set(), []
    for pin in macro["pins"]:
        names = []
        for shape in pin["shapes"]:
            if shape not in gds_shapes:
                names.append(None)
                continue
            claimed.add(shape)
            names += gds_shapes[shape]
        if None in names or set(names) != {pin["name"]}:
            wrong.append(pin["name"])
    unclaimed = set(gds_shapes) - claimed
    report(not wrong and not unclaimed,
           f"pin shapes and labels equal to the GDS's {len(gds_shapes)} pin shapes"
           + (f": {len(wrong)} pins differ, first {wrong[:5]}" if wrong else "")
           + (f"; {len(unclaimed)} GDS pin shapes in no LEF pin" if unclaimed else ""))

    # LAYERS
    pin_layers = {}
    for pin in macro["pins"]:
        for layer, _ in pin["shapes"]:
            pin_layers[layer] = pin_layers.get(layer, 0) + 1
    stray = sorted((set(pin_layers) | set(macro["obs"])) - set(LAYERS))
    above = [layer for layer in stray if layer in ABOVE_M7]
    report(not stray, "pin shapes by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(pin_layers.items()))
           + "; obstructions on " + ", ".join(sorted(macro["obs"]))
           + (f"; above M7: {above}" if above else "") + (f"; outside M1 to M7: {stray}" if stray else ""))

    # OBSTRUCTIONS
    # Every layer is blocked but for its pins and their spacing. The rectangles must not
    # overlap one another, so that their areas add up to what they cover.
    problems = []
    for layer in LAYERS:
        tiles = sorted(macro["obs"].get(layer, []))
        if not tiles:
            problems.append(f"{layer} has no obstruction")
            continue
        spacing = tech.findLayer(layer).getSpacing()
        pins_here = [rect for pin in macro["pins"] for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        holes = [(max(die[0], x0 - spacing), max(die[1], y0 - spacing), min(die[2], x1 + spacing),
                  min(die[3], y1 + spacing)) for x0, y0, x1, y1 in pins_here]
        if any(not (die[0] <= t[0] and die[1] <= t[1] and t[2] <= die[2] and t[3] <= die[3]) for t in tiles):
            problems.append(f"{layer} has an obstruction outside the die")
        covered = [(tile, rect) for tile in tiles for rect in pins_here if overlap(tile, rect)] \
            if len(tiles) * max(len(pins_here), 1) < 20_000_000 else []
        if covered:
            problems.append(f"{layer}: {len(covered)} obstructions cover a pin, first at "
                            f"{[um(value) for value in covered[0][1]]}")
        crossing = 0
        for index, tile in enumerate(tiles):
            for other in tiles[index + 1:]:
                if other[0] >= tile[2]:
                    break
                crossing += overlap(tile, other)
        if crossing:
            problems.append(f"{layer}: {crossing} obstructions overlap each other")
        free = area(die) - sum(area(tile) for tile in tiles)
        allowed = sum(area(hole) for hole in holes)
        if free > allowed:
            problems.append(f"{layer}: {free / dbu ** 2:.1f} um2 unblocked against {allowed / dbu ** 2:.1f} um2 "
                            f"of pins and their spacing")
    report(not problems, "obstructions on M1 to M7 block the die but for the pins"
           + (": " + "; ".join(problems[:6]) if problems else ""))

    # PLACEMENT ORDER OF THE DATABASE
    # Each row's pins lie on its edge and layers, and follow one another along the edge.
    problems = []
    for row in rows:
        previous, previous_layer = None, 0
        for name in row.pins:
            shapes = in_db.get(name, {}).get("shapes", [])
            if not shapes:
                problems.append(f"row {row.number}: {name} has no shape")
                break
            layers = {layer for layer, _ in shapes}
            if not layers <= set(row.layers):
                problems.append(f"row {row.number}: {name} on {sorted(layers)}, not {row.layers}")
                break
            if row.edge not in EDGES:
                continue
            layer, rect = shapes[0]
            if len(shapes) != 1 or edge_of(rect, die) != row.edge:
                problems.append(f"row {row.number}: {name} is not one shape on the {row.edge} edge")
                break
            position = (rect[0] + rect[2]) if row.axis == "x" else (rect[1] + rect[3])
            level = row.layers.index(layer)
            if (previous is not None and position <= previous) or level < previous_layer:
                problems.append(f"row {row.number}: {name} is out of order along the {row.edge} edge")
                break
            previous, previous_layer = position, level
    report(not problems, f"database pins in the order of the {len(rows)} rows along their edges and layers"
           + (": " + "; ".join(problems) if problems else ""))

    if failures:
        print(f"lef-check: FAIL, {len(failures)} of the items above")
        sys.exit(1)
    print("lef-check: PASS")


if __name__ == "__main__":
    try:
        main()
    except (LefError, pin_order.PinOrderError, OSError, ValueError, KeyError) as error:
        print(f"lef-check: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
