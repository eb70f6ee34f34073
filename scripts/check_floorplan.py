#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

LEGAL_ORIENTS = {"R0", "MY", "MX", "R180"}

# Utilization is sized to 54% on the scan netlist; rounding of the die can take up to 2
# points off and repair and upsizing at placement up to 6 points on.
UTILIZATION = (0.54, -0.02, 0.06)
ASPECT = (1.3, 0.02)
TOP_CHANNEL_MAX_UM = 12.0

# Port side and layer, first match wins.
SIDES = {
    "iqt_carrier": [(r"in_", "west", "M4"), (r".*", "north", "M5")],
    "iqt_top": [(r"car\d_", "west", "M4"), (r"cor_", "east", "M4"),
                (r"(s_axi_|irq|clk_|rst_)", "north", "M5"),
                (r"(tck|tms|tdi|tdo|trst_n|test_mode|scan_)", "south", "M5")],
}
MAX_SIGNAL_LAYER = {"iqt_carrier": "M5", "iqt_top": "M7"}

# Below the band only repeaters, clock buffers and the carrier input registers may stand.
CHANNEL_CELLS = re.compile(r"(BUF|INV|HB\d)")
INPUT_REGISTER = re.compile(r"in_(i|q|valid)\\?\[")
PHYSICAL_TYPES = ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER")


def relaunch():
    """Run this file inside OpenROAD's Python, which carries the odb module."""
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: FAIL openroad is not on PATH")
        return 1
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    return subprocess.run(command).returncode


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def feeds_input_register(inst, depth=8):
    """A gate that drives only input registers' D pins is their synchronous reset.

    Hold buffers that the repairs put between the gate and the register are followed."""
    loads = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            loads += [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
    if not loads or depth == 0:
        return False
    for load in loads:
        cell = load.getInst()
        if INPUT_REGISTER.match(cell.getName()) and load.getMTerm().getName() == "D":
            continue
        if CHANNEL_CELLS.match(cell.getMaster().getName()) and feeds_input_register(cell, depth - 1):
            continue
        return False
    return True


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(SIDES))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    args = parser.parse_args()
    import odb

    settings_path = args.settings or os.path.join(os.path.dirname(__file__), "..", "flow",
                                                  "settings_" + args.level.replace("iqt_", "") + ".tcl")
    chains_path = args.chains or os.path.join(os.path.dirname(args.odb), "scan_chains.json")
    settings = read_settings(settings_path)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # UTILIZATION AND SHAPE
    # Fill and decap cells of a routed database are left out, as the utilization target
    # counts the logic, taps and macros only.
    if args.level == "iqt_carrier":
        used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                   if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
        utilization = used / (core.dx() * core.dy())
        target, below, above = UTILIZATION
        check("utilization", target + below <= utilization <= target + above,
              f"{100 * utilization:.1f}% against {100 * target:.0f}% ({100 * below:+.0f}/{100 * above:+.0f})")
        aspect = core.dx() / core.dy()
        check("aspect", abs(aspect - ASPECT[0]) <= ASPECT[1], f"{aspect:.3f} against {ASPECT[0]} +/- {ASPECT[1]}")
    else:
        parts = [inst.getBBox() for inst in macros if inst.getMaster().getName() == "iqt_carrier"]
        xs = sorted({box.xMin() for box in parts})
        ys = sorted({box.yMin() for box in parts})
        gaps = []
        if len(parts) == 4 and len(xs) == 2 and len(ys) == 2:
            west = [box for box in parts if box.xMin() == xs[0]][0]
            south = [box for box in parts if box.yMin() == ys[0]][0]
            gaps = [(xs[1] - west.xMax()) / dbu, (ys[1] - south.yMax()) / dbu]
        check("channels", len(gaps) == 2 and all(0 < gap <= TOP_CHANNEL_MAX_UM for gap in gaps),
              f"partition array of {len(parts)}, channels {', '.join(f'{gap:.2f}' for gap in gaps)} um, "
              f"at most {TOP_CHANNEL_MAX_UM}")

        # CHANNEL CONTENTS
        strangers = []
        if parts:
            band_south = max(box.yMax() for box in parts)
            for inst in insts:
                master = inst.getMaster()
                if master.isBlock() or master.getType() in PHYSICAL_TYPES:
                    continue
                if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                box = inst.getBBox()
                if box.yMin() >= band_south or CHANNEL_CELLS.match(master.getName()):
                    continue
                if INPUT_REGISTER.match(inst.getName()) or feeds_input_register(inst):
                    continue
                strangers.append(f"{inst.getName()} ({master.getName()}) at "
                                 f"{box.xMin() / dbu:.1f} {box.yMin() / dbu:.1f}")
        check("channel contents", bool(parts) and not strangers,
              f"{len(strangers)} cells other than repeaters, clock buffers and input registers below the band"
              + (f", first {strangers[0]}" if strangers else ""))

    # MACROS
    bad = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() not in LEGAL_ORIENTS]
    check("orientation", not bad, ", ".join(bad) or f"{len(macros)} macros in {sorted(LEGAL_ORIENTS)}")
    halo = float(settings["macro_halo_um"]) * dbu
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for inst in insts:
            if inst.getMaster().isBlock() or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
                continue
            cell = inst.getBBox()
            if cell.xMin() < x1 and cell.xMax() > x0 and cell.yMin() < y1 and cell.yMax() > y0:
                intruders.append(f"{inst.getName()} by {macro.getName()}")
    check("keep-out", not intruders, f"{len(intruders)} cells within {halo / dbu} um of a macro"
          + (f", first {intruders[0]}" if intruders else ""))

    # PINS
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer = next((s, l) for pattern, s, l in SIDES[args.level] if re.match(pattern, name))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                found = edge_of(box, die)
                if found != side or box.getTechLayer().getName() != layer:
                    wrong.append(f"{name} {found} {box.getTechLayer().getName()}")
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    check("pins", not wrong, f"{len(wrong)} ports off their side or layer" + (f", first {wrong[0]}" if wrong else ""))

    # SCAN
    expected = int(settings["scan_chains"])
    try:
        with open(chains_path) as handle:
            chains = json.load(handle)["chains"]
        lengths = [chain["length"] for chain in chains]
        check("scan chains", len(chains) == expected and all(length > 0 for length in lengths),
              f"{len(chains)} chains of {lengths} against {expected}")
    except (OSError, ValueError, KeyError) as error:
        check("scan chains", False, f"no chain record at {chains_path}: {error}")

    # ROUTING LAYERS
    limit = MAX_SIGNAL_LAYER[args.level]
    layer = settings.get("max_signal_layer")
    check("routing layers", layer == limit, f"max signal layer {layer} against {limit}")

    failed = 0
    for name, passed, detail in results:
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"check_floorplan: {args.level} {'FAIL' if failed else 'PASS'} ({failed} of {len(results)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        sys.exit(relaunch())
    sys.exit(main())
