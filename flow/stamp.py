import glob
import hashlib
import os
import sys


def main():
    """Rewrite the stamp only when the inputs' content or the settings change."""
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if item.startswith("var:"):
            digest.update(item.encode() + b"\0")
            continue
        files = sorted(glob.glob(item)) if any(c in item for c in "*?[") else [item]
        if not files:
            raise SystemExit(f"stamp: no file matches {item}")
        for path in files:
            with open(path, "rb") as handle:
                digest.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read() == value:
                return 0
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
