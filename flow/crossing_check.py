#!/usr/bin/env python3
"""Clock crossings in the routed design"""

import argparse
import json
import re
import sys
from collections import defaultdict

# Allowance for clock-to-out and setup at the two ends of a crossing (assumed)
END_ALLOWANCE_NS = 1.0

# Endpoint cells that are the first stage of a synchronizer, including reset
# synchronizers, whose reset is asserted asynchronously by design
SYNCHRONIZED = [r"sync\.stage1", r"_sync\b", r"_gray_sync0", r"u_rst_\w+\.stage[12]", r"reset_sync\.stage[12]"]

# Endpoints of the register bus, whose address and data are held stable by the
# four-phase handshake for at least two destination clocks before they are used
HANDSHAKE = [r"u_reg_bus\.", r"u_regs_(core|sdram|usb|sensor_left|sensor_right)\."]

# Nets held stable by a request and acknowledge handshake in the same way,
# named by the net: the frame geometry word, loaded only while its request
# and acknowledge are both low
HANDSHAKE_NETS = [r"geometry_[lr]_word"]

# Drivers whose outputs the register bus holds stable in the same way, since
# synthesis can name a net after one of its loads
HANDSHAKE_DRIVERS = [r"u_reg_bus\.held_"]


# Mechanism of a synchronized endpoint, by the name of its first stage
MECHANISMS = [
    (r"_ptr_gray_sync", "Gray pointer of an async_fifo"),
    (r"link\.side_[ab]\.\w+_sync", "domain_link handshake"),
    (r"u_rst_\w+\.stage|reset_sync\.stage", "reset synchronizer"),
    (r"toggle|event", "event toggle"),
    (r"phase_(request|status)_sync", "capture phase step handshake"),
    (r"gray|count", "Gray counter"),
    (r".", "lib_sync level"),
]


def mechanism_of(cell, kind):
    if kind != "synchronized":
        return {"held": "register bus, held by the four-phase handshake",
                "settings": "setting held stable while it is used"}[kind]
    for pattern, name in MECHANISMS:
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
            crossings[(source, destination)].append((delay, net["net"], endpoint["cell"], net.get("driver", "")))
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
                     and (any(re.search(pattern, item[2]) for pattern in HANDSHAKE)
                          or any(re.search(pattern, item[1]) for pattern in HANDSHAKE_NETS)
                          or any(re.search(pattern, item[3]) for pattern in HANDSHAKE_DRIVERS))]
        settings = [item for item in items if item not in synchronized and item not in handshake
                    and any(pattern.search(item[1]) or pattern.search(item[2]) for pattern in static)]
        unsynchronized = [item for item in items
                          if item not in synchronized and item not in handshake and item not in settings]
        for kind, group, limit in (("synchronized", synchronized, bound), ("held", handshake, held_bound),
                                   ("settings", settings, None)):
            for delay, net, cell, _ in group:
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
        for delay, net, cell, _ in over:
            failures.append("%s to %s: net %s to %s takes %.3f ns, over its bound" % (
                source, destination, net, cell, delay))
        for delay, net, cell, _ in unsynchronized[:20]:
            failures.append("%s to %s: net %s ends at %s, which is not a synchronizer" % (
                source, destination, net, cell))

    print("crossing_check: %d clock pairs" % len(rows))
    for row in rows:
        print("  " + row)
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for (source, destination), items in sorted(crossings.items()):
                for delay, net, cell, _ in sorted(items, reverse=True):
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
