#!/usr/bin/env python3
"""Per-clock timing summary from a nextpnr --report JSON file.

Fails when the report is missing or malformed, when a clock has no
constraint, or when any clock misses its required frequency. Clock-to-clock
paths are listed with their routed delay against the destination period.
"""

import argparse
import json
import math
import re
import sys


class ReportError(Exception):
    pass


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ReportError("%s: %r is not a number" % (where, value))
    return float(value)


def clock_of(edge):
    if edge == "<async>":
        return edge
    match = re.match(r"^(posedge|negedge) (.+)$", edge or "")
    return match.group(2) if match else None


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    except ValueError as error:
        raise ReportError("%s is not JSON: %s" % (path, error))
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise ReportError("section %s missing" % section)
    if not isinstance(report["fmax"], dict) or not report["fmax"]:
        raise ReportError("section fmax is empty")
    return report


def clocks(report):
    rows = []
    for name, entry in sorted(report["fmax"].items()):
        if not isinstance(entry, dict) or "achieved" not in entry or "constraint" not in entry:
            raise ReportError("clock %s: entry %r not understood" % (name, entry))
        achieved = number(entry["achieved"], name + " achieved")
        required = number(entry["constraint"], name + " constraint")
        if required <= 0:
            raise ReportError("clock %s has no constraint" % name)
        rows.append((name, achieved, required))
    return rows


def crossings(report, required_by_clock):
    rows = []
    for index, path in enumerate(report["critical_paths"]):
        if not isinstance(path, dict) or "from" not in path or "to" not in path or "path" not in path:
            raise ReportError("critical path %d not understood" % index)
        source = clock_of(path["from"])
        target = clock_of(path["to"])
        if source is None or target is None:
            raise ReportError("critical path %d: edges %r, %r not understood" % (index, path["from"], path["to"]))
        # Paths from ports and asynchronous resets are not crossings
        if source == target or "<async>" in (source, target):
            continue
        delay = sum(number(step.get("delay"), "path %d step" % index) for step in path["path"])
        period = 1000.0 / required_by_clock[target] if target in required_by_clock else None
        rows.append((source, target, delay, period))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--label", default="", help="prefix for the summary line, for example the seed")
    parser.add_argument("--check-crossings", action="store_true",
                        help="also fail when a clock-to-clock path exceeds the destination period")
    arguments = parser.parse_args()

    try:
        report = load(arguments.report)
        clock_rows = clocks(report)
        required = {name: value for name, _, value in clock_rows}
        crossing_rows = crossings(report, required)
    except ReportError as error:
        print("timing_report: FAILED, %s" % error, file=sys.stderr)
        return 1

    failed = 0
    print("%-48s %10s %10s %8s  %s" % ("clock", "achieved", "required", "margin", "result"))
    for name, achieved, target in clock_rows:
        ok = achieved >= target
        failed += not ok
        print("%-48s %10.2f %10.2f %7.1f%%  %s" % (name, achieved, target, 100.0 * (achieved / target - 1.0),
                                                  "pass" if ok else "FAIL"))

    if crossing_rows:
        print()
        print("%-30s %-30s %9s %9s" % ("from clock", "to clock", "delay ns", "period ns"))
        for source, target, delay, period in crossing_rows:
            verdict = ""
            if arguments.check_crossings:
                if period is None:
                    verdict = "FAIL (no period)"
                    failed += 1
                elif delay >= period:
                    verdict = "FAIL"
                    failed += 1
                else:
                    verdict = "pass"
            print("%-30s %-30s %9.2f %9s  %s" % (source[-30:], target[-30:], delay,
                                                "%.2f" % period if period else "-", verdict))

    worst = min(clock_rows, key=lambda row: row[1] / row[2])
    summary = " ".join("%s=%.1f/%.1f" % (re.sub(r"^\$glbnet\$", "", name), achieved, target)
                       for name, achieved, target in clock_rows)
    print()
    print("%s%s: %s, worst %s at %.1f%% of target" % (arguments.label, "PASS" if not failed else "FAIL",
                                                    summary, worst[0], 100.0 * worst[1] / worst[2]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
