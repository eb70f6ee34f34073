import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from floorplan_common import (CORE_MARGIN, MACRO_GRID_X, MACRO_GRID_Y, ROW_HEIGHT, SITE_WIDTH, Session, cell_area,
                              on_grid, place_macro, um)

session = Session("iqt_top", "settings_top.tcl")
block = session.block
insts = list(block.getInsts())
partitions = {inst.getName(): inst for inst in insts if inst.getMaster().getName() == "iqt_carrier"}
srams = {inst.getName(): inst for inst in insts if inst.getMaster().getName() == "fakeram_256x64"}
part_width = partitions["u_carrier0"].getMaster().getWidth() / 1000
part_height = partitions["u_carrier0"].getMaster().getHeight() / 1000
sram_width = srams["u_basis.u_macro"].getMaster().getWidth() / 1000
sram_height = srams["u_basis.u_macro"].getMaster().getHeight() / 1000

# DIE SIZE
# A 2 x 2 array of partitions with a west margin and channels between them, under a band
# that holds the top's own logic and both SRAMs. The band is an upright SRAM plus its
# routing margin tall, and grows where the top's cells would fill more of it than the
# band utilization.
channel = session.number("channel_um")
west_margin = session.number("west_margin_um")
margin = CORE_MARGIN

# The step between columns is a whole number of M7 strap pitches, so that the top's M7
# lands on every copy's M6 straps at the same points, and both steps keep the partition
# origins on the macro grid.
strap_pitch = session.number("m7_strap_pitch_um")
column_step = math.ceil((part_width + channel) / strap_pitch) * strap_pitch
west_column = on_grid(margin + west_margin, MACRO_GRID_X)
east_column = west_column + column_step
south_row = on_grid(margin, MACRO_GRID_Y)
north_row = on_grid(south_row + part_height + channel, MACRO_GRID_Y)
core_width = math.ceil((east_column + part_width - margin) / SITE_WIDTH) * SITE_WIDTH
array_height = math.ceil((north_row + part_height - margin) / ROW_HEIGHT) * ROW_HEIGHT

# A band along the north edge holds the top's own logic and both SRAMs. It is an upright
# SRAM plus its routing margin tall, and grows where the top's cells would fill more of it
# than the band utilization.
own_area = cell_area(block)
band_fill = own_area / session.number("band_utilization") / core_width
band_height = max(sram_height + session.number("band_margin_um"), band_fill)
band_height = math.ceil(band_height / ROW_HEIGHT) * ROW_HEIGHT
core_height = array_height + band_height
width = core_width + 2 * margin
height = core_height + 2 * margin
print(f"floorplan: own cells and SRAMs {own_area:.1f} um2, band {band_height:.2f} um, "
      f"core {core_width:.3f} x {core_height:.3f} um, channels {column_step - part_width:.3f} and "
      f"{north_row - south_row - part_height:.3f} um")
session.tcl(f"initialize_floorplan -site asap7sc7p5t -die_area {{0 0 {width:.3f} {height:.3f}}} "
            f"-core_area {{{margin:.3f} {margin:.3f} {margin + core_width:.3f} {margin + core_height:.3f}}}")
session.tcl(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# PARTITIONS
# Columns sit east of the west margin and rows north of the south edge, all in R0.
band_south = margin + array_height
for name, x, y in (("u_carrier0", west_column, north_row), ("u_carrier1", west_column, south_row),
                   ("u_carrier2", east_column, north_row), ("u_carrier3", east_column, south_row)):
    place_macro(partitions[name], x, y, "R0")

# SRAMS
# Both stand upright against the north edge, back to back above the solver and projection,
# with the basis SRAM's pins facing west and the history SRAM's facing east into the band.
# A narrow channel between SRAM pin edges filled with their port logic and could not be
# legalized, so the gap between the backs is only the two halos.
sram_gap = session.number("sram_gap_um")
sram_y = on_grid(margin + core_height - sram_height, MACRO_GRID_Y, up=False)
basis_x = on_grid(margin + 0.70 * core_width - sram_gap / 2 - sram_width, MACRO_GRID_X)
history_x = basis_x + sram_width + sram_gap
place_macro(srams["u_basis.u_macro"], basis_x, sram_y, "R0")
place_macro(srams["u_history.u_macro"], history_x, sram_y, "MY")

# PINS
# Samples enter on the west edge beside their input registers. car2 and car3 cross the die
# along the horizontal channel to their registers in the vertical channel. AXI lands above
# the slave at the west end of the band, the link on the east edge of the band, and the
# clocks and resets above the clock trunk in the vertical channel. The TAP and test pins
# reach the TAP up the vertical channel from the south edge.
die = (width, height)
horizontal = session.setting("pin_layer_horizontal")
vertical = session.setting("pin_layer_vertical")
carrier_y = {0: north_row, 1: south_row}
for c in (0, 1):
    names = session.port_names([f"car{c}_valid", f"car{c}_i", f"car{c}_q"])
    session.place_pins(names, horizontal, "west", carrier_y[c] + 0.30 * part_height,
                       carrier_y[c] + 0.70 * part_height, die)
crossing = session.port_names(["car2_valid", "car2_i", "car2_q", "car3_valid", "car3_i", "car3_q"])
session.place_pins(crossing, horizontal, "west", south_row + part_height + 0.5,
                   north_row - 0.5, die)
trunk_x = east_column - channel / 2
session.place_pins(session.port_names(["clk_core", "clk_cfg", "rst_core_n", "rst_cfg_n"]), vertical,
                   "north", trunk_x - 2, trunk_x + 2, die)
axi = session.port_names(["s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_awprot",
                          "s_axi_wvalid", "s_axi_wready", "s_axi_wdata", "s_axi_wstrb",
                          "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid",
                          "s_axi_arready", "s_axi_araddr", "s_axi_arprot", "s_axi_rvalid",
                          "s_axi_rready", "s_axi_rdata", "s_axi_rresp", "irq"])
session.place_pins(axi, vertical, "north", west_column, west_column + 0.35 * core_width, die)
link = session.port_names(["cor_valid", "cor_bank", "cor_ready", "cor_live_bank", "cor_taps"])
session.place_pins(link, horizontal, "east", band_south + 2, margin + core_height - 2, die)
test = session.port_names(["tck", "tms", "tdi", "trst_n", "tdo", "test_mode", "scan_en", "scan_in", "scan_out"])
session.place_pins(test, vertical, "south", trunk_x - channel / 2 + 1, trunk_x + channel / 2 - 1, die)
missing = session.unplaced_ports()
if missing:
    raise SystemExit(f"floorplan: ports without a side: {' '.join(missing)}")

# REGIONS
# The carrier input registers are fenced beside the in_* pins of their partitions, in the
# west margin for car0 and car1 and in the vertical channel for car2 and car3, and the east
# link's registers at the east end of the band beside its pins. The band itself is not
# fenced: a fence around it left cells that the legalizer could not place, and soft or hard
# blockages over the channels made the global placer diverge.
def input_register(inst, c):
    return inst.getName().startswith((f"in_i\\[{c}\\]", f"in_q\\[{c}\\]", f"in_valid\\[{c}\\]"))


def fence(name, box, members, kind="INCLUSIVE"):
    region = odb.dbRegion_create(block, name)
    region.setRegionType(kind)
    odb.dbBox_create(region, *[um(v) for v in box])
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    print(f"floorplan: region {name} holds {len(members)} instances")


def signal_terms(inst, output):
    for term in inst.getITerms():
        net = term.getNet()
        wanted = term.isOutputSignal() if output else term.isInputSignal()
        if wanted and net is not None and net.getSigType() == "SIGNAL":
            yield net


def private_cone(members, depth, loads=False, masters=None):
    """Gates that only the members load (or, with loads, that only the members drive)."""
    chosen = {inst.getId() for inst in members}
    cone = list(members)
    frontier = list(members)
    for _ in range(depth):
        found = []
        for inst in frontier:
            for net in signal_terms(inst, output=loads):
                for term in net.getITerms():
                    cell = term.getInst()
                    master = cell.getMaster()
                    step = term.isInputSignal() if loads else term.isOutputSignal()
                    if (not step or cell.getId() in chosen or master.isBlock() or master.isSequential()
                            or (masters and not masters.match(master.getName()))):
                        continue
                    if loads:
                        others = [source.getInst().getId() for other in signal_terms(cell, output=False)
                                  for source in other.getITerms() if source.isOutputSignal()]
                    else:
                        others = [load.getInst().getId() for other in signal_terms(cell, output=True)
                                  for load in other.getITerms() if load.isInputSignal()]
                    if all(other in chosen for other in others):
                        chosen.add(cell.getId())
                        cone.append(cell)
                        found.append(cell)
        frontier = found
    return cone


def both_cones(registers, depth, load_masters):
    members = {inst.getId(): inst for inst in private_cone(registers, depth)}
    for inst in private_cone(registers, 2, loads=True, masters=load_masters):
        members.setdefault(inst.getId(), inst)
    return list(members.values())


# Each fence also holds the gates private to its registers. Global placement runs with the
# fences lifted and the channels blocked, so it put such gates in the band, and the fence
# then moved only the registers. In top run 27 the inverter after in_q[3][4] stood at the
# north-west corner, 250 um from both its register and its partition pin, and the link's
# next-state gates stood 160 um west of cor_ready's pin.
buffers = re.compile(r"(BUF|INV|HB\d)")
logic = [inst for inst in insts if not inst.getMaster().isBlock()]
for c, x0, x1, row in ((0, margin, west_column, north_row), (1, margin, west_column, south_row),
                       (2, east_column - channel, east_column, north_row),
                       (3, east_column - channel, east_column, south_row)):
    box = (x0, row + 0.30 * part_height - 2, x1, row + 0.70 * part_height + 2)
    registers = [inst for inst in logic if input_register(inst, c)]
    fence(f"car{c}_inputs", box, both_cones(registers, 2, buffers))

# The link's region only sets where its cells start after global placement. As a fence
# it kept out the 1,100 cells that global placement had put there, and the column west of
# it filled to 70%, whose detours left the cor_taps outputs 2 ns late (top run 31).
link_width = session.number("link_fence_um")
link_box = (margin + core_width - link_width, band_south, margin + core_width, margin + core_height)
link_registers = [inst for inst in logic if inst.getName().startswith("u_corlink.") and inst.getMaster().isSequential()]
fence("link_registers", link_box, both_cones(link_registers, 4, None), kind="SUGGESTED")

# TAPS
halo = session.setting("macro_halo_um")
session.tcl(f"tapcell -distance {session.setting('tap_distance_um')} -tapcell_master TAPCELL_ASAP7_75t_R "
            f"-endcap_master TAPCELL_ASAP7_75t_R -halo_width_x {halo} -halo_width_y {halo}")

# CLOCK SLOTS
# The density rule allows any 10 um square twice the level's mean of clock buffers and
# inverters, and the band holds nearly all of them. After placement the band had no free
# site on a regular grid, so the grid is kept free from here on by placeholder cells,
# which the clock tree stages replace or remove. A slot is left out where a tap cell, a
# macro's keep-out, a row end or a region boundary is in the way.
slot_cell = session.db.findMaster(session.setting("clock_slot_cell"))
slot_sites = int(session.number("clock_slot_sites"))
slot_rows = int(session.number("clock_slot_rows"))
slot_width = round(slot_cell.getWidth() / 1000 / SITE_WIDTH)
keep_out = float(halo)
core_box = block.getCoreArea()
region_boxes = [[v / 1000 for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
                for region in block.getRegions() for box in region.getBoundaries()]
keep_outs = [[v / 1000 for v in (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())]
             for inst in block.getInsts() if inst.getMaster().isBlock()]
taken = {}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        taken.setdefault(box.yMin(), []).append((box.xMin() / 1000, box.xMax() / 1000))


def slot_clear(left, bottom, spans):
    right = left + slot_width * SITE_WIDTH
    top = bottom + ROW_HEIGHT
    if any(low < right - 1e-6 and high > left + 1e-6 for low, high in spans):
        return False
    if any(b[0] - keep_out < right and left < b[2] + keep_out and b[1] - keep_out < top and bottom < b[3] + keep_out
           for b in keep_outs):
        return False
    for b in region_boxes:
        inside = b[0] <= left + 1e-6 and right <= b[2] + 1e-6 and b[1] <= bottom + 1e-6 and top <= b[3] + 1e-6
        apart = right <= b[0] + 1e-6 or left >= b[2] - 1e-6 or top <= b[1] + 1e-6 or bottom >= b[3] - 1e-6
        if not (inside or apart):
            return False
    return True


# The lowest slot row is the first full row above the partitions' keep-outs, so that the
# band gets as many slot rows as it can hold.
core_x = core_box.xMin() / 1000
slot_phase = math.ceil((band_south + keep_out - core_box.yMin() / 1000) / ROW_HEIGHT - 1e-6) % slot_rows
slot_count = 0
for row in block.getRows():
    box = row.getBBox()
    index = round((box.yMin() - core_box.yMin()) / 1000 / ROW_HEIGHT)
    if index % slot_rows != slot_phase:
        continue
    bottom = box.yMin() / 1000
    first = math.ceil((box.xMin() / 1000 - core_x) / SITE_WIDTH / slot_sites)
    for column in range(first, int((box.xMax() / 1000 - core_x) / SITE_WIDTH / slot_sites) + 1):
        left = core_x + (column * slot_sites + (slot_sites - slot_width) // 2) * SITE_WIDTH
        if left < box.xMin() / 1000 - 1e-6 or left + slot_width * SITE_WIDTH > box.xMax() / 1000 + 1e-6:
            continue
        if not slot_clear(left, bottom, taken.get(box.yMin(), [])):
            continue
        slot = odb.dbInst_create(block, slot_cell, f"clock_slot_{column}_{(index - slot_phase) // slot_rows}")
        slot.setOrient(row.getOrient())
        slot.setLocation(um(left), box.yMin())
        slot.setPlacementStatus("FIRM")
        slot_count += 1
print(f"floorplan: {slot_count} clock slots")

# POWER GRID
session.finish("pdn_top.tcl", {})
