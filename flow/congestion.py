#!/usr/bin/env python3
"""Unit spread, high-fanout nets and routed wire use of a placed or routed nextpnr netlist."""

import argparse
import collections
import json
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import units  # noqa: E402

LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def unit_table(cells):
    print("%-11s %7s %7s %5s %5s  %-17s %9s" % ("unit", "COMB", "FF", "EBR", "MULT", "x, y (5-95%)", "spread"))
    counts = collections.defaultdict(collections.Counter)
    places = collections.defaultdict(list)
    for cell_type, x, y, unit in cells.values():
        counts[unit][cell_type] += 1
        if x is not None and cell_type in LOGIC:
            places[unit].append((x, y))
    order = [name for name, _, _ in units.UNITS] + [units.OTHER]
    for unit in order:
        if unit not in counts:
            continue
        where = numpy.array(places[unit] or [(0, 0)], dtype=float)
        low = numpy.percentile(where, 5, axis=0)
        high = numpy.percentile(where, 95, axis=0)
        spread = numpy.sqrt(((where - where.mean(axis=0)) ** 2).sum(axis=1)).mean()
        print("%-11s %7d %7d %5d %5d  %3d-%-3d %3d-%-3d %9.1f" % (
            unit, counts[unit]["TRELLIS_COMB"], counts[unit]["TRELLIS_FF"], counts[unit]["DP16KD"],
            counts[unit]["MULT18X18D"], low[0], high[0], low[1], high[1], spread))


def net_table(module, cells, top):
    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names.setdefault(bit, name)
    sinks = collections.defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = name
                else:
                    sinks[bit].append(name)
    total = sum(len(members) for members in sinks.values())
    print("\n%d nets with a sink, %d arcs" % (len(sinks), total))

    # Leave out nets on the global clock network
    ranked = sorted((bit for bit in sinks if not net_names.get(bit, "").startswith("$glbnet$")),
                    key=lambda bit: -len(sinks[bit]))
    print("%6s %-9s %-17s %s" % ("sinks", "units", "x, y span", "net"))
    for bit in ranked[:top]:
        members = sinks[bit]
        places = [(cells[m][1], cells[m][2]) for m in members if cells[m][1] is not None]
        xs = [x for x, _ in places] or [0]
        ys = [y for _, y in places] or [0]
        reached = len(set(cells[m][3] for m in members))
        print("%6d %-9d %3d-%-3d %3d-%-3d   %s (from %s)" % (
            len(members), reached, min(xs), max(xs), min(ys), max(ys), net_names.get(bit, bit),
            cells[drivers[bit]][3] if bit in drivers else "port"))
    return sinks, drivers


def crossing_table(sinks, drivers, cells, top):
    pairs = collections.Counter()
    for bit, members in sinks.items():
        if bit not in drivers:
            continue
        source = cells[drivers[bit]][3]
        for target in set(cells[m][3] for m in members):
            if target != source:
                pairs[(source, target)] += 1
    print("\nnets between units")
    for (source, target), count in pairs.most_common(top):
        print("%6d  %s -> %s" % (count, source, target))


def wire_use(module, cells, width, height):
    use = numpy.zeros((height, width))
    routed = 0
    for name, net in module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING")
        if not routing or name.startswith("$glbnet$"):
            continue
        routed += 1
        fields = routing.split(";")
        for wire in fields[0::3]:
            match = units.BEL_PATTERN.match(wire + "/")
            if match:
                x, y = int(match.group(1)), int(match.group(2))
                if x < width and y < height:
                    use[y, x] += 1
    if not routed:
        print("\nno routing in this netlist")
        return None
    logic = numpy.zeros((height, width), dtype=bool)
    owner = {}
    tile_units = collections.defaultdict(collections.Counter)
    for cell_type, x, y, unit in cells.values():
        if x is not None and cell_type in LOGIC:
            logic[y, x] = True
            tile_units[(x, y)][unit] += 1
    for place, votes in tile_units.items():
        owner[place] = votes.most_common(1)[0][0]
    values = use[logic]
    print("\nrouted wires per logic tile: mean %.0f, 90%% %.0f, 99%% %.0f, max %.0f" % (
        values.mean(), numpy.percentile(values, 90), numpy.percentile(values, 99), values.max()))
    threshold = numpy.percentile(values, 90)
    hot = collections.Counter()
    mean = collections.defaultdict(list)
    for (x, y), unit in owner.items():
        mean[unit].append(use[y, x])
        if use[y, x] >= threshold:
            hot[unit] += 1
    print("%-11s %6s %10s %12s" % ("unit", "tiles", "mean wires", "tiles >= 90%"))
    for unit, _ in sorted(mean.items(), key=lambda item: -numpy.mean(item[1])):
        print("%-11s %6d %10.0f %12d" % (unit, len(mean[unit]), numpy.mean(mean[unit]), hot[unit]))
    return use


def demand_map(sinks, drivers, cells, net_names, width, height, fanout_limit):
    """Return the wire demand per tile that the net boxes predict, before routing.

    Each net spreads its half perimeter evenly over its bounding box. Nets on
    the clock network and nets above fanout_limit sinks, which a router takes
    along the long wires, are left out.
    """
    demand = numpy.zeros((height, width))
    for bit, members in sinks.items():
        if len(members) > fanout_limit or net_names.get(bit, "").startswith("$glbnet$"):
            continue
        ends = members + ([drivers[bit]] if bit in drivers else [])
        places = [(cells[m][1], cells[m][2]) for m in ends if cells[m][1] is not None]
        if len(places) < 2:
            continue
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        area = (x1 - x0 + 1) * (y1 - y0 + 1)
        demand[y0:y1 + 1, x0:x1 + 1] += (x1 - x0 + y1 - y0 + 1) / area
    return demand


def demand_table(demand, cells, window, top):
    total = demand.sum()
    height, width = demand.shape
    print("\npredicted wire demand per tile: mean %.1f, 99%% %.1f, max %.1f" % (
        demand[demand > 0].mean(), numpy.percentile(demand[demand > 0], 99), demand.max()))
    regions = []
    for y in range(0, height, window):
        for x in range(0, width, window):
            regions.append((demand[y:y + window, x:x + window].mean(), x, y))
    regions.sort(reverse=True)
    print("%-20s %12s" % ("region x, y", "mean demand"))
    for value, x, y in regions[:top]:
        print("X%-3d-%3d Y%-3d-%3d %12.1f" % (x, x + window - 1, y, y + window - 1, value))
    votes = collections.defaultdict(collections.Counter)
    for cell_type, x, y, unit in cells.values():
        if x is not None and cell_type in LOGIC:
            votes[(x, y)][unit] += 1
    by_unit = collections.defaultdict(list)
    for (x, y), count in votes.items():
        by_unit[count.most_common(1)[0][0] or units.OTHER].append(demand[y, x])
    print("%-11s %6s %12s %12s" % ("unit", "tiles", "mean demand", "99% demand"))
    for unit, values in sorted(by_unit.items(), key=lambda item: -numpy.mean(item[1])):
        print("%-11s %6d %12.1f %12.1f" % (unit, len(values), numpy.mean(values), numpy.percentile(values, 99)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="placed or routed JSON from nextpnr")
    parser.add_argument("--top", type=int, default=25, help="rows of the net tables")
    parser.add_argument("--heat", help="write the routed wire use per tile as a PNG")
    parser.add_argument("--demand", help="write the wire demand that the net boxes predict as a PNG")
    parser.add_argument("--fanout-limit", type=int, default=64, help="largest net in the predicted demand")
    parser.add_argument("--window", type=int, default=8, help="side of the regions in tiles")
    arguments = parser.parse_args()

    print("congestion: reading %s" % arguments.netlist, flush=True)
    with open(arguments.netlist) as handle:
        netlist = json.load(handle)
    module = next(iter(netlist["modules"].values()))
    cells, _ = units.load_cells(netlist)
    placed = [(x, y) for _, x, y, _ in cells.values() if x is not None]
    if not placed:
        print("congestion: no placed cells in %s" % arguments.netlist, file=sys.stderr)
        return 1
    width = max(x for x, _ in placed) + 1
    height = max(y for _, y in placed) + 1

    unit_table(cells)
    sinks, drivers = net_table(module, cells, arguments.top)
    crossing_table(sinks, drivers, cells, arguments.top)
    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names.setdefault(bit, name)
    demand = demand_map(sinks, drivers, cells, net_names, width, height, arguments.fanout_limit)
    demand_table(demand, cells, arguments.window, arguments.top)
    if arguments.demand:
        import placement_png
        level = numpy.clip(demand / numpy.percentile(demand[demand > 0], 99.5), 0, 1)
        tiles = numpy.stack([255 * level, 255 * numpy.sqrt(level) * (1 - level), 60 * (1 - level)], axis=-1)
        placement_png.write_png(arguments.demand, numpy.kron(tiles, numpy.ones((3, 3, 1))))
        print("congestion: wrote %s" % arguments.demand)
    use = wire_use(module, cells, width, height)
    if arguments.heat:
        if use is None:
            print("congestion: --heat needs a routed netlist", file=sys.stderr)
            return 1
        import placement_png
        level = numpy.clip(use / numpy.percentile(use[use > 0], 99), 0, 1)
        tiles = numpy.stack([255 * level, 255 * numpy.sqrt(level) * (1 - level), 60 * (1 - level)], axis=-1)
        placement_png.write_png(arguments.heat, numpy.kron(tiles, numpy.ones((4, 4, 1))))
        print("congestion: wrote %s" % arguments.heat)
    return 0


if __name__ == "__main__":
    sys.exit(main())
