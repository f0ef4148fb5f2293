#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON netlist as a small PNG.

Each device tile becomes a square whose colour shows the kind of cell placed
there and whose brightness grows with the number of cells.
"""

import argparse
import json
import re
import struct
import sys
import zlib

import numpy

# Colours by cell type, RGB
COLOURS = [
    (("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"), (70, 130, 230)),
    (("DP16KD", "PDPW16KD"), (240, 150, 40)),
    (("MULT18X18D", "ALU54B"), (220, 50, 50)),
    (("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"), (60, 190, 90)),
    (("EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB"), (200, 90, 220)),
]
OTHER = (200, 200, 200)
BACKGROUND = (24, 24, 28)


def colour_of(cell_type):
    for types, colour in COLOURS:
        if cell_type in types:
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    arguments = parser.parse_args()

    with open(arguments.routed_json) as handle:
        netlist = json.load(handle)
    placed = []
    for module in netlist["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = re.match(r"^X(\d+)/Y(\d+)/", bel)
            if not match:
                print("placement_png: cannot read bel %r of %s" % (bel, name), file=sys.stderr)
                return 1
            placed.append((int(match.group(1)), int(match.group(2)), cell["type"]))
    if not placed:
        print("placement_png: no placed cells in %s" % arguments.routed_json, file=sys.stderr)
        return 1

    width = max(x for x, _, _ in placed) + 1
    height = max(y for _, y, _ in placed) + 1
    # Count cells per tile and keep the most significant kind
    counts = numpy.zeros((height, width))
    colours = numpy.zeros((height, width, 3))
    rank = numpy.full((height, width), len(COLOURS) + 1)
    for x, y, cell_type in placed:
        counts[y, x] += 1
        order = next((index for index, (types, _) in enumerate(COLOURS) if cell_type in types), len(COLOURS))
        if order < rank[y, x] or order == len(COLOURS) and rank[y, x] > len(COLOURS):
            rank[y, x] = order
            colours[y, x] = colour_of(cell_type)

    # Scale brightness from a quarter for one cell up to full at the busiest tile
    level = numpy.where(counts > 0, 0.25 + 0.75 * numpy.log1p(counts) / numpy.log1p(counts.max()), 0.0)
    tiles = numpy.where(counts[..., None] > 0, colours * level[..., None], numpy.array(BACKGROUND))
    image = numpy.kron(tiles, numpy.ones((arguments.scale, arguments.scale, 1)))
    write_png(arguments.png, numpy.clip(image, 0, 255))
    print("placement_png: %d cells on %d tiles, %dx%d pixels" % (len(placed), int((counts > 0).sum()),
                                                               image.shape[1], image.shape[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
