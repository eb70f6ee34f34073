import re
import sys

import odb

FLOP_TWINS = [
    (re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$"), "SDFHx{drive}_ASAP7_75t_{vt}"),
    (re.compile(r"^DFFLQNx(\d)_ASAP7_75t_(\w+)$"), "SDFLx{drive}_ASAP7_75t_{vt}"),
]


def scan_twin(db, master_name):
    for pattern, template in FLOP_TWINS:
        match = pattern.match(master_name)
        if match:
            return db.findMaster(template.format(drive=match.group(1), vt=match.group(2)))
    return None


CLOCK_PASS = {"GCLK": "CLK", "Y": "A"}


def clock_root(iterm):
    """Follow a clock pin back through buffers, inverters and clock gates to its port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        source = CLOCK_PASS.get(driver.getMTerm().getName())
        if source is None:
            return None
        net = driver.getInst().findITerm(source).getNet()
    return None


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"scan_swap: port {name} is missing or unconnected")
    return bterm.getNet()


def tie_low_net(db, block):
    net = block.findNet("scan_si_tie")
    if net is not None:
        return net
    net = odb.dbNet_create(block, "scan_si_tie")
    tie = odb.dbInst_create(block, db.findMaster("TIELOx1_ASAP7_75t_R"), "scan_si_tie_cell")
    tie.findITerm("L").connect(net)
    return net


def swap(db, block, unscanned_clocks=()):
    """Swap every plain flop for its scan twin, except those on unscanned clocks."""
    scan_enable = port_net(block, "scan_en")
    tie = tie_low_net(db, block)
    swapped = 0
    kept = []
    for inst in list(block.getInsts()):
        twin = scan_twin(db, inst.getMaster().getName())
        if twin is None:
            continue
        name = inst.getName()
        if clock_root(inst.findITerm("CLK")) in unscanned_clocks:
            kept.append(name)
            continue

        # swapMaster needs identical pin lists, so the twin is built beside the old flop.
        connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                       if iterm.getNet() is not None}
        inst.rename(name + "_plain")
        scan_flop = odb.dbInst_create(block, twin, name)
        for pin, net in connections.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        scan_flop.findITerm("SI").connect(tie)
        odb.dbInst_destroy(inst)
        swapped += 1
    return swapped, kept


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unscanned-clock", action="append", default=[])
    args = parser.parse_args()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    swapped, kept = swap(db, db.getChip().getBlock(), args.unscanned_clock)
    print(f"scan_swap: {swapped} flops swapped, {len(kept)} kept plain")
    odb.write_db(db, args.out)


if __name__ == "__main__":
    sys.exit(main())
