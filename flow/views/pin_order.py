import re
from dataclasses import dataclass
from pathlib import Path

INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"
COLUMNS = ["row", "interface", "edge", "layer", "along the edge", "pins"]
DIRECTIONS = {"west to east": "x", "south to north": "y"}


class PinOrderError(Exception):
    pass


@dataclass
class Row:
    number: int
    interface: str
    edge: str
    layers: list
    axis: str
    pins: list


def expand(token):
    """Pin names of one table entry: a name, a bit range, or two buses alternating by bit."""
    found = re.fullmatch(r"\{([^}]+)\}\[(\d+):(\d+)\]", token)
    if found:
        buses = [bus.strip() for bus in found.group(1).split(",")]
        bits = range(int(found.group(2)), int(found.group(3)) + 1)
        return [f"{bus}[{bit}]" for bit in bits for bus in buses]
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", token)
    if found:
        bits = range(int(found.group(2)), int(found.group(3)) + 1)
        return [f"{found.group(1)}[{bit}]" for bit in bits]
    if re.fullmatch(r"\w+", token):
        return [token]
    raise PinOrderError(f"pin entry {token!r} is not a name, a range or an alternation")


def table_rows(text):
    """Cells of the list-table under the heading Pin order."""
    start = re.search(r"^Pin order\n-+\n", text, re.MULTILINE)
    if not start:
        raise PinOrderError("no section Pin order")
    body = text[start.end():]
    table = re.search(r"^\.\. list-table::\n(?:   :.*\n)*\n((?:   .*\n|\n)+)", body, re.MULTILINE)
    if not table:
        raise PinOrderError("section Pin order has no list-table")
    rows, cell = [], None
    for line in table.group(1).splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - "):
            rows[-1].append(line[7:])
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            raise PinOrderError(f"unread line in the pin order table: {line!r}")
    return rows


def read(path=INTERFACE):
    """The rows of the pin order table in doc/interface.rst, which is the one place it is given."""
    rows = table_rows(Path(path).read_text())
    if not rows or rows[0] != COLUMNS:
        raise PinOrderError(f"pin order table header is {rows[0] if rows else None}, expected {COLUMNS}")
    order, seen = [], set()
    for cells in rows[1:]:
        if len(cells) != len(COLUMNS):
            raise PinOrderError(f"pin order row {cells} has {len(cells)} cells")
        number, interface, edge, layers, direction, pins = cells
        if direction not in DIRECTIONS:
            raise PinOrderError(f"row {number}: direction {direction!r}")
        names = []
        for token in re.findall(r"``([^`]+)``", pins):
            names += expand(token)
        if not names:
            raise PinOrderError(f"row {number} names no pin")
        twice = seen.intersection(names)
        if twice:
            raise PinOrderError(f"row {number} repeats {sorted(twice)[:5]}")
        seen.update(names)
        order.append(Row(int(number), interface, edge, re.findall(r"M\d+", layers),
                         DIRECTIONS[direction], names))
    return order


def names(rows):
    return [name for row in rows for name in row.pins]


if __name__ == "__main__":
    for row in read():
        print(f"{row.number} {row.edge:5s} {'/'.join(row.layers):6s} {len(row.pins):5d} "
              f"{row.pins[0]} .. {row.pins[-1]}")
