#!/usr/bin/env python3
"""Near-critical setup paths of one clock, from the SDF of a routed design

nextpnr's report names only the worst path of each clock. This lists every
endpoint of one clock whose latest arrival comes within a margin of the
period, with the path that sets it, so that all the causes near the limit
show in one run. Delays are the SDF's maximum figures, launched at the clock
pin's latest arrival and captured at its earliest, less the setup time.
"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from hold_check import CLOCK_PINS, TRIPLE, EDGE, clock_name, read_sdf  # noqa: E402

SETUP = re.compile(r"\s*\(SETUPHOLD " + EDGE + r" " + EDGE + r" " + TRIPLE + r" " + TRIPLE + r"\)")


def read_setups(path):
    """Setup time of every data pin, from the SETUPHOLD checks"""
    setups = {}
    current = None
    scale = None
    instance = re.compile(r"\s*\(INSTANCE ?(\S*)\)")
    with open(path) as handle:
        for line in handle:
            if line.strip().startswith("(TIMESCALE"):
                unit = line.split()[1].rstrip(")")
                scale = {"1ps": 0.001, "1ns": 1.0}.get(unit)
                if scale is None:
                    sys.exit(f"setup_paths: unknown time scale {unit}")
                continue
            match = instance.match(line)
            if match:
                current = match.group(1).replace("\\", "")
                continue
            match = SETUP.match(line)
            if match:
                data = match.group(1) or match.group(2)
                clock = match.group(3) or match.group(4)
                # The first triple is the setup time, the second the hold time
                if scale is None:
                    sys.exit("setup_paths: a timing check comes before the time scale")
                setup = max(float(match.group(index)) for index in (5, 6, 7)) * scale
                setups[(current, data, clock)] = setup
    return setups


def unit_of(name, depth):
    parts = name.split(".")
    if parts and parts[0] == "u_detector":
        parts = parts[1:]
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--clock", required=True, help="clock name as the hold check prints it")
    parser.add_argument("--period", type=float, required=True, help="required period in ns")
    parser.add_argument("--margin", type=float, default=0.5, help="list endpoints within this many ns of the period")
    parser.add_argument("--paths", type=int, default=12, help="paths to print in full")
    parser.add_argument("--depth", type=int, default=2, help="instance levels that name a unit")
    parser.add_argument("--netlist", help="routed JSON, to print the source lines of each flop on a path")
    options = parser.parse_args()

    sources = {}
    if options.netlist:
        import json
        with open(options.netlist) as handle:
            module = next(iter(json.load(handle)["modules"].values()))
        for name, cell in module["cells"].items():
            if cell["type"] in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
                src = cell.get("attributes", {}).get("src", "")
                sources[name] = src.split("|")[0]
    cell_type, arcs, _, wires = read_sdf(options.sdf)
    if not arcs or not wires:
        sys.exit("setup_paths: the SDF has no arcs or wires")
    setups = read_setups(options.sdf)
    if not setups:
        sys.exit("setup_paths: the SDF has no setup checks")

    clock_of = {}
    for (source, sink, low, high) in wires:
        if sink[1] in CLOCK_PINS or source[0].startswith("$gbuf$"):
            clock_of[sink] = (clock_name(*source), low, high)
    clocks = {clock for clock, _, _ in clock_of.values()}
    if options.clock not in clocks:
        sys.exit(f"setup_paths: no clock {options.clock}; clocks are {', '.join(sorted(clocks))}")

    fanout = defaultdict(list)
    indegree = defaultdict(int)
    for (source, sink, _, high) in wires:
        fanout[source].append((sink, high, "net"))
        indegree[sink] += 1
    launches = []
    for (instance, pin_in, pin_out, _, high) in arcs:
        if pin_in in CLOCK_PINS:
            clock = clock_of.get((instance, pin_in))
            if clock and clock[0] == options.clock:
                launches.append(((instance, pin_out), clock[2] + high))
        else:
            fanout[(instance, pin_in)].append(((instance, pin_out), high, "cell"))
            indegree[(instance, pin_out)] += 1

    # Latest arrival over the graph in topological order from the launches
    arrival = {}
    previous = {}
    for node, time in launches:
        if time > arrival.get(node, -1.0):
            arrival[node] = time
            previous[node] = None
    # Count the edges reachable from the launches, then walk in order
    reach_in = defaultdict(int)
    stack = [node for node, _ in launches]
    seen = set(stack)
    while stack:
        node = stack.pop()
        for (sink, _, _) in fanout.get(node, []):
            reach_in[sink] += 1
            if sink not in seen:
                seen.add(sink)
                stack.append(sink)
    ready = [node for node, _ in launches if reach_in[node] == 0]
    ready = list(dict.fromkeys(ready))
    done = 0
    while ready:
        node = ready.pop()
        done += 1
        base = arrival.get(node)
        for (sink, delay, _) in fanout.get(node, []):
            if base is not None and base + delay > arrival.get(sink, -1.0):
                arrival[sink] = base + delay
                previous[sink] = node
            reach_in[sink] -= 1
            if reach_in[sink] == 0:
                ready.append(sink)
    if done < len(seen):
        sys.exit(f"setup_paths: {len(seen) - done} nodes sit on combinational loops; no figures")

    endpoints = []
    for (instance, data, clock_pin), setup in setups.items():
        clock = clock_of.get((instance, clock_pin))
        if not clock or clock[0] != options.clock:
            continue
        node = (instance, data)
        if node not in arrival:
            continue
        need = clock[1] + options.period - setup
        endpoints.append((need - arrival[node], node))
    if not endpoints:
        sys.exit(f"setup_paths: no endpoint of {options.clock} is reached from a launch")
    endpoints.sort()

    near = [(slack, node) for slack, node in endpoints if slack < options.margin]
    print(f"setup_paths: {options.clock}, period {options.period:.3f} ns, {len(endpoints)} endpoints, "
          f"worst slack {endpoints[0][0]:.3f} ns, {sum(1 for s, _ in endpoints if s < 0)} below 0, "
          f"{len(near)} below {options.margin:.2f}")

    # Group the near endpoints by the units of their source and end
    groups = defaultdict(list)
    for slack, node in near:
        path = [node]
        while previous.get(path[-1]) is not None:
            path.append(previous[path[-1]])
        source = path[-1]
        levels = sum(1 for (inst, pin) in path
                     if cell_type.get(inst, "").startswith("LUT4") or cell_type.get(inst, "") == "TRELLIS_SLICE")
        groups[(unit_of(source[0], options.depth), unit_of(node[0], options.depth))].append((slack, levels))
    print(f"{'from':<36} {'to':<36} {'ends':>5} {'worst ns':>9}")
    for (source, sink), members in sorted(groups.items(), key=lambda item: min(s for s, _ in item[1])):
        print(f"{source:<36} {sink:<36} {len(members):>5} {min(s for s, _ in members):>9.3f}")

    # The worst paths in full, one per source cell
    printed = set()
    count = 0
    for slack, node in near:
        path = [node]
        while previous.get(path[-1]) is not None:
            path.append(previous[path[-1]])
        path.reverse()
        if path[0][0] in printed:
            continue
        printed.add(path[0][0])
        count += 1
        if count > options.paths:
            break
        print(f"\nslack {slack:.3f} ns, arrival {arrival[node]:.3f} ns, {len(path)} pins")
        for inst, pin in path:
            where = f"  [{sources[inst]}]" if inst in sources else ""
            print(f"  {arrival[(inst, pin)]:7.3f}  {cell_type.get(inst, '?'):<14} {inst}/{pin}{where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
