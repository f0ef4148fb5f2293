#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr JSON netlist as a small PNG.

Each device tile becomes a square whose colour shows the kind of cell placed
there, or with --by-unit the top-level unit that owns most of its cells, and
whose brightness grows with the number of cells.
"""

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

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
    parser.add_argument("--by-unit", action="store_true", help="colour logic tiles by top-level unit")
    arguments = parser.parse_args()

    with open(arguments.routed_json) as handle:
        netlist = json.load(handle)
    try:
        cells, _ = units.load_cells(netlist)
    except ValueError as error:
        print("placement_png: %s" % error, file=sys.stderr)
        return 1
    placed = [(x, y, cell_type, unit) for cell_type, x, y, unit in cells.values() if x is not None]
    if not placed:
        print("placement_png: no placed cells in %s" % arguments.routed_json, file=sys.stderr)
        return 1

    width = max(x for x, _, _, _ in placed) + 1
    height = max(y for _, y, _, _ in placed) + 1

    # Count cells per tile and keep the most significant kind
    counts = numpy.zeros((height, width))
    colours = numpy.zeros((height, width, 3))
    rank = numpy.full((height, width), len(COLOURS) + 1)
    owners = {}
    for x, y, cell_type, unit in placed:
        counts[y, x] += 1
        order = next((index for index, (types, _) in enumerate(COLOURS) if cell_type in types), len(COLOURS))
        if order < rank[y, x] or order == len(COLOURS) and rank[y, x] > len(COLOURS):
            rank[y, x] = order
            colours[y, x] = colour_of(cell_type)
        owners.setdefault((x, y), collections.Counter())[unit] += 1

    # Colour each tile by its main unit, keeping I/O and clock cells in their own colours
    if arguments.by_unit:
        for (x, y), votes in owners.items():
            if rank[y, x] < 3:
                colours[y, x] = units.colour_of(votes.most_common(1)[0][0])

    # Scale brightness from a quarter for one cell up to full at the busiest tile
    level = numpy.where(counts > 0, 0.25 + 0.75 * numpy.log1p(counts) / numpy.log1p(counts.max()), 0.0)
    if arguments.by_unit:
        level = numpy.where(counts > 0, 0.55 + 0.45 * level, 0.0)
    tiles = numpy.where(counts[..., None] > 0, colours * level[..., None], numpy.array(BACKGROUND))
    image = numpy.kron(tiles, numpy.ones((arguments.scale, arguments.scale, 1)))
    if arguments.by_unit:
        image = numpy.concatenate([image, numpy.zeros((image.shape[0], 4 * arguments.scale, 3))], axis=1)
        for index, (name, _, colour) in enumerate(units.UNITS):
            top = index * 3 * arguments.scale
            image[top:top + 2 * arguments.scale, -3 * arguments.scale:-arguments.scale] = colour
    write_png(arguments.png, numpy.clip(image, 0, 255))
    print("placement_png: %d cells on %d tiles, %dx%d pixels" % (len(placed), int((counts > 0).sum()),
                                                               image.shape[1], image.shape[0]))
    if arguments.by_unit:
        print("placement_png: legend top to bottom: %s" % ", ".join(name for name, _, _ in units.UNITS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
