"""Early Liberty model of dirslice for one corner, from the late model and the block's arrivals.

write_timing_model gives each output one clock-to-output arc, built on the latest path, so a
top that reads it for hold takes the block's outputs too late. This script writes a copy of the
late model in which the delay tables (cell_rise, cell_fall) of each output's clock arcs are
moved by the difference between the port's earliest and latest arrival of that edge, as
flow/views/liberty.tcl read them from the flat netlist with its SPEF at the same corner. Every
other group is copied unchanged. The top reads the late model with read_liberty -max and this
one with read_liberty -min (doc/integration.rst, section Timing model).

Usage: early_model.py LATE.lib ARRIVALS.tsv EARLY.lib
ARRIVALS.tsv has the columns port, edge (rise or fall), earliest and latest (ps).
"""
import csv
import re
import sys
from pathlib import Path


class ModelError(Exception):
    pass


def read_arrivals(path):
    shifts = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["port", "edge", "earliest", "latest"]:
            raise ModelError(f"{path}: header {reader.fieldnames}")
        for number, row in enumerate(reader, 2):
            if row["edge"] not in ("rise", "fall"):
                raise ModelError(f"{path}:{number}: edge {row['edge']}")
            try:
                earliest, latest = float(row["earliest"]), float(row["latest"])
            except ValueError:
                raise ModelError(f"{path}:{number}: unread arrival {row}")
            if earliest > latest + 1e-6:
                raise ModelError(f"{path}:{number}: earliest arrival after the latest {row}")
            shifts[(row["port"], row["edge"])] = earliest - latest
    if not shifts:
        raise ModelError(f"{path}: no arrivals")
    return shifts


def block_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"group opened at character {start} is not closed")


def shift_values(table, shift):
    """The table's values group with shift added to every number."""
    found = re.search(r'values\((.*?)\);', table, re.DOTALL)
    if not found:
        raise ModelError(f"table without values: {table[:80]}")

    def moved(match):
        return f"{float(match.group(0)) + shift:.5f}"

    values = re.sub(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?", moved, found.group(1))
    return table[:found.start(1)] + values + table[found.end(1):]


def main():
    if len(sys.argv) != 4:
        raise ModelError("usage: early_model.py LATE.lib ARRIVALS.tsv EARLY.lib")
    late, arrivals, early = sys.argv[1:]
    text = Path(late).read_text()
    shifts = read_arrivals(arrivals)

    if not re.search(r'time_unit\s*:\s*"1ps";', text):
        raise ModelError(f"{late}: time unit is not 1ps")
    name = re.search(r"library \((\w+)\)", text)
    if not name:
        raise ModelError(f"{late}: no library name")
    text = text[:name.start(1)] + name.group(1) + "_early" + text[name.end(1):]
    text, count = re.subn(r'comment\s*:\s*"([^"]*)";',
                          lambda m: f'comment : "{m.group(1)} Early copy by flow/views/early_model.py.";',
                          text, count=1)
    if count != 1:
        raise ModelError(f"{late}: no comment")

    pieces, position, moved_arcs, ports_seen = [], 0, 0, set()
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = block_end(text, pin.end() - 1)
        body = text[pin.start():end]
        if not re.search(r"direction\s*:\s*output;", body):
            continue
        port = pin.group(1)
        new_body, offset = [], 0
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group_end = block_end(body, timing.end() - 1)
            group = body[timing.start():group_end]
            kind = re.search(r"timing_type\s*:\s*(\w+);", group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge"):
                raise ModelError(f"{late}: output {port} has a timing group of type "
                                 f"{kind.group(1) if kind else 'none'}, which this script does not move")
            for edge in ("rise", "fall"):
                if (port, edge) not in shifts:
                    raise ModelError(f"{arrivals}: no {edge} arrival of output {port}")
                table = re.search(r"cell_%s\([^)]*\)\s*\{" % edge, group)
                if not table:
                    raise ModelError(f"{late}: output {port} has no cell_{edge} table")
                table_end = block_end(group, table.end() - 1)
                group = group[:table.start()] + shift_values(group[table.start():table_end],
                                                             shifts[(port, edge)]) + group[table_end:]
            new_body.append(body[offset:timing.start()])
            new_body.append(group)
            offset = group_end
            moved_arcs += 1
        new_body.append(body[offset:])
        pieces.append(text[position:pin.start()])
        pieces.append("".join(new_body))
        position = end
        ports_seen.add(port)
    pieces.append(text[position:])

    unused = sorted({port for port, _ in shifts} - ports_seen)
    if unused:
        raise ModelError(f"{arrivals}: {len(unused)} ports are no output of the model, first {unused[:3]}")
    if not moved_arcs:
        raise ModelError(f"{late}: no output arc")
    Path(early).write_text("".join(pieces))
    largest = min(shifts.values())
    print(f"early-model: {early}: {moved_arcs} arcs of {len(ports_seen)} outputs moved, "
          f"by {largest:.1f} ps at most")


if __name__ == "__main__":
    try:
        main()
    except (ModelError, OSError) as error:
        print(f"early-model: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
