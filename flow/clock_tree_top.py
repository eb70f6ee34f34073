import argparse
import math
import os

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="input", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.evalTclString(f"source {os.environ['FLOW_DIR']}/{os.environ['SETTINGS']}")
design.readDb(args.input)
block = design.getBlock()
db = design.getDb()
units = block.getDbUnitsPerMicron()


# SETTINGS
def setting(name):
    return design.evalTclString(f"set {name}")


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"clock_tree_top: no master {name}")
    return found


def pairs(name):
    words = setting(name).split()
    return list(zip(words[0::2], words[1::2]))


pitch = {clock: float(value) for clock, value in pairs("clock_leaf_pitch_um")}
ladder = [(master(name), float(load)) for name, load in pairs("clock_buffer_loads_ff")]
leaf_sinks = int(setting("clock_leaf_sinks"))
fanout = int(setting("clock_tree_fanout"))
branches = int(setting("clock_branch_fanout"))
span = float(setting("clock_group_span_um"))
segment = float(setting("clock_segment_um"))
spread = float(setting("clock_spread_um"))
trunk_buffer = master(setting("clock_trunk_buffer"))
gate_cell = master(setting("clock_gate_cell"))
gate_sinks = int(setting("clock_gate_sinks"))
gate_span = float(setting("clock_gate_span_um"))

# Input capacitance in fF, used only to size the drivers: a register clock pin, a buffer
# or clock-gate input, and the fakeram clock pin.
REGISTER_FF = 0.5
INPUT_FF = 2.0
SRAM_FF = 25.0
# Estimated wire, as a share of the star length from a driver to its loads.
WIRE_FF_PER_UM = 0.17
STEINER_SHARE = 0.6


# GEOMETRY
def box_um(box):
    return (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


core = box_um(block.getCoreArea())
site = block.getRows()[0].getSite()
site_width = site.getWidth() / units
row_height = site.getHeight() / units
macros = [box_um(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
fences = [(group, [box_um(box) for box in group.getRegion().getBoundaries()])
          for group in block.getGroups() if group.getRegion() is not None]


# The rows stop short of the macros, and a cell set down off the rows (in the gap between
# the two SRAMs, say) is moved by the legalizer to wherever there is room.
row_spans = {}
for row in block.getRows():
    row_box = box_um(row.getBBox())
    row_spans.setdefault(int(round((row_box[1] - core[1]) / row_height)), []).append(
        (row_box[0], row_box[2], row.getOrient()))


def free(point):
    x, y = point
    in_core = core[0] + 1 < x < core[2] - 1 and core[1] + 1 < y < core[3] - 1
    on_row = any(left + 1 < x < right - 1 for left, right, _ in row_spans.get(int((y - core[1]) / row_height), []))
    return in_core and on_row and not any(b[0] - 1 < x < b[2] + 1 and b[1] - 1 < y < b[3] + 1 for b in macros)


def is_sram(cell):
    return cell.isBlock() and cell.getName().startswith("fakeram")


# The band above the partitions, the west margin, the vertical channel between the
# columns and the horizontal channel between the rows are far apart, so each gets its
# own subtree, fed from the root on a path of its own.
partition_bodies = [box_um(inst.getBBox()) for inst in block.getInsts()
                    if inst.getMaster().isBlock() and not is_sram(inst.getMaster())]


def region(point):
    if not partition_bodies or point[1] >= max(body[3] for body in partition_bodies):
        return "band"
    if point[0] <= min(body[0] for body in partition_bodies):
        return "margin"
    if any(body[1] <= point[1] <= body[3] for body in partition_bodies):
        return "column"
    return "row"


def is_gate(cell):
    return any(term.getName() == "GCLK" for term in cell.getMTerms())


# SLOTS
# Every clock buffer and inverter stands on one of the slots that the floorplan keeps
# free, a placeholder cell 49 sites apart on every 19th row. The slots are 2.646 um apart
# in x and 5.13 um in y, so a 10 um square at any position meets at most four slot
# columns and two slot rows, and the density rule's count in any square is the count in
# some block of 4 x 2 slots. Each cell takes the nearest free slot, where a slot whose
# fullest block would exceed the target counts as further away, and is FIRM, so that the
# legalizer and the repairs after it leave it there. A cell inside a fence joins the fence's group,
# since the legalizer would otherwise push it out. The clock-gate copies are not counted
# by the rule and are left to the legalizer.
WINDOW = 10
slot_target = int(setting("clock_slot_target"))
slot_penalty = float(setting("clock_slot_penalty_um"))
slot_pitch_x = int(setting("clock_slot_sites")) * site_width
slot_pitch_y = int(setting("clock_slot_rows")) * row_height
slot_columns = int(WINDOW // slot_pitch_x) + 1
slot_rows = int(WINDOW // slot_pitch_y) + 1
slots = {}
for inst in block.getInsts():
    if inst.getName().startswith("clock_slot_"):
        column, row = (int(part) for part in inst.getName().split("_")[2:4])
        slots[(column, row)] = inst
if not slots:
    raise SystemExit("clock_tree_top: the database has no clock slots")
slot_origin = (min(centre(box_um(inst.getBBox()))[0] - column * slot_pitch_x for (column, _), inst in slots.items()),
               min(centre(box_um(inst.getBBox()))[1] - row * slot_pitch_y for (_, row), inst in slots.items()))
block_counts = {}


def slot_blocks(key):
    column, row = key
    return [(c, r) for c in range(column - slot_columns + 1, column + 1) for r in range(row - slot_rows + 1, row + 1)]


def crowd(key):
    return max(block_counts.get(origin, 0) for origin in slot_blocks(key))


def occupy(key):
    for origin in slot_blocks(key):
        block_counts[origin] = block_counts.get(origin, 0) + 1


def choose_slot(point, reach, nearest=False, home=None):
    """The free slot within the reach that is nearest, where a slot whose fullest block
    would exceed the target counts the penalty setting further away, as (excess, key).
    With nearest, only the distance counts, and with home, only slots in that region.
    None where no slot is free."""
    columns = range(math.floor((point[0] - reach - slot_origin[0]) / slot_pitch_x),
                    math.ceil((point[0] + reach - slot_origin[0]) / slot_pitch_x) + 1)
    rows = range(math.floor((point[1] - reach - slot_origin[1]) / slot_pitch_y),
                 math.ceil((point[1] + reach - slot_origin[1]) / slot_pitch_y) + 1)
    best = None
    for column in columns:
        for row in rows:
            if (column, row) not in slots:
                continue
            spot = (slot_origin[0] + column * slot_pitch_x, slot_origin[1] + row * slot_pitch_y)
            away = distance(spot, point)
            if away > reach or home is not None and region(spot) != home:
                continue
            over = 0 if nearest else max(0, crowd((column, row)) + 1 - slot_target)
            if best is None or (away + over * slot_penalty, over) < best[0]:
                best = ((away + over * slot_penalty, over), (column, row))
    return None if best is None else (best[0][1], best[1])


def take_slot(inst, key):
    holder = slots.pop(key)
    body = box_um(holder.getBBox())
    width = inst.getMaster().getWidth() / units
    left = core[0] + round(((body[0] + body[2]) / 2 - width / 2 - core[0]) / site_width) * site_width
    inst.setPlacementStatus("PLACED")
    if inst.getGroup() is not None:
        inst.getGroup().removeInst(inst)
    inst.setOrient(holder.getOrient())
    inst.setLocation(int(round(left * units)), holder.getBBox().yMin())
    inst.setPlacementStatus("FIRM")
    odb.dbInst_destroy(holder)
    occupy(key)
    point = centre(box_um(inst.getBBox()))
    join_fence(inst, point)
    return point


def slot_near(name, point, nearest=False):
    """The best slot within the spread and in the point's own region, since a band driver
    set below the band was taken into the margin's subtree, and its registers were fed
    down the channel and back. Slots further away are tried only where none is free:
    taken for every cell over the target, they added 300 ps to the tree (top run 48b).
    A repeater on a feed line over a partition finds its slot beyond the partition."""
    for home in ((None,) if nearest else (region(point), None)):
        for reach in (spread, 2 * spread, 4 * spread, 8 * spread, 16 * spread):
            found = choose_slot(point, reach, nearest, home)
            if found is not None:
                return found[1]
    raise SystemExit(f"clock_tree_top: no free clock slot near {name} at ({point[0]:.1f}, {point[1]:.1f})")


def clear_spot(point):
    """The point itself, or the nearest point on rings around it where a cell may stand."""
    if free(point):
        return point
    for radius in range(1, 100):
        for dx in range(-radius, radius + 1):
            for dy in {radius - abs(dx), abs(dx) - radius}:
                if free((point[0] + dx, point[1] + dy)):
                    return (point[0] + dx, point[1] + dy)
    raise SystemExit(f"clock_tree_top: no room for a clock cell near {point}")


def place(inst, point):
    x = core[0] + round((point[0] - core[0]) / site_width) * site_width
    y = core[1] + round((point[1] - core[1]) / row_height) * row_height
    inst.setLocation(int(round(x * units)), int(round(y * units)))
    inst.setPlacementStatus("PLACED")
    join_fence(inst, (x, y))


def join_fence(inst, point):
    for group, boxes in fences:
        if any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in boxes):
            if inst.getGroup() is not None:
                inst.getGroup().removeInst(inst)
            group.addInst(inst)


keep_line = False


displacements = []


def add_buffer(name, cell, point):
    inst = odb.dbInst_create(block, cell, name)
    wanted = point
    point = take_slot(inst, slot_near(name, point, nearest=keep_line))
    displacements.append((distance(point, wanted), name))
    net = odb.dbNet_create(block, name)
    net.setSigType("CLOCK")
    inst.findITerm("Y").connect(net)
    return inst, point


def output(inst):
    return inst.findITerm("Y").getNet()


def attach(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


def sized(load):
    for cell, limit in ladder:
        if load <= limit:
            return cell
    return ladder[-1][0]


def chain(name, start, end, net, count=None):
    """Repeaters from start to end, first along y and then along x, so that no wire is
    longer than the segment setting. Returns the net that reaches the end."""
    length = distance(start, end)
    if count is None:
        count = max(0, math.ceil(length / segment) - 1)
    for k in range(1, count + 1):
        walk = length * k / (count + 1)
        rise = min(walk, abs(end[1] - start[1]))
        point = (start[0] + math.copysign(walk - rise, end[0] - start[0]),
                 start[1] + math.copysign(rise, end[1] - start[1]))
        repeater, _ = add_buffer(f"{name}_{k}", trunk_buffer, point)
        repeater.findITerm("A").connect(net)
        net = output(repeater)
    return net


class Load:
    """A pin that a driver of the tree must reach, at the location of its cell."""

    def __init__(self, iterm, point, capacitance):
        self.iterm = iterm
        self.point = point
        self.capacitance = capacitance


def extent(loads):
    xs = [load.point[0] for load in loads]
    ys = [load.point[1] for load in loads]
    return (min(xs), min(ys), max(xs), max(ys))


def bisect(loads, size, limit=math.inf, by_region=True):
    """Groups of at most size loads within the span limit, split by region first and
    then at the median of the longer side."""
    regions = sorted({region(load.point) for load in loads})
    if by_region and len(regions) > 1:
        return [group for name in regions
                for group in bisect([load for load in loads if region(load.point) == name], size, limit)]
    box = extent(loads)
    if len(loads) <= size and box[2] - box[0] + box[3] - box[1] <= limit:
        return [loads]
    axis = 0 if box[2] - box[0] >= box[3] - box[1] else 1
    ordered = sorted(loads, key=lambda load: load.point[axis])
    half = len(ordered) // 2
    return bisect(ordered[:half], size, limit, by_region) + bisect(ordered[half:], size, limit, by_region)


def drive(name, cell_load, loads, point, leaf=False, cell=None):
    """One driver for the loads at the point. A leaf that cannot stand there goes to its
    nearest load, and a load further than the segment setting is reached through
    repeaters."""
    if leaf and not free(point) and not keep_line:
        nudged = [(point[0] + dx, point[1] + dy) for dx, dy in sorted(
            ((dx, dy) for dx in (0, -1, 1) for dy in (0, -0.5, 0.5, -1, 1)), key=lambda step: abs(step[0]) + abs(step[1]))]
        nudged = [spot for spot in nudged if free(spot)]
        point = nudged[0] if nudged else min((load.point for load in loads), key=lambda p: distance(p, point))
    near = [load for load in loads if distance(point, load.point) <= segment]
    wire = sum(distance(point, load.point) for load in near) * WIRE_FF_PER_UM * STEINER_SHARE
    driver, point = add_buffer(name, cell or sized(cell_load + wire + INPUT_FF * (len(loads) - len(near))), point)
    for number, load in enumerate(loads):
        if load in near:
            attach(load.iterm, output(driver))
        else:
            attach(load.iterm, chain(f"{name}_wire{number}", point, load.point, output(driver)))
    return driver, point


# CLOCK GATES
# Each clock gate is copied so that every copy drives one compact group of its
# registers from the group's centre, as a leaf does. The groups are split by median, not
# clustered around seeds, since a cluster that takes registers from both the band and a
# channel has its centre over a partition.
def split_gate(gate):
    gate.swapMaster(gate_cell)
    gated = gate.findITerm("GCLK").getNet()
    loads = [Load(iterm, centre(box_um(iterm.getInst().getBBox())), REGISTER_FF)
             for iterm in gated.getITerms() if iterm.isInputSignal()]
    inputs = [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in gate.getITerms()
              if iterm.isInputSignal() and iterm.getNet() is not None]
    copies = []
    for number, group in enumerate(bisect(loads, gate_sinks, gate_span)):
        copy = gate
        if number:
            copy = odb.dbInst_create(block, gate_cell, f"{gate.getName()}_copy{number}")
            for pin, net in inputs:
                copy.findITerm(pin).connect(net)
            net = odb.dbNet_create(block, f"{gated.getName()}_copy{number}")
            net.setSigType("CLOCK")
            copy.findITerm("GCLK").connect(net)
            for load in group:
                attach(load.iterm, net)
        spot = clear_spot(centre(extent(group)))
        place(copy, spot)
        copies.append(Load(copy.findITerm("CLK"), spot, INPUT_FF))
    return copies


# REGISTER TREES
def register_leaves(clock, sinks):
    """Leaf buffers on a lattice over the registers, a leaf at each SRAM clock pin and
    the clock-gate copies. Returns their inputs as loads."""
    step = pitch[clock]
    tiles = {}
    level = []
    for iterm in sinks:
        inst = iterm.getInst()
        cell = inst.getMaster()
        point = centre(box_um(inst.getBBox()))
        if is_sram(cell):
            # The fakeram clock pin is a heavy load on the macro's edge, so it gets a
            # leaf of its own just outside that edge.
            pin = centre(box_um(iterm.getBBox()))
            body = box_um(inst.getBBox())
            x = min(max(pin[0], core[0] + 1.5), core[2] - 1.5)
            y = min(max(pin[1], core[1] + 1.5), core[3] - 1.5)
            sides = [point for gap in (1.5, 2.5, 3.5, 4.5)
                     for point in ((body[0] - gap, y), (body[2] + gap, y), (x, body[1] - gap), (x, body[3] + gap))]
            spot = min((p for p in sides if free(p)), key=lambda p: distance(p, pin))
            leaf, spot = drive(f"{clock}_sram{len(level)}", SRAM_FF, [Load(iterm, pin, SRAM_FF)], spot, leaf=True)
            level.append(Load(leaf.findITerm("A"), spot, INPUT_FF))
        elif is_gate(cell):
            level.extend(split_gate(inst))
        elif iterm.getMTerm().getSigType() == "CLOCK":
            key = (math.floor((point[0] - core[0]) / step), math.floor((point[1] - core[1]) / step))
            tiles.setdefault(key, []).append(Load(iterm, point, REGISTER_FF))
        else:
            level.append(Load(iterm, point, INPUT_FF))

    # A tile with more registers than a leaf may drive is split at its median, and each
    # part gets a leaf at its own centre. Registers on port paths share the leaves of
    # their tiles, since a leaf of their own on the same lattice spot doubled the leaves
    # in the squares along the east edge.
    leaves = 0
    for key, loads in sorted(tiles.items()):
        parts = [loads] if len(loads) <= leaf_sinks else bisect(loads, leaf_sinks, by_region=False)
        for part in parts:
            spot = (core[0] + (key[0] + 0.5) * step, core[1] + (key[1] + 0.5) * step)
            groups = {load.iterm.getInst().getGroup().getName() for load in part
                      if load.iterm.getInst().getGroup() is not None}
            if len(parts) > 1:
                spot = (sum(load.point[0] for load in part) / len(part), sum(load.point[1] for load in part) / len(part))
            elif groups:
                # Registers inside a fence keep their leaf inside it, at the fence's point
                # nearest the lattice spot, so that neighbouring tiles keep their pitch.
                boxes = [box for group, group_boxes in fences if group.getName() in groups for box in group_boxes]
                spot = min(((min(max(spot[0], box[0] + 1), box[2] - 1), min(max(spot[1], box[1] + 0.5), box[3] - 0.5))
                            for box in boxes), key=lambda point: distance(point, spot))
            leaf, spot = drive(f"{clock}_leaf{leaves}", REGISTER_FF * len(part), part, spot, leaf=True)
            level.append(Load(leaf.findITerm("A"), spot, INPUT_FF))
            leaves += 1
    print(f"clock_tree_top: {clock} has {leaves} leaves over registers and {len(level) - leaves} other loads")
    return level


def register_levels(clock, level):
    """Levels of drivers at the centre of their children, until each region has one
    driver. Returns their inputs as loads."""
    # The leaf drivers each take a group of loads within the span. Above them every
    # driver takes a few neighbours and stands at the centre of their extent, so that
    # its branches have similar wire.
    drivers = []
    for group in bisect(level, fanout, span):
        driver, spot = drive(f"{clock}_level1_{len(drivers)}", sum(load.capacitance for load in group),
                             group, centre(extent(group)))
        drivers.append(Load(driver.findITerm("A"), spot, INPUT_FF))
    level = drivers
    print(f"clock_tree_top: {clock} level 1 has {len(level)} drivers")
    depth = 1
    while len(level) > len({region(load.point) for load in level}):
        depth += 1
        parents = []
        for name in sorted({region(load.point) for load in level}):
            loads = [load for load in level if region(load.point) == name]
            if len(loads) == 1:
                parents.extend(loads)
                continue
            for group in bisect(loads, branches, by_region=False):
                driver, spot = drive(f"{clock}_level{depth}_{len(parents)}", 0, group, centre(extent(group)),
                                     cell=trunk_buffer)
                parents.append(Load(driver.findITerm("A"), spot, INPUT_FF))
        print(f"clock_tree_top: {clock} level {depth} has {len(parents)} drivers")
        level = parents
    return level


def port_point(name):
    pin = centre(box_um(block.findBTerm(name).getBBox()))
    return (min(max(pin[0], core[0] + 2), core[2] - 2), min(max(pin[1], core[1] + 2), core[3] - 2))


def clock_root(clock):
    """A root buffer beside the clock port, which takes every load off the port's net."""
    net = block.findBTerm(clock).getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    root, _ = add_buffer(f"{clock}_root", trunk_buffer, port_point(clock))
    root.findITerm("A").connect(net)
    for iterm in sinks:
        attach(iterm, output(root))
    return root, sinks


# PARTITION TRUNK
# The partitions form two columns with a channel between them. The trunk runs down the
# channel to a hub between the rows of partition clock pins, then up and down to a
# junction beside each row, and out along the row to one leaf at each pin. Every pin sees
# the same number of stages, and the cts stage trims the arms against each other.
def partition_trunk(clock, root, pins):
    bodies = [box_um(pin.getInst().getBBox()) for pin in pins]
    middle = sum(centre(body)[0] for body in bodies) / len(bodies)
    west = [body[2] for body in bodies if centre(body)[0] < middle]
    east = [body[0] for body in bodies if centre(body)[0] >= middle]
    if not west or not east:
        raise SystemExit("clock_tree_top: the partitions do not form two columns")
    channel_x = (max(west) + min(east)) / 2

    # Each leaf stands just outside the partition edge that carries the pin.
    arms = {}
    for pin, body in zip(pins, bodies):
        x, y = centre(box_um(pin.getBBox()))
        sides = [(abs(y - body[3]), (x, body[3] + 1.5)), (abs(y - body[1]), (x, body[1] - 1.5)),
                 (abs(x - body[0]), (body[0] - 1.5, y)), (abs(x - body[2]), (body[2] + 1.5, y))]
        spot = min(sides)[1]
        arms.setdefault(round(spot[1], 3), []).append((pin, spot))
    rows = sorted(arms)
    hub_point = (channel_x, sum(rows) / len(rows))
    arm_stages = max(max(0, math.ceil(distance((channel_x, row), spot) / segment) - 1)
                     for row in rows for _, spot in arms[row])

    global keep_line
    keep_line = True
    spine = chain(f"{clock}_trunk_spine", port_point(clock), hub_point, output(root))
    hub, hub_point = add_buffer(f"{clock}_trunk_hub", trunk_buffer, hub_point)
    hub.findITerm("A").connect(spine)
    for index, row in enumerate(rows):
        feed = chain(f"{clock}_trunk_row{index}", hub_point, (channel_x, row), output(hub))
        junction, junction_point = add_buffer(f"{clock}_trunk_junction{index}", trunk_buffer, (channel_x, row))
        junction.findITerm("A").connect(feed)
        for pin, spot in arms[row]:
            name = pin.getInst().getName()
            arm = chain(f"{clock}_trunk_{name}", junction_point, spot, output(junction), arm_stages)
            leaf, _ = add_buffer(f"{clock}_trunk_{name}_leaf", trunk_buffer, spot)
            leaf.findITerm("A").connect(arm)
            attach(pin, output(leaf))
    keep_line = False
    print(f"clock_tree_top: trunk to {len(pins)} partition pins down the channel at x {channel_x:.2f} um, "
          f"hub at y {hub_point[1]:.2f} um, {arm_stages} repeaters in each arm")


# CLOCKS
# Each clock named in the leaf pitch setting gets a root at its port and a register tree.
# On clk_core the partition pins hang on the trunk instead. The feed to each region runs
# from the port first along y and then along x, which keeps it in the vertical channel
# and then in the region, since a wire over a partition has only M7 and was routed around
# it at twice its length. The cts stage balances every tree and sets the delay between
# the partitions and the registers.
def is_partition(iterm):
    cell = iterm.getInst().getMaster()
    return cell.isBlock() and not is_sram(cell)


# Every clock's leaves are placed before any driver above them, so that the drivers
# find the squares that the leaves of all clocks have left.
clocks = [name for name in pitch if block.findBTerm(name) is not None]
roots = {}
for clock in clocks:
    root, sinks = clock_root(clock)
    roots[clock] = (root, [iterm for iterm in sinks if is_partition(iterm)],
                    register_leaves(clock, [iterm for iterm in sinks if not is_partition(iterm)]))
for clock in clocks:
    root, partitions, leaves = roots[clock]
    if partitions:
        partition_trunk(clock, root, partitions)
    for top in register_levels(clock, leaves):
        attach(top.iterm, chain(f"{clock}_feed_{region(top.point)}", port_point(clock), top.point, output(root)))

# CELLS BEFORE THE TREE
# Buffers and inverters that were on the clock nets before the tree (the TAP's inverted
# tck, say) count as well, so each moves to a slot of its own.
placeable = (core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
cells = 0
moved = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("BUF", "INV")) and any(
            iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms()):
        cells += 1
        if inst.getPlacementStatus() != "FIRM":
            take_slot(inst, slot_near(inst.getName(), centre(box_um(inst.getBBox()))))
            moved += 1
fullest = max(block_counts.values())
over = sum(1 for value in block_counts.values() if value > slot_target)
limit = 2 * cells * WINDOW ** 2 / placeable
print(f"clock_tree_top: {cells} clock buffers on slots ({moved} moved there), fullest block of 4 x 2 slots {fullest}, "
      f"{over} blocks over the target of {slot_target}, tree's own limit {limit:.2f}, {len(slots)} slots free")

displacements.sort(reverse=True)
print("clock_tree_top: distance from each new cell's point to its slot, "
      + ", ".join(f"{sum(1 for away, _ in displacements if away > step)} over {step} um" for step in (5, 10, 20, 40))
      + ", farthest " + ", ".join(f"{name} {away:.1f} um" for away, name in displacements[:5]))

design.writeDb(args.out)
