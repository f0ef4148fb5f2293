#!/usr/bin/env python3
"""Overused routing of a router2 iteration by region, unit and wire type."""

import argparse
import collections
import csv
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def read_coordinates(path):
    """Return the overuse per tile as an array indexed [y, x]."""
    with open(path) as handle:
        rows = [[int(value) for value in line.rstrip().rstrip(",").split(",")] for line in handle if line.strip()]
    if not rows or len(set(len(row) for row in rows)) != 1:
        raise ValueError("%s is not a rectangular table" % path)
    return numpy.array(rows).T


def read_wiretypes(path):
    """Return {wire type: wires bound beyond one net, weighted by the excess}."""
    excess = {}
    with open(path) as handle:
        table = list(csv.reader(handle))
    header = [field for field in table[0] if field]
    if header[0] != "type" or not all(field.startswith("bound=") for field in header[1:]):
        raise ValueError("%s: header %r not understood" % (path, table[0]))
    for row in table[1:]:
        if not row or not row[0]:
            continue
        counts = [int(value) for value in row[1:] if value != ""]
        excess[row[0]] = (sum(count for bound, count in enumerate(counts) if bound > 1),
                          sum(count * (bound - 1) for bound, count in enumerate(counts) if bound > 1))
    return excess


def read_nets(path):
    """Return {net: overused wires} from the by-net table, empty when nextpnr did not write one."""
    if not os.path.exists(path):
        return {}
    nets = {}
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if len(row) != 2 or not row[1].isdigit():
                raise ValueError("%s line %d not understood: %r" % (path, number, row))
            nets[row[0]] = int(row[1])
    return nets


def tile_owners(path):
    """Return {(x, y): unit owning most logic cells there} from a placed or routed netlist."""
    with open(path) as handle:
        cells, _ = units.load_cells(json.load(handle))
    votes = collections.defaultdict(collections.Counter)
    for cell_type, x, y, unit in cells.values():
        if x is not None and cell_type in LOGIC:
            votes[(x, y)][unit or units.OTHER] += 1
    return {place: count.most_common(1)[0][0] for place, count in votes.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="prefix given to --router2-heatmap")
    parser.add_argument("--iteration", type=int, default=1)
    parser.add_argument("--netlist", help="placed.json or routed.json, to name the unit of each tile")
    parser.add_argument("--window", type=int, default=8, help="side of the regions in tiles")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--png", help="write the overuse per tile as a PNG")
    arguments = parser.parse_args()

    prefix = "%s_%%s_%d.csv" % (arguments.heatmap, arguments.iteration)
    try:
        overuse = read_coordinates(prefix % "congestion_by_coordinate")
        wiretypes = read_wiretypes(prefix % "congestion_by_wiretype")
        nets = read_nets(prefix % "congestion_by_net")
    except (OSError, ValueError) as error:
        print("overuse: FAIL, %s" % error, file=sys.stderr)
        return 1
    height, width = overuse.shape
    total = overuse.sum()
    print("overuse: iteration %d, %d tiles with overuse, total %d" % (
        arguments.iteration, numpy.count_nonzero(overuse), total))

    # Regions of window by window tiles
    side = arguments.window
    regions = []
    for y in range(0, height, side):
        for x in range(0, width, side):
            regions.append((overuse[y:y + side, x:x + side].sum(), x, y))
    regions.sort(reverse=True)
    print("\n%-20s %9s %7s" % ("region x, y", "overuse", "share"))
    for value, x, y in regions[:arguments.top]:
        print("X%-3d-%3d Y%-3d-%3d %9d %6.1f%%" % (x, x + side - 1, y, y + side - 1, value, 100.0 * value / total))

    # Bands across the device
    print("\n%-10s %9s %7s" % ("rows", "overuse", "share"))
    for y in range(0, height, 12):
        value = overuse[y:y + 12].sum()
        print("Y%-3d-%3d %9d %6.1f%%" % (y, min(y + 11, height - 1), value, 100.0 * value / total))

    # Units by the tiles they own
    if arguments.netlist:
        owners = tile_owners(arguments.netlist)
        by_unit = collections.Counter()
        tiles = collections.Counter()
        for (x, y), unit in owners.items():
            if y < height and x < width:
                by_unit[unit] += overuse[y, x]
                tiles[unit] += 1
        unowned = total - sum(by_unit.values())
        print("\n%-11s %6s %9s %7s %9s" % ("unit", "tiles", "overuse", "share", "per tile"))
        for unit, value in by_unit.most_common():
            print("%-11s %6d %9d %6.1f%% %9.1f" % (unit, tiles[unit], value, 100.0 * value / total, value / tiles[unit]))
        print("%-11s %6s %9d %6.1f%%" % ("no logic", "", unowned, 100.0 * unowned / total))

    # Nets, and units by the nets they drive
    if nets:
        net_total = sum(nets.values())
        by_unit = collections.Counter()
        for name, value in nets.items():
            by_unit[units.unit_by_name(name) or units.OTHER] += value
        print("\n%d nets on overused wires, %d overused wires in all" % (len(nets), net_total))
        print("%-11s %9s %7s" % ("unit", "wires", "share"))
        for unit, value in by_unit.most_common():
            print("%-11s %9d %6.1f%%" % (unit, value, 100.0 * value / net_total))
        print("%9s  %s" % ("wires", "net"))
        for name, value in sorted(nets.items(), key=lambda item: -item[1])[:arguments.top]:
            print("%9d  %s" % (value, name))

    # Wire types
    print("\n%-16s %9s %9s" % ("wire type", "overused", "excess"))
    for name, (wires, excess) in sorted(wiretypes.items(), key=lambda item: -item[1][1])[:arguments.top]:
        print("%-16s %9d %9d" % (name, wires, excess))

    if arguments.png:
        import placement_png
        level = numpy.clip(overuse / max(numpy.percentile(overuse[overuse > 0], 99), 1), 0, 1)
        image = numpy.stack([255 * level, 200 * numpy.sqrt(level) * (1 - level), 50 + 60 * (1 - level)], axis=-1)
        placement_png.write_png(arguments.png, numpy.kron(image, numpy.ones((3, 3, 1))))
        print("\noveruse: wrote %s" % arguments.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
