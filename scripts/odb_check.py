import argparse
import os
import shutil
import subprocess
import sys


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


def relaunch(name, script, arguments, timeout):
    """Run this file in the OpenROAD interpreter and pass on its result line and exit status."""
    openroad = shutil.which("openroad")
    if openroad is None:
        raise CheckFailed("openroad is not on PATH")
    command = [openroad, "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(script)] + arguments
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"timed out after {timeout} s")

    sys.stderr.write(result.stderr)
    results = [line for line in result.stdout.splitlines() if line.startswith(name + " ")]
    for line in result.stdout.splitlines():
        if line not in results:
            print(line)

    # A crash inside OpenROAD (a bad database aborts the reader) leaves no result line.
    if not results or result.returncode not in (0, 1):
        words = [line.strip() for line in result.stderr.splitlines() if line.strip()]
        cause = next((line for line in words if "what()" in line), words[-1] if words else "no message")
        raise CheckFailed(f"openroad exited with status {result.returncode} ({cause})")
    print(results[-1])
    if results[-1].startswith(f"{name} PASS") and result.returncode != 0:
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


def run(name, script, parser, check):
    """Parse the arguments, then run check(args) inside OpenROAD and print FAIL on any error."""
    try:
        args = parser.parse_args(sys.argv[1:])
        if not in_openroad():
            sys.exit(relaunch(name, script, sys.argv[1:], args.timeout))
        passed = check(args)
    except CheckFailed as error:
        print(f"{name} FAIL {error}")
        sys.exit(1)
    except SystemExit:
        raise
    except BaseException as error:
        print(f"{name} FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)
    sys.exit(0 if passed else 1)
