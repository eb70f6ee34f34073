import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb

from scan_swap import clock_root

SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1(\[\d+\])?\$")


def scan_flops(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(("SDFH", "SDFL"))]


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def order_by_location(flops, chains, band):
    """Split into vertical strips of equal length and walk each from north to south."""
    by_x = sorted(flops, key=lambda inst: (centre(inst)[0], inst.getName()))
    size = -(-len(by_x) // chains)
    strips = [by_x[i * size:(i + 1) * size] for i in range(chains)]
    ordered = []
    for strip in strips:
        def key(inst):
            x, y = centre(inst)
            row = -int(y // band)
            return (row, x if row % 2 == 0 else -x, inst.getName())
        ordered.append(sorted(strip, key=key))
    return ordered


def keep_sync_off_end(chain):
    # A chain that ends on a synchronizer's first stage shows up as a crossing into scan_out.
    for i in range(len(chain) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(chain[i].getName()):
            chain.append(chain.pop(i))
            return
    raise SystemExit("scan_stitch: a chain holds only synchronizer first stages")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def loads_through_buffers(net):
    """The first loads past any buffers that timing-driven placement put on the net."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
            found.extend(loads_through_buffers(inst.findITerm("Y").getNet()))
        else:
            found.append(iterm)
    return found


def driver_through_buffers(net):
    driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
    while driver is not None and is_buffer(driver.getInst()):
        net = driver.getInst().findITerm("A").getNet()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
    return driver


def prune(net):
    """Remove a net left without loads, with the buffers and tie cell that drove it."""
    while net is not None and net.getBTermCount() == 0 and not any(it.isInputSignal() for it in net.getITerms()):
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        source = None
        if driver is not None:
            inst = driver.getInst()
            if not (is_buffer(inst) or inst.getMaster().getName().startswith("TIE")):
                return
            if is_buffer(inst):
                source = inst.findITerm("A").getNet()
            for it in list(inst.getITerms()):
                it.disconnect()
            odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
        net = source


def output_net(block, inst):
    iterm = inst.findITerm("QN")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, inst.getName() + "_scan_qn")
        iterm.connect(net)
    return iterm.getNet()


def port_input_net(block, name):
    bterm = block.findBTerm(name)
    if bterm.getNet() is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return bterm.getNet()


def drive_port(block, name, net):
    """Move an output port off its tie cell and onto the chain's last flop."""
    bterm = block.findBTerm(name)
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)
    prune(old)


def stitch(block, chain, scan_in, tail):
    """Thread scan_in through the flops, then hand the last output to tail(net)."""
    previous = port_input_net(block, scan_in)
    for inst in chain:
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(block, inst)
    tail(previous)


def remove_tie(block):
    """Remove the scan-input tie cell and any buffers that placement hung on its net."""
    root = block.findNet("scan_si_tie")
    if root is None:
        return
    tree = [root]
    for net in tree:
        for iterm in net.getITerms():
            if iterm.isInputSignal() and is_buffer(iterm.getInst()):
                tree.append(iterm.getInst().findITerm("Y").getNet())
            elif iterm.isInputSignal():
                raise SystemExit(f"scan_stitch: {iterm.getInst().getName()} is still tied")
    for net in reversed(tree):
        prune(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--partition-record")
    parser.add_argument("--band-um", type=float, default=5.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    band = args.band_um * block.getDbUnitsPerMicron()

    # DOMAINS
    domains = {}
    for inst in scan_flops(block):
        root = clock_root(inst.findITerm("CLK"))
        if root is None:
            raise SystemExit(f"scan_stitch: no clock port found for {inst.getName()}")
        domains.setdefault(root, []).append(inst)
    print("scan_stitch: " + ", ".join(f"{clock} {len(flops)}" for clock, flops in sorted(domains.items())))

    core = domains.pop("clk_core", [])
    chains = [(k, segment) for k, segment in enumerate(order_by_location(core, min(args.chains, 4), band))]
    if args.chains > 4:
        cfg = domains.pop("clk_cfg", [])
        chains.append((4, order_by_location(cfg, 1, band)[0]))
    if domains:
        raise SystemExit(f"scan_stitch: flops on unchained clocks {sorted(domains)}")

    partition = None
    if args.partition_record:
        with open(args.partition_record) as handle:
            partition = json.load(handle)

    # STITCHING
    record = {"chains": []}
    for k, chain in chains:
        if not chain:
            raise SystemExit(f"scan_stitch: chain {k} is empty")
        keep_sync_off_end(chain)
        entry_net = block.findBTerm(f"scan_in[{k}]").getNet()
        partitions = []
        if entry_net is not None:
            partitions = [it for it in loads_through_buffers(entry_net) if it.getInst().getMaster().isBlock()]

        if partitions and partition is None:
            raise SystemExit(f"scan_stitch: chain {k} runs through partitions, give --partition-record")
        if partitions:
            # The RTL already runs the partitions in turn, so the own segment goes in front.
            head = partitions[0]

            def tail(net, head=head):
                old = head.getNet()
                head.disconnect()
                head.connect(net)
                prune(old)

            stitch(block, chain, f"scan_in[{k}]", tail)
        else:
            stitch(block, chain, f"scan_in[{k}]", lambda net, k=k: drive_port(block, f"scan_out[{k}]", net))

        length = len(chain)
        members = [{"segment": "own", "flops": [inst.getName() for inst in chain]}]
        if partitions:
            part_length = partition["chains"][k]["length"]
            for name in partition_order(block, k):
                members.append({"segment": name, "length": part_length})
                length += part_length
        record["chains"].append({
            "chain": k,
            "length": length,
            "own_flops": len(chain),
            "inversion_parity": length % 2,
            "members": members,
        })

    remove_tie(block)
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1)
    for entry in record["chains"]:
        print(f"scan_stitch: chain {entry['chain']} length {entry['length']} parity {entry['inversion_parity']}")
    odb.write_db(db, args.out)


def partition_order(block, k):
    """Walk chain k from the own segment through the partitions to scan_out."""
    order = []
    net = block.findBTerm(f"scan_out[{k}]").getNet()
    while True:
        driver = driver_through_buffers(net)
        if driver is None or not driver.getInst().getMaster().isBlock():
            break
        order.append(driver.getInst().getName())
        net = driver.getInst().findITerm(f"scan_in[{k}]").getNet()
    return list(reversed(order))


if __name__ == "__main__":
    sys.exit(main())
