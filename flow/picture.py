import argparse
import struct
import sys
import zlib

import numpy as np
import odb

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
           (145, 30, 180), (70, 240, 240), (240, 50, 230)]
OTHER = (110, 110, 110)
MACRO = (200, 200, 200)
BACKGROUND = (16, 16, 16)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\0" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", nargs="*", default=[])
    parser.add_argument("--pixels-per-um", type=float, default=8.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = args.pixels_per_um / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def paint(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((die.yMax() - box.yMax()) * scale)
        y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
        image[y0:y1, x0:x1] = colour

    # Groups are instance-name prefixes, coloured in the order given.
    colours = {prefix: PALETTE[i % len(PALETTE)] for i, prefix in enumerate(args.groups)}
    counts = dict.fromkeys(args.groups, 0)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            paint(inst.getBBox(), MACRO)
            continue
        name = inst.getName()
        group = next((prefix for prefix in args.groups if name.startswith(prefix + ".")), None)
        if group is not None:
            counts[group] += 1
        paint(inst.getBBox(), colours.get(group, OTHER))

    write_png(args.out, image)
    legend = ", ".join(f"{prefix} {PALETTE[i % len(PALETTE)]} {counts[prefix]}" for i, prefix in enumerate(args.groups))
    print(f"picture: {args.out}: {legend}")


if __name__ == "__main__":
    sys.exit(main())
