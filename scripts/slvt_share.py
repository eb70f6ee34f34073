#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from odb_check import Arguments, CheckFailed, read_block, run  # noqa: E402

NAME = "SLVT_SHARE"
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))



def physical_kind(master):
    name = master.getName()
    for prefix, kind in PHYSICAL:
        if name.startswith(prefix):
            return kind
    if master.getType() == "CORE_WELLTAP" or master.isEndCap():
        return "tap"
    if master.isFiller():
        return "fill"
    return None


def check(args):
    db, block = read_block(args.odb)

    # CLASSIFY
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    left_out = {"tap": 0, "fill": 0, "decap": 0}
    macros = {}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.isPad() or master.isCover():
            macros[name] = macros.get(name, 0) + 1
            continue
        kind = physical_kind(master)
        if kind is not None:
            left_out[kind] += 1
            continue
        match = SUFFIX.search(name)
        if match is None:
            unknown[name] = unknown.get(name, 0) + 1
            continue
        counts[FLAVOURS[match.group(1)]] += 1

    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        raise CheckFailed(f"{block.getName()}: masters with no ASAP7 threshold-voltage suffix: {names}")
    total = sum(counts.values())
    if total == 0:
        raise CheckFailed(f"{block.getName()}: no standard cells to count in {args.odb}")

    # VERDICT
    share = 100.0 * counts["SLVT"] / total
    passed = share <= args.limit
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in counts.items() if count)
    skipped = [f"{left_out[kind]} {kind}" for kind in ("tap", "fill", "decap") if left_out[kind]]
    skipped += [f"{count} {name}" for name, count in sorted(macros.items())]
    print(f"{NAME} {'PASS' if passed else 'FAIL'} {block.getName()}: {share:.2f}% SLVT of {total} "
          f"standard cells ({flavours}), limit {args.limit:g}%, "
          f"left out {', '.join(skipped) if skipped else 'nothing'}")
    return passed


parser = Arguments(description="Share of SLVT cells among the standard cells of one ASAP7 level.")
parser.add_argument("odb", help="placed or routed database of one level")
parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent (25)")
parser.add_argument("--timeout", type=int, default=600, help="seconds before the check gives up (600)")
run(NAME, __file__, parser, check)
