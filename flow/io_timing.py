#!/usr/bin/env python3
"""Routed delays between every pad and its registers, from nextpnr's SDF"""

import argparse
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from hold_check import CLOCK_PINS, clock_name, read_sdf  # noqa: E402


def port_of(instance):
    match = re.fullmatch(r"(.+)\$tr_io", instance)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf")
    parser.add_argument("--ports", default=".*", help="regular expression of the ports to report")
    options = parser.parse_args()

    print(f"io_timing: reading {options.sdf}", flush=True)
    cell_type, arcs, checks, wires = read_sdf(options.sdf)

    # Clock of every clock pin
    clock_of = {}
    for (source, sink, low, high) in wires:
        if sink[1] in CLOCK_PINS or source[0].startswith("$gbuf$"):
            clock_of[sink] = (clock_name(*source), low, high)

    # Delay graph in both directions, cell arcs from clock pins kept apart
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    launch_arcs = defaultdict(list)
    for (source, sink, low, high) in wires:
        fanout[source].append((sink, low, high))
        fanin[sink].append((source, low, high))
    for (instance, pin_in, pin_out, low, high) in arcs:
        if pin_in in CLOCK_PINS:
            launch_arcs[(instance, pin_out)].append((pin_in, low, high))
        else:
            fanout[(instance, pin_in)].append(((instance, pin_out), low, high))
            fanin[(instance, pin_out)].append(((instance, pin_in), low, high))
    check_clock = defaultdict(set)
    for (instance, data, clock_pin, _) in checks:
        check_clock[(instance, data)].add(clock_pin)

    # Clock insertion from a clock pad, where a pad drives the clock buffer
    insertion = {}
    for (source, sink, low, high) in wires:
        if port_of(source[0]) and sink[1] == "CLKI" and cell_type.get(sink[0]) == "DCCA":
            for (buffer_source, buffer_sink, _, _) in wires:
                if buffer_source[0] == sink[0]:
                    insertion[clock_name(*buffer_source)] = (low, high, port_of(source[0]))
                    break

    rows = defaultdict(lambda: [float("inf"), 0.0, 0])

    def record(port, direction, kind, clock, low, high):
        row = rows[(port, direction, kind, clock)]
        row[0], row[1], row[2] = min(row[0], low), max(row[1], high), row[2] + 1

    pattern = re.compile(options.ports)
    pads = sorted({(instance, pin) for (instance, pin) in list(fanout) + list(fanin)
                   if port_of(instance) and pin in ("O", "I", "T", "IOLDO")})
    for (instance, pin) in pads:
        port = port_of(instance)
        if not pattern.search(port):
            continue
        if pin == "O":
            # Pad to every register input it reaches
            stack = [((instance, "O"), 0.0, 0.0, 0)]
            seen = {}
            while stack:
                node, low, high, depth = stack.pop()
                if depth > 64:
                    sys.exit(f"io_timing: {port}: path deeper than 64 steps, a loop?")
                for (sink, dlow, dhigh) in fanout.get(node, []):
                    if sink in check_clock or sink[1] == "PADDI":
                        key = sink
                        old = seen.get(key, (float("inf"), 0.0))
                        seen[key] = (min(old[0], low + dlow), max(old[1], high + dhigh))
                    if sink[1] != "PADDI":
                        stack.append((sink, low + dlow, high + dhigh, depth + 1))
            for sink, (low, high) in sorted(seen.items()):
                clock_pin = sorted(check_clock.get(sink, {"CLK"}))[0]
                clock, cmin, cmax = clock_of.get((sink[0], clock_pin), ("none", 0.0, 0.0))
                record(port, "in", cell_type.get(sink[0], "?") + "/" + sink[1], clock, low + 0.0, high)
        else:
            # Launching register to the pad, through the I/O logic when it holds the register
            stack = [((instance, pin), 0.0, 0.0, 0)]
            while stack:
                node, low, high, depth = stack.pop()
                if depth > 64:
                    sys.exit(f"io_timing: {port}: path deeper than 64 steps, a loop?")
                kind = cell_type.get(node[0], "?")
                if kind in ("SIOLOGIC", "IOLOGIC") and node[1] == "IOLDO":
                    clock = clock_of.get((node[0], "CLK"), ("none", 0.0, 0.0))[0]
                    record(port, "out" if pin != "T" else "oe", kind, clock, low, high)
                    continue
                if node in launch_arcs:
                    for (clock_pin, arc_low, arc_high) in launch_arcs[node]:
                        clock, cmin, cmax = clock_of.get((node[0], clock_pin), ("none", 0.0, 0.0))
                        record(port, "out" if pin != "T" else "oe", kind + "/" + node[1], clock, low + arc_low, high + arc_high)
                    continue
                for (source, dlow, dhigh) in fanin.get(node, []):
                    if source[0].startswith("$PACKER"):
                        continue
                    stack.append((source, low + dlow, high + dhigh, depth + 1))
    if not rows:
        sys.exit("io_timing: no pad matched")
    print(f"{'port':<22} {'dir':<4} {'register':<18} {'clock':<12} {'paths':>5} {'min ns':>7} {'max ns':>7}")
    for (port, direction, kind, clock), (low, high, count) in sorted(rows.items()):
        clock = clock.replace("u_detector.u_usb_clock.u_dcca/CLKO", "clk_usb")
        print(f"{port:<22} {direction:<4} {kind:<18} {clock:<12} {count:>5} {low:7.3f} {high:7.3f}")
    for clock, (low, high, port) in sorted(insertion.items()):
        clock = clock.replace("u_detector.u_usb_clock.u_dcca/CLKO", "clk_usb")
        print(f"clock {clock} from pad {port}: {low:.3f} to {high:.3f} ns to its clock buffer")
    print("io_timing: pad buffers, I/O register clock-to-out and global clock insertion are not in nextpnr's delays")
    return 0


if __name__ == "__main__":
    sys.exit(main())
