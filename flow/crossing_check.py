#!/usr/bin/env python3
"""Clock crossings in the routed design"""

import argparse
import json
import re
import sys
from collections import defaultdict

# Allowance for clock-to-out and setup at the two ends of a crossing (assumed)
END_ALLOWANCE_NS = 1.0

# Flop of a named register as a cell of nextpnr's report: the register itself,
# one bit of it, or the cell that synthesis names after its output
FLOP = r"(\[\d+\]|_TRELLIS_FF_Q(_\d+)?)?$"

# Instances of lib_reset_sync. The reset is asserted into both of their
# stages at once, so the second stage is a crossing endpoint too.
RESET_SYNCHRONIZERS = r"(^|\.)(u_rst_\w+|activity_reset_sync)\."

# First stages of lib_sync and lib_reset_sync, second stages of lib_reset_sync
SYNCHRONIZED = [r"\.stage1" + FLOP, RESET_SYNCHRONIZERS + r"stage2" + FLOP]

# Registers held stable by a four-phase handshake for at least two
# destination clocks before they are used: the register bus's address, write
# data and write strobe at each target, its response and refused count at the
# USB side, and the frame geometry word at each sensor
HANDSHAKE = [
    (r"(^|\.)u_reg_bus\.(core|sdram|sensor_left|sensor_right)_target\.(address|wr_data|write)" + FLOP,
     "register bus, held by the four-phase handshake"),
    (r"(^|\.)u_reg_bus\.(rsp_data|rsp_status|settings_refused)" + FLOP,
     "register bus, held by the four-phase handshake"),
    (r"(^|\.)u_regs_sensor_(left|right)\.geometry" + FLOP,
     "frame geometry word, held by its request and acknowledge"),
]


# Mechanism of a synchronized endpoint, by the name of its first stage
MECHANISMS = [
    (r"_ptr_gray_sync", "Gray pointer of an async_fifo"),
    (r"link\.side_[ab]\.\w+_sync", "domain_link handshake"),
    (RESET_SYNCHRONIZERS, "reset synchronizer"),
    (r"toggle|event", "event toggle"),
    (r"phase_(request|status)_sync", "capture phase step handshake"),
    (r"gray|count", "Gray counter"),
    (r".", "lib_sync level"),
]


def mechanism_of(cell, kind):
    if kind == "settings":
        return "setting held stable while it is used"
    for pattern, name in MECHANISMS if kind == "synchronized" else HANDSHAKE:
        if re.search(pattern, cell):
            return name
    return "other"


def short_clock(name):
    return re.sub(r"^\$glbnet\$|^u_detector\.|\$TRELLIS_IO_IN$", "", name).replace("u_detector.", "")


def clock_of(event):
    match = re.match(r"(posedge|negedge)\s+(.+)", event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--static", action="append", default=[],
                        help="regular expression of nets that carry settings held stable across domains")
    parser.add_argument("--list", help="write every crossing net to this file")
    parser.add_argument("--table", help="write the crossings by clock pair and mechanism as an RST table")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
    except (OSError, ValueError) as error:
        print("crossing_check: FAIL cannot read %s: %s" % (arguments.report, error))
        return 1
    if "detailed_net_timings" not in report or "fmax" not in report:
        print("crossing_check: FAIL the report has no detailed_net_timings or fmax section")
        return 1

    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = 1000.0 / float(figures["constraint"])

    crossings = defaultdict(list)
    unknown = set()
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        if source is None:
            continue
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if destination is None or destination == source:
                continue
            delay = max(endpoint["delay"])
            crossings[(source, destination)].append((delay, net["net"], endpoint["cell"]))
            for clock in (source, destination):
                if clock not in periods:
                    unknown.add(clock)

    failures = []
    rows = []
    table = defaultdict(lambda: [0, 0.0, 0.0])
    static = [re.compile(pattern) for pattern in arguments.static]
    for (source, destination), items in sorted(crossings.items()):
        if source in unknown or destination in unknown:
            failures.append("%s to %s: clock without a constraint" % (source, destination))
            continue
        bound = min(periods[source], periods[destination]) - END_ALLOWANCE_NS
        held_bound = 2 * periods[destination] - END_ALLOWANCE_NS
        worst = max(items)
        synchronized = [item for item in items if any(re.search(pattern, item[2]) for pattern in SYNCHRONIZED)]
        handshake = [item for item in items if item not in synchronized
                     and any(re.search(pattern, item[2]) for pattern, _ in HANDSHAKE)]
        settings = [item for item in items if item not in synchronized and item not in handshake
                    and any(pattern.search(item[1]) or pattern.search(item[2]) for pattern in static)]
        unsynchronized = [item for item in items
                          if item not in synchronized and item not in handshake and item not in settings]
        for kind, group, limit in (("synchronized", synchronized, bound), ("held", handshake, held_bound),
                                   ("settings", settings, None)):
            for delay, net, cell in group:
                entry = table[(short_clock(source), short_clock(destination), mechanism_of(cell, kind))]
                entry[0] += 1
                entry[1] = max(entry[1], delay)
                entry[2] = limit if limit is not None else float("nan")
        over = [item for item in synchronized if item[0] > bound]
        over += [item for item in handshake if item[0] > held_bound]
        state = "ok" if not over and not unsynchronized else "FAIL"
        worst_synchronized = max(synchronized)[0] if synchronized else 0.0
        rows.append("%-28s %-28s %4d synchronized (worst %6.3f ns, bound %6.3f ns), %4d held, %3d settings, "
                    "%3d other  %s" % (source, destination, len(synchronized), worst_synchronized, bound,
                                       len(handshake), len(settings), len(unsynchronized), state))
        for delay, net, cell in over:
            failures.append("%s to %s: net %s to %s takes %.3f ns, over its bound" % (
                source, destination, net, cell, delay))
        for delay, net, cell in unsynchronized[:20]:
            failures.append("%s to %s: net %s ends at %s, which is not a synchronizer" % (
                source, destination, net, cell))

    print("crossing_check: %d clock pairs" % len(rows))
    for row in rows:
        print("  " + row)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for (source, destination), items in sorted(crossings.items()):
                for delay, net, cell in sorted(items, reverse=True):
                    handle.write("%s\t%s\t%.3f\t%s\t%s\n" % (source, destination, delay, net, cell))
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(".. list-table:: Clock crossings of the routed design (generated by flow/crossing_check.py)\n"
                         "   :header-rows: 1\n\n"
                         "   * - From\n     - To\n     - Mechanism\n     - Nets\n     - Worst ns\n     - Bound ns\n")
            for (source, destination, mechanism), (count, worst, limit) in sorted(table.items()):
                bound_text = "held" if limit != limit else "%.2f" % limit
                handle.write("   * - ``%s``\n     - ``%s``\n     - %s\n     - %d\n     - %.2f\n     - %s\n" % (
                    source, destination, mechanism, count, worst, bound_text))
    if failures:
        print("crossing_check: FAILED")
        for failure in failures[:60]:
            print("  " + failure)
        if len(failures) > 60:
            print("  ... %d more" % (len(failures) - 60))
        return 1
    print("crossing_check: every crossing ends in a synchronizer and meets its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
