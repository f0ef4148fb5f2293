#!/usr/bin/env python3
"""Worst out-of-context figure of a unit over its seeds, with the limiting path."""

import argparse
import json
import re
import sys


def short(cell):
    return re.sub(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_COMB|DP16KD|MULT18X18D)(_|\$).*$", "", cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit")
    parser.add_argument("reports", nargs="+", help="nextpnr --report files, one per seed")
    arguments = parser.parse_args()

    worst = None
    status = 0
    for path in arguments.reports:
        try:
            with open(path) as handle:
                report = json.load(handle)
            fmax = report["fmax"]
            paths = report["critical_paths"]
        except (OSError, ValueError, KeyError) as error:
            print("%s: %s unreadable (%s)" % (arguments.unit, path, error))
            status = 1
            continue
        if not fmax:
            print("%s: %s has no clock" % (arguments.unit, path))
            status = 1
            continue
        for clock, figures in fmax.items():
            margin = figures["achieved"] / figures["constraint"]
            if worst is None or margin < worst[0]:
                worst = (margin, path, clock, figures, paths)

    if worst is None:
        return 1
    margin, path, clock, figures, paths = worst
    verdict = "meets" if margin >= 1.0 else "MISSES"
    if margin < 1.0:
        status = 1
    print("%s: worst %.1f MHz against %.1f MHz on %s (%s, %s)" % (
        arguments.unit, figures["achieved"], figures["constraint"], clock, path, verdict))

    # Show the limiting path of that clock
    edge = "posedge " + clock
    chosen = [item for item in paths if item["from"] == edge and item["to"] == edge]
    if not chosen:
        print("%s: no same-clock path of %s in %s" % (arguments.unit, clock, path))
        return status
    steps = chosen[0]["path"]
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    levels = sum(1 for step in steps if step["type"] == "logic")
    print("%s: %.2f ns, %.2f ns routing, %d logic steps, from %s to %s" % (
        arguments.unit, total, routing, levels, short(steps[0]["from"]["cell"]), short(steps[-1]["to"]["cell"])))
    return status


if __name__ == "__main__":
    sys.exit(main())
