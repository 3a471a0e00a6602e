import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import floorplan as fp  # noqa: E402
from openroad import Design, Tech  # noqa: E402

ASPECT_TOLERANCE = 0.01
TOP_LAYER = 7                   # M7
CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["ring_clk"]
LATCH_MASTER = re.compile(r"^DLL|^DHL")
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, item, detail):
        print(f"{'ok  ' if passed else 'FAIL'} {item}: {detail}")
        if not passed:
            self.failures += 1

    def fail(self, item, detail):
        self.check(False, item, detail)


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name or "")
    return int(found.group(1)) if found else None


# OUTLINE
def cell_and_macro_area(block):
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not master.isFiller() and master.getType() not in PHYSICAL_TYPES:
            cells += area
    return cells, macros


def check_outline(block, report):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() == 0 or core.dy() == 0:
        report.fail("outline", "the database has no core area")
        return
    width, height = core.dx() / dbu, core.dy() / dbu
    aspect = width / height
    report.check(abs(aspect / fp.ASPECT - 1) <= ASPECT_TOLERANCE, "outline",
                 f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (plan {fp.ASPECT}:1), "
                 f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")
    if not (die.xMin() <= core.xMin() and die.yMin() <= core.yMin()
            and core.xMax() <= die.xMax() and core.yMax() <= die.yMax()):
        report.fail("outline", "the core is not inside the die")
    frozen = tuple(round(value * dbu) for value in fp.FROZEN_CORE)
    report.check((core.dx(), core.dy()) == frozen, "frozen outline",
                 f"core {width:.3f} x {height:.3f} um against {fp.FROZEN_CORE[0]:.3f} x "
                 f"{fp.FROZEN_CORE[1]:.3f} um, fixed at the RTL freeze")


# The starting utilisation is that of the floorplan database, whose netlist is the synthesized
# one after the scan swap, before any buffer, tap or repair. The plan's 46% fixed the outline at
# the RTL freeze (45.86% on 6b08b3d), and the frozen outline is judged by check_outline. RTL
# changed after the freeze moves the starting utilisation within that outline, so it is printed
# here and not judged.
def check_utilisation(floorplan_odb, block, report):
    if floorplan_odb is None or not Path(floorplan_odb).is_file():
        report.fail("utilisation", f"floorplan database {floorplan_odb} not found")
    else:
        tech = Tech()
        design = Design(tech)
        design.readDb(floorplan_odb)
        start = design.getBlock()
        core = start.getCoreArea()
        placed_core = block.getCoreArea()
        if core.dx() == 0 or core.dy() == 0:
            report.fail("utilisation", f"{floorplan_odb} has no core area")
        else:
            same = (core.xMin(), core.yMin(), core.xMax(), core.yMax()) == \
                (placed_core.xMin(), placed_core.yMin(), placed_core.xMax(), placed_core.yMax())
            report.check(same, "floorplan database", f"{Path(floorplan_odb).name}, core "
                         f"{'equal to' if same else 'different from'} the placed database's")
            cells, macros = cell_and_macro_area(start)
            um2 = start.getDbUnitsPerMicron() ** 2
            percent = 100 * (cells + macros) / (core.dx() * core.dy())
            print(f"note starting utilisation: {percent:.2f}% ({cells / um2:.0f} um2 of cells and "
                  f"{macros / um2:.0f} um2 of macros in {core.dx() * core.dy() / um2:.0f} um2 of core; "
                  f"{100 * fp.UTILISATION:.0f}% fixed the outline at the RTL freeze), not judged")
    cells, macros = cell_and_macro_area(block)
    um2 = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    if core.dx() and core.dy():
        percent = 100 * (cells + macros) / (core.dx() * core.dy())
        print(f"note placed utilisation: {percent:.2f}% ({cells / um2:.0f} um2 of cells, taps and fill left "
              f"out), not judged")


# MACROS AND KEEP-OUTS
def inst_rect(inst):
    box = inst.getBBox()
    return fp.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_macros(block, plan, report):
    data, tags, errors = fp.find_macros(block)
    for error in errors:
        report.fail("macros", error)
    placed = [(f"bank {b} group {g}", inst, plan.data[(b, g)]) for (b, g), inst in sorted(data.items())
              if (b, g) in plan.data]
    placed += [(f"tag {t}", inst, plan.tags[t]) for t, inst in sorted(tags.items()) if t < len(plan.tags)]
    um = plan.um
    wrong = 0
    for label, inst, slot in placed:
        rect = inst_rect(inst)
        status = inst.getPlacementStatus()
        orient = inst.getOrient()
        if rect != slot.rect or orient != slot.orient or status not in ("FIRM", "LOCKED", "COVER"):
            wrong += 1
            report.fail(f"macro {label}",
                        f"{inst.getName()} at ({um(rect.x0):.3f}, {um(rect.y0):.3f}) {orient} {status}, "
                        f"planned ({um(slot.rect.x0):.3f}, {um(slot.rect.y0):.3f}) {slot.orient}, fixed")
    if placed and not wrong:
        report.check(True, "macros", f"{len(placed)} in their columns and bands, orientation as planned")

    # Keep-outs are judged by blockage and rows, not by cells: global placement is not
    # legalised, so cells may still straddle a halo edge there.
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    rows = [row.getBBox() for row in block.getRows()]
    wrong = 0
    for label, inst, slot in placed:
        keep = inst_rect(inst).grown(plan.halo, plan.halo)
        core = plan.core
        keep = fp.Rect(max(keep.x0, core.x0), max(keep.y0, core.y0),
                       min(keep.x1, core.x1), min(keep.y1, core.y1))
        covered = any(box.xMin() <= keep.x0 and box.yMin() <= keep.y0
                      and keep.x1 <= box.xMax() and keep.y1 <= box.yMax() for box in blockages)
        rows_in = sum(1 for box in rows
                      if keep.overlaps(fp.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if not covered or rows_in:
            wrong += 1
            report.fail(f"halo {label}",
                        f"{um(plan.halo):.2f} um: blockage {'present' if covered else 'missing'}, "
                        f"{rows_in} rows inside")
    if placed and not wrong:
        report.check(True, "halos", f"{um(plan.halo):.2f} um around {len(placed)} macros, "
                     "blocked and free of rows")


# PORTS
def planned_edge(name):
    bus = re.sub(r"\\?\[\d+\\?\]$", "", name)
    if bus in fp.WEST_BUSES:
        return "west", fp.SIDE_LAYERS
    if bus in fp.EAST_BUSES:
        return "east", fp.SIDE_LAYERS
    if bus in fp.SOUTH_CONTROL or bus in fp.SOUTH_SLICED:
        return "south", (fp.SOUTH_LAYER,)
    if bus in fp.NORTH_WEST_GROUP + fp.NORTH_CENTRE_GROUP + fp.NORTH_EAST_GROUP:
        return "north", (fp.NORTH_LAYER,)
    return None, ()


def box_edge(box, die):
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def on_track(block, layer, box):
    offset, pitch = fp.track_grid(block, layer.getName())
    if layer.getDirection() == "HORIZONTAL":
        centre = (box.yMin() + box.yMax()) // 2
    else:
        centre = (box.xMin() + box.xMax()) // 2
    return (centre - offset) % pitch == 0


def check_ports(block, plan, report):
    die = block.getDieArea()
    problems = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, layers = planned_edge(name)
        if edge is None:
            problems.append(f"{name} has no planned edge")
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            problems.append(f"{name} has {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        layer = box.getTechLayer()
        actual = box_edge(box, die)
        if actual != edge or layer.getName() not in layers:
            problems.append(f"{name} on the {actual} edge on {layer.getName()}, "
                            f"planned {edge} on {' or '.join(layers)}")
            continue
        if not on_track(block, layer, box):
            problems.append(f"{name} is off the {layer.getName()} tracks")
            continue
        found = re.fullmatch(r"(.+?)\\?\[(\d+)\\?\]", name)
        if found and found.group(1) in fp.SOUTH_SLICED:
            column = plan.columns[int(found.group(2)) // fp.SLICE_BITS]
            if not column.x0 <= box.xMin() and box.xMax() <= column.x1:
                problems.append(f"{name} is not under bank column {int(found.group(2)) // fp.SLICE_BITS}")
                continue
        counts[(edge, layer.getName())] = counts.get((edge, layer.getName()), 0) + 1
    for problem in problems:
        report.fail("port", problem)
    summary = ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items()))
    report.check(not problems and counts, "ports", f"{sum(counts.values())} on edge, layer and track ({summary})")


# ROUTING LAYERS
def read_settings(path):
    """Settings of config.mk and of the stage files that it includes."""
    settings = {}
    lines = Path(path).read_text().splitlines()
    while lines:
        line = lines.pop(0)
        found = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*(?:#.*)?$", line)
        if found:
            settings[found.group(1)] = found.group(2)
            continue
        found = re.match(r"\s*-?include\s+\$\(FLOW_SETTINGS\)/(\S+)\s*$", line)
        if found:
            included = Path(path).resolve().parent / "settings" / found.group(1)
            if not included.is_file():
                raise FileNotFoundError(f"{included}, included by {path}")
            lines = included.read_text().splitlines() + lines
    return settings


def check_layers(block, config, report):
    try:
        settings = read_settings(config)
    except FileNotFoundError as error:
        report.fail("settings", f"{error} not found")
    else:
        if "MAX_ROUTING_LAYER" not in settings:
            report.fail("settings", f"MAX_ROUTING_LAYER is not set in {config}")
        for key, value in sorted(settings.items()):
            if "LAYER" not in key and not key.startswith("IO_PLACER"):
                continue
            for word in value.split():
                number = layer_number(word)
                if number is not None:
                    report.check(number <= TOP_LAYER, "settings", f"{key} = {value}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and (layer_number(box.getTechLayer().getName()) or 0) > TOP_LAYER:
                    high.add(box.getTechLayer().getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if (layer_number(box.getTechLayer().getName()) or 0) > TOP_LAYER:
                    high.add(box.getTechLayer().getName())
    report.check(not high, "layers", "no supply shape or pin above M7" if not high
                 else f"shapes on {', '.join(sorted(high))}")


# SCAN CHAINS
def clocked(master):
    return any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms())


def single_path(inst):
    """Input and output of a buffer or inverter, else None."""
    master = inst.getMaster()
    if master.isBlock() or clocked(master):
        return None
    inputs = [i for i in inst.getITerms() if i.isInputSignal()]
    outputs = [i for i in inst.getITerms() if i.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def next_elements(net, visited):
    """Scan inputs, lockup latches and ports reached from a net through buffers."""
    found = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in visited:
            continue
        visited.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (pin == "D" and LATCH_MASTER.match(inst.getMaster().getName())):
                found.append(("cell", inst))
            else:
                path = single_path(inst)
                if path is not None:
                    stack.append(path[1].getNet())
    return found


def clock_root(inst):
    """Port that clocks an instance, traced back through buffers and clock gates."""
    clocks = [i for i in inst.getITerms() if i.getMTerm().getSigType() == "CLOCK"]
    if not clocks:
        return None
    net = clocks[0].getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        path = single_path(driver)
        if path is not None:
            net = path[0].getNet()
            continue
        gate_clock = [i for i in driver.getITerms() if i.getMTerm().getSigType() == "CLOCK"]
        if len(gate_clock) == 1 and driver.getMaster().getName().startswith("ICG"):
            net = gate_clock[0].getNet()
            continue
        return None
    return None


def check_scan(block, report, before_scan):
    chains = []
    stitched = False
    for index in range(CHAINS):
        start = block.findBTerm(f"scan_in[{index}]") or block.findBTerm(f"scan_in\\[{index}\\]")
        if start is None:
            report.fail(f"scan chain {index}", "no scan_in port")
            chains.append(None)
            continue
        visited, cells, end, problem = set(), [], None, None
        elements = next_elements(start.getNet(), visited)
        while True:
            if len(elements) != 1:
                problem = (f"branches to {len(elements)} scan elements" if elements
                           else "ends on no scan element")
                break
            kind, item = elements[0]
            if kind == "port":
                end = item.getName()
                break
            cells.append(item)
            outputs = [i for i in item.getITerms() if i.isOutputSignal()]
            elements = []
            for output in outputs:
                elements += next_elements(output.getNet(), visited)
        if cells:
            stitched = True
        chains.append((cells, end, problem))

    if not stitched and before_scan:
        print("note scan chains: not checked, no scan_in port reaches a scan input yet (--before-scan)")
        return
    for index, chain in enumerate(chains):
        if chain is None:
            continue
        cells, end, problem = chain
        expected = re.compile(rf"scan_out\\?\[{index}\\?\]")
        roots = {clock_root(cell) for cell in cells}
        want = CHAIN_CLOCKS[index]
        good = problem is None and cells and end is not None and expected.fullmatch(end) \
            and roots == {want}
        report.check(bool(good), f"scan chain {index}",
                     f"{len(cells)} cells to {end or 'nowhere'}, clocks {sorted(map(str, roots))}"
                     f" (planned {want})" + (f", {problem}" if problem else ""))


def main():
    parser = argparse.ArgumentParser(
        description="Holds the placed dirslice to its floorplan, pin and scan targets. Called as: "
                    "openroad -python -exit flow/check_floorplan.py <results>/3_3_place_gp.odb "
                    "--floorplan <results>/2_1_floorplan.odb [--config flow/config.mk] [--before-scan]. "
                    "Exit 1 on any failed item.")
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--floorplan", help="floorplan database (2_1_floorplan.odb), for the starting utilisation")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent / "config.mk"),
                        help="flow settings (default: flow/config.mk)")
    parser.add_argument("--before-scan", action="store_true",
                        help="accept a design whose chains are not stitched yet, and say so")
    args = parser.parse_args(sys.argv[1:])

    report = Report()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    check_outline(block, report)
    check_utilisation(args.floorplan, block, report)
    try:
        plan = fp.plan_from_block(block)
    except fp.FloorplanError as error:
        report.fail("plan", str(error))
        plan = None
    if plan is not None:
        check_macros(block, plan, report)
        check_ports(block, plan, report)
    check_layers(block, args.config, report)
    check_scan(block, report, args.before_scan)

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
