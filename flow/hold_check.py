#!/usr/bin/env python3
"""Hold check of a routed design from the SDF that nextpnr writes"""

import argparse
import heapq
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK", "CLKI", "CLKFB"}
TRIPLE = r"\((-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)\)"
EDGE = r"(?:\((?:posedge|negedge) (\S+)\)|(\S+))"

CELL_TYPE = re.compile(r'\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"\s*\(INSTANCE ?(\S*)\)")
IOPATH = re.compile(r"\s*\(IOPATH " + EDGE + r" (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
SETUPHOLD = re.compile(r"\s*\(SETUPHOLD " + EDGE + r" " + EDGE + r" " + TRIPLE + r" " + TRIPLE + r"\)")
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)")
STRUCTURE = re.compile(r"\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                       r"\(CELL$|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$)")


def unescape(name):
    return name.replace("\\", "")


def split_pin(path):
    instance, _, pin = path.rpartition("/")
    return unescape(instance), pin


def read_sdf(path):
    """Return cells, cell arcs, hold checks and wires, failing on any line it cannot read"""
    cell_type = {}
    arcs = []
    checks = []
    wires = []
    current_type = current_instance = None
    scale = 1.0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = INTERCONNECT.match(line)
            if match:
                source, sink = split_pin(match.group(1)), split_pin(match.group(2))
                low = min(float(match.group(3)), float(match.group(6))) * scale
                high = max(float(match.group(5)), float(match.group(8))) * scale
                wires.append((source, sink, low, high))
                continue
            match = IOPATH.match(line)
            if match:
                pin_in = match.group(1) or match.group(2)
                low = min(float(match.group(4)), float(match.group(7))) * scale
                high = max(float(match.group(6)), float(match.group(9))) * scale
                arcs.append((current_instance, pin_in, match.group(3), low, high))
                continue
            match = SETUPHOLD.match(line)
            if match:
                data = match.group(1) or match.group(2)
                clock = match.group(3) or match.group(4)
                hold = max(float(match.group(8)), float(match.group(10))) * scale
                checks.append((current_instance, data, clock, hold))
                continue
            match = CELL_TYPE.match(line)
            if match:
                current_type = match.group(1)
                continue
            match = INSTANCE.match(line)
            if match:
                current_instance = unescape(match.group(1))
                cell_type[current_instance] = current_type
                continue
            if line.strip().startswith("(TIMESCALE"):
                unit = line.split()[1].rstrip(")")
                scale = {"1ps": 0.001, "1ns": 1.0}.get(unit)
                if scale is None:
                    sys.exit(f"hold_check: {path}:{number}: unknown time scale {unit}")
                continue
            if STRUCTURE.match(line):
                continue
            sys.exit(f"hold_check: {path}:{number}: cannot read '{line.strip()}'")
    return cell_type, arcs, checks, wires


def clock_name(instance, pin):
    match = re.match(r"\$gbuf\$(?:u_detector\.)?(.*)", instance)
    if match:
        return match.group(1)
    return f"{instance}/{pin}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--skew", type=float, default=0.0,
                        help="assumed clock skew in ns between any two sinks of one clock, added to every hold need")
    parser.add_argument("--worst", type=int, default=3, help="paths to print per clock")
    options = parser.parse_args()

    print(f"hold_check: reading {options.sdf}", flush=True)
    cell_type, arcs, checks, wires = read_sdf(options.sdf)
    print(f"hold_check: {len(cell_type)} cells, {len(arcs)} cell arcs, {len(wires)} wires, "
          f"{len(checks)} timing checks", flush=True)
    if not arcs or not wires or not checks:
        sys.exit("hold_check: the SDF has no arcs, wires or checks")

    # Find clock buffers that feed no clock pin
    # flow/broadcast_globals.py puts resets and enables on a global through a
    # DCCA, and its CLKI to CLKO arc is then a data arc, so the paths through
    # it are checked as data paths.
    drives_clock = defaultdict(bool)
    for (source, sink, _, _) in wires:
        if cell_type.get(source[0]) == "DCCA":
            drives_clock[source[0]] |= sink[1] in CLOCK_PINS
    data_buffers = {instance for instance, kind in cell_type.items()
                    if kind == "DCCA" and not drives_clock[instance]}

    # Clock of every clock pin, with its earliest and latest arrival
    clock_of = {}
    for (source, sink, low, high) in wires:
        if sink[0] in data_buffers or source[0] in data_buffers:
            continue
        if sink[1] in CLOCK_PINS or source[0].startswith("$gbuf$"):
            clock_of[sink] = (clock_name(*source), low, high)

    # Graph of minimum delays
    fanout = defaultdict(list)
    for (source, sink, low, _) in wires:
        fanout[source].append((sink, low))
    launches = defaultdict(list)
    for (instance, pin_in, pin_out, low, _) in arcs:
        if pin_in in CLOCK_PINS and instance not in data_buffers:
            if (instance, pin_in) in clock_of:
                clock, arrival, _ = clock_of[(instance, pin_in)]
                launches[clock].append(((instance, pin_out), arrival + low))
        else:
            fanout[(instance, pin_in)].append(((instance, pin_out), low))

    # Hold needs per capturing clock
    needs = defaultdict(list)
    unclocked = 0
    for (instance, data, clock_pin, hold) in checks:
        if (instance, clock_pin) not in clock_of:
            unclocked += 1
            continue
        clock, _, latest = clock_of[(instance, clock_pin)]
        needs[clock].append(((instance, data), latest + hold + options.skew, instance))

    failed = False
    print(f"hold_check: {len(data_buffers)} clock buffers that drive no clock pin checked as data buffers")
    print(f"hold_check: assumed skew {options.skew:.3f} ns; {unclocked} checks on unclocked pins skipped "
          "(constant or unused clock inputs)")
    print(f"{'clock':<24} {'endpoints':>9} {'worst slack ns':>14} {'under 0.1 ns':>12}")
    for clock in sorted(needs):
        # Earliest arrival of data launched by this clock
        earliest = {}
        queue = []
        for node, arrival in launches.get(clock, []):
            if arrival < earliest.get(node, float("inf")):
                earliest[node] = arrival
                heapq.heappush(queue, (arrival, node))
        while queue:
            arrival, node = heapq.heappop(queue)
            if arrival > earliest.get(node, float("inf")):
                continue
            for (sink, delay) in fanout.get(node, []):
                candidate = arrival + delay
                if candidate < earliest.get(sink, float("inf")):
                    earliest[sink] = candidate
                    heapq.heappush(queue, (candidate, sink))

        worst = {}
        for (node, need, instance) in needs[clock]:
            if node in earliest:
                slack = earliest[node] - need
                if node not in worst or slack < worst[node][0]:
                    worst[node] = (slack, node, cell_type.get(instance, "?"))
        slacks = list(worst.values())
        if not slacks:
            print(f"{clock:<24} {0:>9} {'no same-clock paths':>14}")
            continue
        slacks.sort()
        small = sum(1 for slack, _, _ in slacks if slack < 0.1)
        print(f"{clock:<24} {len(slacks):>9} {slacks[0][0]:>14.3f} {small:>12}")
        for slack, node, kind in slacks[:options.worst]:
            print(f"    {slack:7.3f} ns  {kind} {node[0]}/{node[1]}")
        if slacks[0][0] < 0:
            failed = True

    if failed:
        print("hold_check: FAIL, a same-clock path is shorter than its hold need")
        return 1
    print("hold_check: every same-clock path meets its hold need")
    return 0


if __name__ == "__main__":
    sys.exit(main())
