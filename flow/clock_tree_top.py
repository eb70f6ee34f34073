import argparse
from bisect import bisect_left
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


# Every clock buffer stands on a free legal site and is FIRM, so that the legalizer and
# the repairs after it leave each buffer in the square where it was counted.
occupied = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    body = box_um(inst.getBBox())
    for index in range(int(round((body[1] - core[1]) / row_height)), int(round((body[3] - core[1]) / row_height))):
        occupied.setdefault(index, []).append((body[0], body[2]))
for spans in occupied.values():
    spans.sort()
starts = {index: [span[0] for span in spans] for index, spans in occupied.items()}
fence_boxes = [box for _, boxes in fences for box in boxes]


def site_free(index, left, right):
    if not any(low <= left + 1e-6 and right <= high + 1e-6 for low, high, _ in row_spans.get(index, [])):
        return False
    bottom = core[1] + index * row_height
    top = bottom + row_height
    for box in fence_boxes:
        inside = box[0] <= left + 1e-6 and right <= box[2] + 1e-6 and box[1] <= bottom + 1e-6 and top <= box[3] + 1e-6
        apart = right <= box[0] + 1e-6 or left >= box[2] - 1e-6 or top <= box[1] + 1e-6 or bottom >= box[3] - 1e-6
        if not inside and not apart:
            return False
    spans = occupied.get(index, [])
    after = bisect_left(starts.get(index, []), right - 1e-6)
    return after == 0 or spans[after - 1][1] <= left + 1e-6


def legal_site(point, width, reach=1.0):
    """The left edge and row of a free site for a cell of this width whose centre lies
    on the point's row within the reach of the point, nearest first, or None."""
    index = int((point[1] - core[1]) / row_height)
    left = core[0] + round((point[0] - width / 2 - core[0]) / site_width) * site_width
    for step in sorted(range(-int(reach / site_width), int(reach / site_width) + 1), key=abs):
        x = left + step * site_width
        if site_free(index, x, x + width):
            return x, index
    return None


def take_site(inst, x, index):
    width = inst.getMaster().getWidth() / units
    orient = next(orient for low, high, orient in row_spans[index] if low <= x + 1e-6 and x + width <= high + 1e-6)
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(int(round(x * units)), int(round((core[1] + index * row_height) * units)))
    inst.setPlacementStatus("FIRM")
    spans = occupied.setdefault(index, [])
    at = bisect_left(starts.setdefault(index, []), x)
    spans.insert(at, (x, x + width))
    starts[index].insert(at, x)
    return centre(box_um(inst.getBBox()))


def release_site(inst):
    body = box_um(inst.getBBox())
    index = int(round((body[1] - core[1]) / row_height))
    at = starts[index].index(next(start for start in starts[index] if abs(start - body[0]) < 1e-6))
    del starts[index][at]
    del occupied[index][at]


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


# NEW CELLS
# Every new net is a clock net. The density rule counts the buffers whose centres lie in
# each 10 um square, on 1 um steps from the core's corner, so the same count is kept here
# for every square. A leaf keeps its lattice spot, and a buffer above the leaves takes
# the legal site within the spread setting whose fullest square holds the fewest,
# nearest first. A buffer inside a fence joins the fence's group, since the legalizer
# would otherwise push it out. The clock-gate copies are not counted by the rule and are
# left to the legalizer.
WINDOW = 10
bins_x = int(math.ceil(core[2] - core[0]))
bins_y = int(math.ceil(core[3] - core[1]))
squares = [[0] * bins_x for _ in range(bins_y)]


def origins(point):
    column = min(bins_x - 1, max(0, int(point[0] - core[0])))
    row = min(bins_y - 1, max(0, int(point[1] - core[1])))
    return [(r, c) for r in range(max(0, row - WINDOW + 1), min(row, bins_y - WINDOW) + 1)
            for c in range(max(0, column - WINDOW + 1), min(column, bins_x - WINDOW) + 1)]


def fullest(point):
    return max(squares[r][c] for r, c in origins(point))


def count(point, step=1):
    for r, c in origins(point):
        squares[r][c] += step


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


def spread_site(point, width):
    """The legal site within the spread and in the point's own region whose fullest
    square holds the fewest clock buffers, nearest first, as (fullest, distance, left
    edge, row), or None. A band driver set below the band was taken into the margin's
    subtree, and its registers were fed down the channel and back."""
    reach = int(spread)
    home = region(point)
    spots = [(point[0] + dx, point[1] + dy) for dx in range(-reach, reach + 1)
             for dy in range(-reach, reach + 1) if abs(dx) + abs(dy) <= spread]
    scored = sorted((fullest(spot), distance(spot, point), spot) for spot in spots
                    if free(spot) and region(spot) == home)
    best = None
    for score, away, spot in scored:
        if best is not None and score > best[0]:
            break
        site = legal_site(spot, width, 0.5)
        if site is not None:
            # The site's own centre can lie in the next 1 um bin.
            here = (site[0] + width / 2, core[1] + (site[1] + 0.5) * row_height)
            found = (fullest(here), distance(here, point)) + site
            if best is None or found < best:
                best = found
            if found[0] <= score:
                break
    return best


def leaf_site(point, width):
    """A legal site whose centre stays in the lattice point's 1 um bin, so that the
    leaves keep four to a square, else the emptiest within 2 um."""
    home = (int(point[0] - core[0]), int(point[1] - core[1]))
    for dy in sorted((k * row_height for k in range(-3, 4)), key=abs):
        index = int((point[1] + dy - core[1]) / row_height)
        if int((index + 0.5) * row_height) != home[1]:
            continue
        left = core[0] + round((point[0] - width / 2 - core[0]) / site_width) * site_width
        for step in sorted(range(-10, 11), key=abs):
            x = left + step * site_width
            if int(x + width / 2 - core[0]) == home[0] and site_free(index, x, x + width):
                return x, index
    spots = [(point[0] + dx, point[1] + dy) for dx in (-2, -1, 0, 1, 2) for dy in (-2, -1, 0, 1, 2)]
    for score, away, spot in sorted((fullest(spot), distance(spot, point), spot) for spot in spots if free(spot)):
        site = legal_site(spot, width, 0.5)
        if site is not None:
            return site
    return None


def nearest_site(point, width):
    """The free legal site nearest the point, for the trunk, whose arms must stay equal."""
    for rows in range(0, 40):
        for dy in sorted({rows * row_height, -rows * row_height}):
            site = legal_site((point[0], point[1] + dy), width, 2.0)
            if site is not None:
                return site
    return None


def join_fence(inst, point):
    for group, boxes in fences:
        if any(b[0] <= point[0] <= b[2] and b[1] <= point[1] <= b[3] for b in boxes):
            if inst.getGroup() is not None:
                inst.getGroup().removeInst(inst)
            group.addInst(inst)


movable = {}
off_site = []
keep_line = False


def add_buffer(name, cell, point, leaf=False):
    width = cell.getWidth() / units
    if keep_line:
        site = nearest_site(point, width)
    else:
        site = leaf_site(point, width) if leaf else spread_site(point, width)
    if site is None:
        # A repeater on a feed line over a partition goes to the nearest free site.
        site = nearest_site(clear_spot(point), width)
    inst = odb.dbInst_create(block, cell, name)
    if site is None:
        place(inst, point)
        off_site.append(name)
    else:
        point = take_site(inst, *site[-2:])
        join_fence(inst, point)
    point = centre(box_um(inst.getBBox()))
    count(point)
    if not leaf:
        movable[name] = (inst, point)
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
    driver, point = add_buffer(name, cell or sized(cell_load + wire + INPUT_FF * (len(loads) - len(near))), point, leaf)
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

# DENSITY REPAIR
# A driver placed early could not see the ones placed after it. The limit is twice the
# mean over the placeable area, and the pads of the cts stage only raise it, so the
# tree's own whole part of that limit is the target. Each square above it gives up the
# buffer above the leaves whose move within the spread finds the emptiest square, until
# none is left or none can move.
placeable = (core[2] - core[0]) * (core[3] - core[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in macros)
# The map is counted again from the database, so that buffers and inverters that were on
# the clock nets before the tree (the TAP's inverted tck, say) count as well. They are
# made FIRM like the rest, so that no later legalization moves them into a full square.
squares = [[0] * bins_x for _ in range(bins_y)]
cells = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("BUF", "INV")) and any(
            iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK" for iterm in inst.getITerms()):
        count(centre(box_um(inst.getBBox())))
        cells += 1
        if inst.getPlacementStatus() == "PLACED" and inst.getName() not in off_site:
            inst.setPlacementStatus("FIRM")
target = math.floor(2 * cells * WINDOW ** 2 / placeable)
stuck = set()
moves = 0
while True:
    worst = max(((squares[r][c], r, c) for r in range(bins_y - WINDOW + 1) for c in range(bins_x - WINDOW + 1)
                 if (r, c) not in stuck), default=(0, 0, 0))
    if worst[0] <= target:
        break
    _, row, column = worst
    inside = [(name, inst, point) for name, (inst, point) in movable.items()
              if row <= int(point[1] - core[1]) < row + WINDOW and column <= int(point[0] - core[0]) < column + WINDOW]
    best = None
    for name, inst, point in inside:
        if inst.getPlacementStatus() != "FIRM":
            continue
        old_site = (inst.getBBox().xMin() / units, int(round((inst.getBBox().yMin() / units - core[1]) / row_height)))
        release_site(inst)
        count(point, -1)
        site = spread_site(point, inst.getMaster().getWidth() / units)
        count(point)
        take_site(inst, *old_site)
        if site is not None and site[0] < target and (best is None or site[:2] < best[0][:2]):
            best = (site, name, inst, point)
    if best is None:
        stuck.add((row, column))
        continue
    site, name, inst, point = best
    count(point, -1)
    release_site(inst)
    if inst.getGroup() is not None:
        inst.getGroup().removeInst(inst)
    spot = take_site(inst, *site[-2:])
    join_fence(inst, spot)
    count(spot)
    movable[name] = (inst, spot)
    moves += 1
left = max(squares[r][c] for r in range(bins_y - WINDOW + 1) for c in range(bins_x - WINDOW + 1))
print(f"clock_tree_top: {cells} clock buffers, target {target} a square, {moves} moves, fullest square {left}, "
      f"{len(off_site)} buffers left to the legalizer")

design.writeDb(args.out)
