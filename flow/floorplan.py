import argparse
import math
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import odb
from openroad import Design, Tech

# PLAN
UTILISATION = 0.46
ASPECT = 1.2                    # core width to height
MARGIN = 2.16                   # die edge to core edge, pins and strap ends
# The outline was frozen with the RTL at 6b08b3d, from that synthesis at the utilisation and
# aspect above. Later RTL changes keep it.
FROZEN_CORE = (310.176, 258.660)   # core width and height, um
HALO = 2.16                     # keep-out around every macro, both axes
CHANNEL = 14.0                  # between the two macros of a column or a tag pair
STACK_GAP = 0.576               # between the upper and lower data macro of a column (12 M4 pitches)
GAP = 16.0                      # between bank columns
UNDER_TAGS = 2.16               # rows between the tag halo and the column halo
ABOVE_TAGS = 8.64               # rows between the north edge and the tag macros
STRIP_MIN = 20.0                # west and east strips
SOUTH_MIN = 41.0                # south band
PIN_LENGTH = 0.192
NORTH_STEP = 4                  # tracks between north pins
SOUTH_STEP = 4                  # tracks between south pins at most

DATA_MASTER = "fakeram_256x128"
TAG_MASTER = "fakeregfile_64x64"
BANKS = 4
GROUPS = 4
TAGS = 8

# The RTL's generate names, with or without escaped brackets and with '.' or '/'.
DATA_NAME = re.compile(r"gen_bank\\?\[(\d+)\\?\].*gen_group\\?\[(\d+)\\?\]")
TAG_NAME = re.compile(r"\\?\[(\d+)\\?\][^\[]*$")

# Flops the floorplan step swaps for their scan twins before it places anything.
SCAN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_([A-Z]+)")

NORTH_LAYER = "M5"
SOUTH_LAYER = "M5"
SIDE_LAYERS = ("M4", "M6")      # lower layer under the south band, upper over the macros

# Ports by edge, west to east or south to north within a group.
NORTH_WEST_GROUP = ["scan_en", "scan_in"]
NORTH_CENTRE_GROUP = ["ha_req_valid", "ha_req_data", "core_clk", "core_rst_n",
                      "ha_rsp_valid", "ha_rsp_data", "ha_fill_valid", "ha_fill_data"]
NORTH_EAST_GROUP = ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data",
                    "ring_out_valid", "ring_out_data", "scan_out"]
SOUTH_CONTROL = ["mc_rdata_valid", "mc_rdata_ready", "mc_req_valid", "mc_req_ready",
                 "mc_req_write", "mc_req_addr", "mc_wdata_valid", "mc_wdata_ready"]
SOUTH_SLICED = ["mc_rdata", "mc_wdata"]
SLICE_BITS = 128
WEST_BUSES = ("mesh_we_in", "mesh_ew_out")
EAST_BUSES = ("mesh_we_out", "mesh_ew_in")
MESH_BITS = 576


class FloorplanError(Exception):
    pass


@dataclass
class Rect:
    x0: int
    y0: int
    x1: int
    y1: int

    def grown(self, dx, dy):
        return Rect(self.x0 - dx, self.y0 - dy, self.x1 + dx, self.y1 + dy)

    def contains(self, other):
        return (self.x0 <= other.x0 and self.y0 <= other.y0
                and other.x1 <= self.x1 and other.y1 <= self.y1)

    def overlaps(self, other):
        return (self.x0 < other.x1 and other.x0 < self.x1
                and self.y0 < other.y1 and other.y0 < self.y1)

    def area(self):
        return max(0, self.x1 - self.x0) * max(0, self.y1 - self.y0)


@dataclass
class Slot:
    rect: Rect
    orient: str


@dataclass
class Plan:
    dbu: int
    die: Rect
    core: Rect
    halo: int
    columns: list = field(default_factory=list)      # macro extent of each bank column
    channels: list = field(default_factory=list)
    gaps: list = field(default_factory=list)
    data: dict = field(default_factory=dict)         # (bank, group) -> Slot
    tags: list = field(default_factory=list)         # Slot by tag index
    tag_centre: Rect = None                          # room between the two tag halves
    north: Rect = None
    south: Rect = None
    west: Rect = None
    east: Rect = None

    def um(self, value):
        return value / self.dbu

    def regions(self):
        named = [("north band", self.north), ("south band", self.south),
                 ("west strip", self.west), ("east strip", self.east)]
        named += [(f"channel {b}", r) for b, r in enumerate(self.channels)]
        named += [(f"gap {g}/{g + 1}", r) for g, r in enumerate(self.gaps)]
        return named


def to_dbu(value, dbu):
    return int(round(value * dbu))


def snap_down(value, pitch, offset=0):
    return offset + ((value - offset) // pitch) * pitch


def snap_up(value, pitch, offset=0):
    return offset + -((offset - value) // pitch) * pitch


def track_grid(block, layer_name):
    """Offset and pitch of the preferred-direction tracks of a layer."""
    tech = block.getDataBase().getTech()
    layer = tech.findLayer(layer_name)
    if layer is None:
        raise FloorplanError(f"layer {layer_name} is not in the technology")
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise FloorplanError(f"the block has no tracks on {layer_name}")
    if layer.getDirection() == "HORIZONTAL":
        origin, count, step = grid.getGridPatternY(0)
    else:
        origin, count, step = grid.getGridPatternX(0)
    return origin, step


def masters_of(block):
    data = tag = None
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == DATA_MASTER:
            data = inst.getMaster()
        elif name == TAG_MASTER:
            tag = inst.getMaster()
    if data is None or tag is None:
        raise FloorplanError(f"the netlist has no {DATA_MASTER} or no {TAG_MASTER} instance")
    return data, tag


def pin_offset_y(master, layer_name):
    """Centre height of the master's first signal pin on the layer."""
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                    return (box.yMin() + box.yMax()) // 2
    raise FloorplanError(f"{master.getName()} has no signal pin on {layer_name}")


def find_macros(block):
    """Data macros by (bank, group) and tag macros by index, from the instance names."""
    data, tags, errors = {}, {}, []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master == DATA_MASTER:
            found = DATA_NAME.search(name)
            if not found:
                errors.append(f"data macro {name} does not match the bank and group pattern")
                continue
            key = (int(found.group(1)), int(found.group(2)))
            if key in data:
                errors.append(f"data macros {data[key].getName()} and {name} share bank and group {key}")
            data[key] = inst
        elif master == TAG_MASTER:
            found = TAG_NAME.search(name)
            if not found:
                errors.append(f"tag macro {name} has no index")
                continue
            index = int(found.group(1))
            if index in tags:
                errors.append(f"tag macros {tags[index].getName()} and {name} share index {index}")
            tags[index] = inst
    expected = {(b, g) for b in range(BANKS) for g in range(GROUPS)}
    if set(data) != expected:
        errors.append(f"data macros found for {sorted(data)}, expected banks 0-{BANKS - 1} "
                      f"and groups 0-{GROUPS - 1}")
    if set(tags) != set(range(TAGS)):
        errors.append(f"tag macros found for {sorted(tags)}, expected 0-{TAGS - 1}")
    return data, tags, errors


def cell_areas(block):
    """Cell and macro area as the floorplan will see it, flops already swapped for scan."""
    db = block.getDataBase()
    twins = {}
    cells = macros = 0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in twins:
            found = SCAN_FLOP.fullmatch(name)
            twin = db.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}") if found else None
            twins[name] = twin or master
        master = twins[name]
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            cells += area
            count += 1
    return cells, macros, count


def outline(block, site, dbu):
    """Die and core of the frozen outline, on the site grid."""
    width = to_dbu(FROZEN_CORE[0], dbu)
    height = to_dbu(FROZEN_CORE[1], dbu)
    if width % site.getWidth() or height % site.getHeight():
        raise FloorplanError("frozen core is off the site grid")
    margin_x = snap_up(to_dbu(MARGIN, dbu), site.getWidth())
    margin_y = snap_up(to_dbu(MARGIN, dbu), site.getHeight())
    core = Rect(margin_x, margin_y, margin_x + width, margin_y + height)
    die = Rect(0, 0, core.x1 + margin_x, core.y1 + margin_y)
    return die, core


def build_plan(dbu, die, core, site, data_master, tag_master, m4_offset, m4_pitch, centre_pins):
    """Macro slots and regions inside a given core; raises when the stack does not fit."""
    plan = Plan(dbu=dbu, die=die, core=core, halo=to_dbu(HALO, dbu))
    halo = plan.halo
    site_w = site.getWidth()
    data_w, data_h = data_master.getWidth(), data_master.getHeight()
    tag_w, tag_h = tag_master.getWidth(), tag_master.getHeight()
    problems = []

    # column widths on the site grid
    pair_pitch = snap_up(data_w + to_dbu(CHANNEL, dbu), site_w)
    column_w = pair_pitch + data_w
    column_pitch = snap_up(column_w + to_dbu(GAP, dbu), site_w)
    span = column_pitch * (BANKS - 1) + column_w
    strip = snap_down((core.x1 - core.x0 - span) // 2, site_w)
    if strip < to_dbu(STRIP_MIN, dbu):
        problems.append(f"columns need {plan.um(span):.2f} um and two strips of {STRIP_MIN} um, "
                        f"the core is {plan.um(core.x1 - core.x0):.2f} um wide")

    # tag macros below a strip of rows at the north edge, their pins on M4 tracks
    # Over a tag macro M6 is the only horizontal layer, and it cannot carry the tag wrapper's
    # read and write buses between the tag pairs and the request logic. The rows above the tags
    # give those buses M2 and M4 as well.
    pin_y = pin_offset_y(tag_master, "M4")
    tag_top = core.y1 - to_dbu(ABOVE_TAGS, dbu)
    tag_y = snap_down(tag_top - tag_h + pin_y, m4_pitch, m4_offset) - pin_y
    tag_bottom = tag_y - halo

    # columns below, on M4 tracks, with the south band taking the rest
    pin_y = pin_offset_y(data_master, "M4")
    column_top = tag_bottom - to_dbu(UNDER_TAGS, dbu) - halo
    # The lower macro's M4 obstruction reaches its top edge, and the upper macro's lowest pin
    # lies 0.048 um above its bottom edge: abutted, the route to that pin broke M4 spacing at
    # every column in the seventh pass, so the two stand STACK_GAP apart, on M4 tracks both.
    stack_gap = snap_up(to_dbu(STACK_GAP, dbu), m4_pitch)
    column_y = snap_down(column_top - 2 * data_h - stack_gap + pin_y, m4_pitch, m4_offset) - pin_y
    column_top = column_y + 2 * data_h + stack_gap
    north_y0 = column_top + halo
    south_y1 = column_y - halo
    if south_y1 - core.y0 < to_dbu(SOUTH_MIN, dbu):
        stack = plan.um(core.y1 - south_y1) + SOUTH_MIN
        problems.append(f"north band {plan.um(core.y1 - north_y0):.2f} um, columns with halos "
                        f"{plan.um(north_y0 - south_y1):.2f} um and a south band of at least "
                        f"{SOUTH_MIN} um need {stack:.2f} um, the core is "
                        f"{plan.um(core.y1 - core.y0):.2f} um high")
    if problems:
        raise FloorplanError("; ".join(problems))

    # bank columns, mirrored macro on the left so both face the channel
    x = core.x0 + strip
    for bank in range(BANKS):
        plan.columns.append(Rect(x, column_y, x + column_w, column_top))
        plan.channels.append(Rect(x + data_w, column_y, x + pair_pitch, column_top))
        for group in range(GROUPS):
            left = group % 2 == 0
            mx = x if left else x + pair_pitch
            my = column_y + data_h + stack_gap if group < 2 else column_y
            plan.data[(bank, group)] = Slot(Rect(mx, my, mx + data_w, my + data_h),
                                            "MY" if left else "R0")
        x += column_pitch
    for bank in range(BANKS - 1):
        plan.gaps.append(Rect(plan.columns[bank].x1, column_y, plan.columns[bank + 1].x0, column_top))

    # tag pairs either side of the request pins
    tag_pair = snap_up(tag_w + to_dbu(CHANNEL, dbu), site_w)
    centre = snap_up(max(centre_pins + 2 * halo, to_dbu(CHANNEL, dbu)), site_w)
    tag_span = 4 * (tag_pair + tag_w) + centre
    tx = snap_down((core.x0 + core.x1 - tag_span) // 2, site_w)
    for index in range(TAGS):
        if index == TAGS // 2:
            plan.tag_centre = Rect(tx, tag_y, tx + centre, core.y1)
            tx += centre
        left = index % 2 == 0
        plan.tags.append(Slot(Rect(tx, tag_y, tx + tag_w, tag_y + tag_h), "MY" if left else "R0"))
        tx += tag_pair if left else tag_w

    plan.north = Rect(core.x0, north_y0, core.x1, core.y1)
    plan.south = Rect(core.x0, core.y0, core.x1, south_y1)
    plan.west = Rect(core.x0, south_y1, plan.columns[0].x0, north_y0)
    plan.east = Rect(plan.columns[-1].x1, south_y1, core.x1, north_y0)
    return plan


def port_bits(block):
    """Port names grouped by bus, each bus in ascending bit order."""
    buses = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        found = re.fullmatch(r"(.+?)\\?\[(\d+)\\?\]", name)
        bus, bit = (found.group(1), int(found.group(2))) if found else (name, -1)
        buses.setdefault(bus, []).append((bit, name))
    return {bus: [name for _, name in sorted(bits)] for bus, bits in buses.items()}


def spread(count, low, high, offset, pitch, max_step):
    """Centred positions on tracks between low and high, at most max_step tracks apart."""
    tracks = (high - low) // pitch
    step = min(max_step, tracks // max(count, 1))
    if step < 1:
        raise FloorplanError(f"{count} pins do not fit on {tracks} tracks")
    first = snap_up((low + high - (count - 1) * step * pitch) // 2, pitch, offset)
    first = min(first, snap_down(high - (count - 1) * step * pitch, pitch, offset))
    return [first + i * step * pitch for i in range(count)]


def pick(buses, names):
    ordered, missing = [], []
    for bus in names:
        if bus in buses:
            ordered += buses[bus]
        else:
            missing.append(bus)
    return ordered, missing


def plan_pins(block, plan, tracks):
    """Pin name -> (layer, x, y) of the pin centre on the die edge."""
    buses = port_bits(block)
    die = plan.die
    placed, missing = {}, []
    m5_offset, m5_pitch = tracks["M5"]

    # NORTH
    centre, lost = pick(buses, NORTH_CENTRE_GROUP)
    missing += lost
    room = plan.tag_centre
    for name, x in zip(centre, spread(len(centre), room.x0 + plan.halo, room.x1 - plan.halo,
                                      m5_offset, m5_pitch, NORTH_STEP)):
        placed[name] = (NORTH_LAYER, x, die.y1)
    west, lost = pick(buses, NORTH_WEST_GROUP)
    missing += lost
    tag_x0 = plan.tags[0].rect.x0
    for name, x in zip(west, spread(len(west), plan.core.x0, tag_x0, m5_offset, m5_pitch, NORTH_STEP)):
        placed[name] = (NORTH_LAYER, x, die.y1)
    east, lost = pick(buses, NORTH_EAST_GROUP)
    missing += lost
    tag_x1 = plan.tags[-1].rect.x1
    for name, x in zip(east, spread(len(east), tag_x1, plan.core.x1, m5_offset, m5_pitch, NORTH_STEP)):
        placed[name] = (NORTH_LAYER, x, die.y1)

    # SOUTH, each bank's slice under its column with read and write bits interleaved
    for bus in SOUTH_SLICED:
        if bus not in buses:
            missing.append(bus)
    for bank, column in enumerate(plan.columns):
        names = []
        for bit in range(bank * SLICE_BITS, (bank + 1) * SLICE_BITS):
            for bus in SOUTH_SLICED:
                bits = buses.get(bus, [])
                if bit < len(bits):
                    names.append(bits[bit])
        for name, x in zip(names, spread(len(names), column.x0, column.x1, m5_offset, m5_pitch,
                                         SOUTH_STEP)):
            placed[name] = (SOUTH_LAYER, x, die.y0)
    control, lost = pick(buses, SOUTH_CONTROL)
    missing += lost
    middle = plan.gaps[len(plan.gaps) // 2]
    for name, x in zip(control, spread(len(control), middle.x0, middle.x1, m5_offset, m5_pitch,
                                       SOUTH_STEP)):
        placed[name] = (SOUTH_LAYER, x, die.y0)

    # WEST AND EAST
    # Each mesh bit leaves on the same layer and height as it enters, so the link runs
    # straight across. M4 serves the south band and M6 the columns, and the pins are shared in
    # proportion to the tracks of each. The north band is left to the tag buses.
    lower, upper = SIDE_LAYERS
    low_offset, low_pitch = tracks[lower]
    up_offset, up_pitch = tracks[upper]
    low_tracks = (plan.south.y1 - plan.core.y0) // low_pitch
    up_tracks = (plan.north.y0 - plan.south.y1) // up_pitch
    lanes = []
    for bit in range(MESH_BITS):
        lanes += [(0, bit), (1, bit)]
    low_count = round(len(lanes) * low_tracks / (low_tracks + up_tracks))
    heights = [(lower, y) for y in spread(low_count, plan.core.y0, plan.south.y1,
                                          low_offset, low_pitch, 8)]
    heights += [(upper, y) for y in spread(len(lanes) - low_count, plan.south.y1, plan.north.y0,
                                           up_offset, up_pitch, 8)]
    for edge_buses, x in ((WEST_BUSES, die.x0), (EAST_BUSES, die.x1)):
        for (link, bit), (layer, y) in zip(lanes, heights):
            bits = buses.get(edge_buses[link], [])
            if bit < len(bits):
                placed[bits[bit]] = (layer, x, y)
        for bus in edge_buses:
            if len(buses.get(bus, [])) != MESH_BITS:
                missing.append(f"{bus}[{MESH_BITS - 1}:0]")

    unplaced = [name for names in buses.values() for name in names if name not in placed]
    if missing or unplaced:
        raise FloorplanError("ports missing from the netlist: " + ", ".join(missing)
                             + ("; ports without a planned edge: " + ", ".join(unplaced[:20])
                                if unplaced else ""))
    return placed


def centre_pin_room(block, m5_pitch):
    buses = port_bits(block)
    count = sum(len(buses.get(bus, [])) for bus in NORTH_CENTRE_GROUP)
    return count * NORTH_STEP * m5_pitch


def plan_from_block(block):
    """The plan again, from the core and tracks of a floorplanned database."""
    rows = block.getRows()
    if not rows:
        raise FloorplanError("the database has no rows")
    core = block.getCoreArea()
    die = block.getDieArea()
    data_master, tag_master = masters_of(block)
    m4_offset, m4_pitch = track_grid(block, "M4")
    return build_plan(block.getDbUnitsPerMicron(),
                      Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax()),
                      Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax()),
                      rows[0].getSite(), data_master, tag_master, m4_offset, m4_pitch,
                      centre_pin_room(block, track_grid(block, "M5")[1]))


def tcl_name(name):
    return "{" + name + "}"


def write_outputs(out_dir, plan, macros, pins, layers):
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    um = plan.um
    halo = um(plan.halo)

    with open(out / "floorplan.mk", "w") as mk:
        mk.write(f"export DIE_AREA = {um(plan.die.x0):.3f} {um(plan.die.y0):.3f} "
                 f"{um(plan.die.x1):.3f} {um(plan.die.y1):.3f}\n")
        mk.write(f"export CORE_AREA = {um(plan.core.x0):.3f} {um(plan.core.y0):.3f} "
                 f"{um(plan.core.x1):.3f} {um(plan.core.y1):.3f}\n")
        mk.write(f"export MACRO_PLACE_HALO = {halo:.3f} {halo:.3f}\n")
        mk.write(f"export MACRO_ROWS_HALO_X = {halo:.3f}\n")
        mk.write(f"export MACRO_ROWS_HALO_Y = {halo:.3f}\n")

    with open(out / "macros.tcl", "w") as tcl:
        tcl.write("set block [ord::get_db_block]\n\n")
        tcl.write("# DATA COLUMNS\n")
        for (bank, group), inst in sorted(macros["data"].items()):
            slot = plan.data[(bank, group)]
            tcl.write(f"place_macro -macro_name {tcl_name(inst.getName())} "
                      f"-location {{{um(slot.rect.x0):.3f} {um(slot.rect.y0):.3f}}} "
                      f"-orientation {slot.orient}\n")
        tcl.write("\n# TAGS\n")
        for index, inst in sorted(macros["tags"].items()):
            slot = plan.tags[index]
            tcl.write(f"place_macro -macro_name {tcl_name(inst.getName())} "
                      f"-location {{{um(slot.rect.x0):.3f} {um(slot.rect.y0):.3f}}} "
                      f"-orientation {slot.orient}\n")
        tcl.write("\n# KEEP-OUTS\n")
        tcl.write("# A hard blockage over each macro and its halo keeps global placement out of\n"
                  "# the halo, where tapcell later cuts the rows.\n")
        tcl.write(f"set halo [ord::microns_to_dbu {halo:.3f}]\n")
        tcl.write("foreach inst [$block getInsts] {\n"
                  "  if {![[$inst getMaster] isBlock]} { continue }\n"
                  "  $inst setPlacementStatus FIRM\n"
                  "  set box [$inst getBBox]\n"
                  "  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] "
                  "[expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]\n"
                  "}\n")

    with open(out / "pins.tcl", "w") as tcl:
        for edge in ("north", "south", "west", "east"):
            tcl.write(f"\n# {edge.upper()}\n" if edge != "north" else "# NORTH\n")
            for name, (layer, x, y) in pins.items():
                if pin_edge(plan, x, y) != edge:
                    continue
                width, length = layers[layer]
                if edge in ("north", "south"):
                    size = (width, length)
                    cy = y - length // 2 if edge == "north" else y + length // 2
                    centre = (x, cy)
                else:
                    size = (length, width)
                    cx = x + length // 2 if edge == "west" else x - length // 2
                    centre = (cx, y)
                tcl.write(f"place_pin -pin_name {tcl_name(name)} -layer {layer} "
                          f"-location {{{um(centre[0]):.3f} {um(centre[1]):.3f}}} "
                          f"-pin_size {{{um(size[0]):.3f} {um(size[1]):.3f}}}\n")


def pin_edge(plan, x, y):
    if y == plan.die.y1:
        return "north"
    if y == plan.die.y0:
        return "south"
    return "west" if x == plan.die.x0 else "east"


def default_platform():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    local = Path(__file__).resolve().parents[1] / "build" / "platform" / "asap7"
    if local.is_dir():
        return str(local)
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def load(args):
    tech = Tech()
    if args.design.endswith(".odb"):
        design = Design(tech)
        design.readDb(args.design)
        return tech, design
    lef_dir = Path(args.platform) / "lef"
    tech_lefs = sorted(lef_dir.glob("*tech*.lef"))
    if len(tech_lefs) != 1:
        raise FloorplanError(f"expected one technology LEF in {lef_dir}, found {len(tech_lefs)}")
    tech.readLef(str(tech_lefs[0]))
    for lef in sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")):
        tech.readLef(str(lef))
    for master in (DATA_MASTER, TAG_MASTER):
        tech.readLef(str(lef_dir / f"{master}.lef"))
    design = Design(tech)
    design.readVerilog(args.design)
    design.link(args.top)
    return tech, design


def layer_sizes(tech, dbu):
    sizes = {}
    for name in (NORTH_LAYER, *SIDE_LAYERS):
        layer = tech.findLayer(name)
        sizes[name] = (layer.getWidth(), to_dbu(PIN_LENGTH, dbu))
    return sizes


def derive(design, platform_dir):
    """Outline, macro slots and pins of a linked netlist or a database."""
    block = design.getBlock()
    db = block.getDataBase()
    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    site = None
    for lib in db.getLibs():
        for candidate in lib.getSites():
            if candidate.getClass() == "CORE" and site is None:
                site = candidate
    if site is None:
        raise FloorplanError("no core site in the libraries")

    data_master, tag_master = masters_of(block)
    data, tags, errors = find_macros(block)
    if errors:
        raise FloorplanError("; ".join(errors))
    die, core = outline(block, site, dbu)

    # The platform's tracks are only known once rows exist, so the outline is set up here too.
    def microns(rect):
        return " ".join(f"{value / dbu:.3f}" for value in (rect.x0, rect.y0, rect.x1, rect.y1))
    design.evalTclString(f"initialize_floorplan -die_area {{{microns(die)}}} "
                         f"-core_area {{{microns(core)}}} -site {site.getName()}")
    design.evalTclString(f"source {Path(platform_dir) / 'openRoad' / 'make_tracks.tcl'}")
    tracks = {name: track_grid(block, name) for name in ("M4", "M5", "M6")}
    plan = build_plan(dbu, die, core, site, data_master, tag_master, *tracks["M4"],
                      centre_pin_room(block, tracks["M5"][1]))
    pins = plan_pins(block, plan, tracks)
    return plan, {"data": data, "tags": tags}, pins, layer_sizes(tech, dbu), dbu


def main():
    parser = argparse.ArgumentParser(
        description="Outline, macro placement and pin placement of dirslice from its synthesized "
                    "area. Called as: openroad -python -exit flow/floorplan.py "
                    "<results>/1_synth.odb <out> (or the synthesized netlist 1_2_yosys.v, "
                    "read with the platform's LEFs). Writes <out>/floorplan.mk (DIE_AREA, "
                    "CORE_AREA, halos, MACRO_PLACEMENT_TCL), <out>/macros.tcl and <out>/pins.tcl.")
    parser.add_argument("design", help="synthesized netlist (.v) or database (.odb)")
    parser.add_argument("out", help="folder for floorplan.mk, macros.tcl and pins.tcl")
    parser.add_argument("--top", default="dirslice", help="top module of a netlist")
    parser.add_argument("--platform", default=default_platform(),
                        help="platform folder (default: $PLATFORM_DIR, else build/platform/asap7, "
                             "else the installed asap7)")
    args = parser.parse_args(sys.argv[1:])

    try:
        # The Tech object must outlive the design, or the block is freed with it.
        tech, design = load(args)
        block = design.getBlock()
        plan, macros, pins, layers, dbu = derive(design, args.platform)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        sys.exit(1)
    write_outputs(args.out, plan, macros, pins, layers)

    cells, macro_area, count = cell_areas(block)
    um2 = dbu * dbu
    core = plan.core
    print(f"floorplan: {count} cells of {cells / um2:.0f} um2, macros {macro_area / um2:.0f} um2")
    print(f"floorplan: core {plan.um(core.x1 - core.x0):.3f} x {plan.um(core.y1 - core.y0):.3f} um, "
          f"utilisation {100 * (cells + macro_area) / core.area():.2f}%, die "
          f"{plan.um(plan.die.x1):.3f} x {plan.um(plan.die.y1):.3f} um")
    for name, rect in plan.regions():
        print(f"floorplan: {name:12s} {plan.um(rect.x0):8.3f} {plan.um(rect.y0):8.3f} "
              f"{plan.um(rect.x1):8.3f} {plan.um(rect.y1):8.3f}")


if __name__ == "__main__":
    main()
