#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

NAME = "SLVT_SHARE"
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = (("TAPCELL", "tap"), ("FILLER", "fill"), ("DECAP", "decap"))


# OPENROAD SESSION
class CheckFailed(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        raise CheckFailed(f"bad arguments: {message}")


def in_openroad():
    try:
        import odb  # noqa: F401
    except ImportError:
        return False
    return True


def relaunch(arguments, timeout):
    """Run this file in the OpenROAD interpreter and pass on its result line and exit status."""
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckFailed("openroad is not on PATH")
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"timed out after {timeout} s")

    sys.stderr.write(result.stderr)
    results = [line for line in result.stdout.splitlines() if line.startswith(NAME + " ")]
    for line in result.stdout.splitlines():
        if line not in results:
            print(line)

    # A crash inside OpenROAD (a bad database aborts the reader) leaves no result line.
    if not results or result.returncode not in (0, 1):
        words = [line.strip() for line in result.stderr.splitlines() if line.strip()]
        cause = next((line for line in words if "what()" in line), words[-1] if words else "no message")
        raise CheckFailed(f"openroad exited with status {result.returncode} ({cause})")
    print(results[-1])
    if results[-1].startswith(f"{NAME} PASS") and result.returncode != 0:
        raise CheckFailed(f"openroad exited with status {result.returncode} after a pass")
    return result.returncode


def read_block(path):
    import odb

    if not os.path.isfile(path):
        raise CheckFailed(f"database {path} not found")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckFailed(f"{path} holds no design")
    return db, chip.getBlock()


def run(parser, check):
    """Parse the arguments, then run check(args) inside OpenROAD and print FAIL on any error."""
    try:
        args = parser.parse_args(sys.argv[1:])
        if not in_openroad():
            sys.exit(relaunch(sys.argv[1:], args.timeout))
        passed = check(args)
    except CheckFailed as error:
        print(f"{NAME} FAIL {error}")
        sys.exit(1)
    except SystemExit:
        raise
    except BaseException as error:
        print(f"{NAME} FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)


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
run(parser, check)
