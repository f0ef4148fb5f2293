#!/usr/bin/env python3
"""Record of the release runs: stage results, wall times and every seed's clock figures."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import timing_report  # noqa: E402


class SummaryError(Exception):
    pass


STAGE_LINE = re.compile(r"^stage (\S+): (pass|FAIL \(exit \d+\)|FAIL \(.+\)) in (\d+) s$")
STATUS_LINE = re.compile(r"^exit (\d+) after (\d+) s, limit (\d+) s$")
ROUTER_LINE = re.compile(r"Router[12] time ([\d.]+)s")

HOLD_LINES = [
    (re.compile(r"^hold_check: reading \S+$"), None),
    (re.compile(r"^hold_check: \d+ cells, \d+ cell arcs, \d+ wires, \d+ timing checks$"), None),
    (re.compile(r"^hold_check: \d+ clock buffers that drive no clock pin checked as data buffers$"), None),
    (re.compile(r"^hold_check: assumed skew [\d.]+ ns; \d+ checks on unclocked pins skipped .*$"), None),
    (re.compile(r"^clock\s+endpoints\s+worst slack ns\s+under 0\.1 ns$"), None),
    (re.compile(r"^(\S+)\s+(\d+)\s+(-?\d+\.\d+)\s+(\d+)$"), "row"),
    (re.compile(r"^(\S+)\s+0\s+no same-clock paths$"), None),
    (re.compile(r"^\s+-?\d+\.\d+ ns  \S+ \S+$"), None),
    (re.compile(r"^hold_check: every same-clock path meets its hold need$"), "pass"),
    (re.compile(r"^hold_check: FAIL, a same-clock path is shorter than its hold need$"), "fail"),
]

CROSSING_LINES = [
    (re.compile(r"^crossing_check: \d+ clock pairs$"), None),
    (re.compile(r"^  \S+\s+\S+\s+\d+ synchronized \(worst\s+[\d.]+ ns, bound\s+[\d.]+ ns\),.*  (ok|FAIL)$"), None),
    (re.compile(r"^crossing_check: every crossing ends in a synchronizer and meets its bound$"), "pass"),
    (re.compile(r"^crossing_check: FAILED$"), "fail"),
    (re.compile(r"^crossing_check: FAIL .+$"), "fail"),
]


def read_lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def verdict_of(path, patterns, name):
    """Return (verdict, rows) of a check's output, failing on any line it does not know."""
    verdict = None
    rows = []
    failing = False
    for number, line in enumerate(read_lines(path), 1):
        # Failure details follow the FAILED line, two spaces in
        if failing and line.startswith("  "):
            continue
        for pattern, kind in patterns:
            match = pattern.match(line)
            if match:
                break
        else:
            raise SummaryError("%s line %d not understood: %r" % (path, number, line))
        if kind == "row":
            rows.append((match.group(1), float(match.group(3))))
        elif kind in ("pass", "fail"):
            verdict = kind
            failing = kind == "fail"
    if verdict is None:
        raise SummaryError("%s has no %s verdict" % (path, name))
    return verdict, rows


def seed_result(folder, seed):
    """Return a dict of one seed's outcome, or raise SummaryError when its files cannot be read."""
    status_path = os.path.join(folder, "pnr.status")
    if not os.path.exists(status_path):
        raise SummaryError("seed %s: no place-and-route status %s" % (seed, status_path))
    lines = read_lines(status_path)
    match = STATUS_LINE.match(lines[0]) if len(lines) == 1 else None
    if not match:
        raise SummaryError("%s not understood: %r" % (status_path, lines))
    code, seconds, limit = (int(value) for value in match.groups())
    result = {"seed": seed, "seconds": seconds, "clocks": [], "router": None,
              "hold": "not run", "crossings": "not run", "pass": False}

    # Timeout exits with 124 once the limit is reached
    if code == 124:
        result["state"] = "unrouted, stopped after %d s" % limit
        return result

    try:
        report = timing_report.load(os.path.join(folder, "report.json"))
        result["clocks"] = timing_report.clocks(report)
    except timing_report.ReportError as error:
        raise SummaryError("seed %s: %s (nextpnr exit %d)" % (seed, error, code))
    log_path = os.path.join(folder, "pnr.log")
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as handle:
            times = ROUTER_LINE.findall(handle.read())
        result["router"] = sum(float(value) for value in times) if times else None
    missed = [name for name, achieved, required in result["clocks"] if achieved < required]
    if missed:
        result["state"] = "misses " + ", ".join(short(name) for name in missed)
    elif code != 0:
        result["state"] = "nextpnr exit %d" % code
    else:
        result["state"] = "routed"

    hold_path = os.path.join(folder, "hold.txt")
    if os.path.exists(hold_path):
        verdict, rows = verdict_of(hold_path, HOLD_LINES, "hold")
        worst = min(rows, key=lambda row: row[1]) if rows else None
        result["hold"] = verdict + (", worst %.3f ns" % worst[1] if worst else "")
    crossing_path = os.path.join(folder, "crossing_check.txt")
    if os.path.exists(crossing_path):
        result["crossings"] = verdict_of(crossing_path, CROSSING_LINES, "crossing")[0]

    result["pass"] = (result["state"] == "routed" and result["hold"].startswith("pass")
                      and result["crossings"] == "pass")
    return result


def short(name):
    return re.sub(r"^\$glbnet\$", "", name).replace("u_detector.", "")


def stage_results(folder, expected):
    stages = []
    for name in expected:
        path = os.path.join(folder, name + ".result")
        if not os.path.exists(path):
            raise SummaryError("stage %s has no result %s" % (name, path))
        lines = read_lines(path)
        match = STAGE_LINE.match(lines[0]) if len(lines) == 1 else None
        if not match or match.group(1) != name:
            raise SummaryError("%s not understood: %r" % (path, lines))
        stages.append((name, match.group(2), int(match.group(3))))
    return stages


def duration(seconds):
    return "%d h %02d min" % (seconds // 3600, seconds % 3600 // 60) if seconds >= 3600 else "%d min %02d s" % (
        seconds // 60, seconds % 60)


def seed_table(seeds, committed):
    names = []
    for result in seeds:
        for name, _, _ in result["clocks"]:
            if name not in names:
                names.append(name)
    lines = ["| Seed | Outcome | Hold | Crossings | Router, s | Wall time | " +
             " | ".join("`%s`" % short(name) for name in names) + " |",
             "| --- | --- | --- | --- | ---: | ---: | " + " | ".join("---:" for _ in names) + " |"]
    required = {}
    for result in seeds:
        figures = {name: (achieved, need) for name, achieved, need in result["clocks"]}
        required.update({name: need for name, (_, need) in figures.items()})
        cells = []
        for name in names:
            if name in figures:
                achieved, need = figures[name]
                cells.append("%.1f%s" % (achieved, "" if achieved >= need else " (fail)"))
            else:
                cells.append("-")
        label = "%s%s" % (result["seed"], " (committed)" if result["seed"] == committed else "")
        lines.append("| %s | %s | %s | %s | %s | %s | %s |" % (
            label, ("pass, " if result["pass"] else "") + result["state"], result["hold"], result["crossings"],
            "%.0f" % result["router"] if result["router"] is not None else "-",
            duration(result["seconds"]) if result["seconds"] is not None else "-",
            " | ".join(cells)))
    lines.append("| required, MHz | | | | | | " + " | ".join("%.1f" % required[name] for name in names) + " |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="flow folder with one seedN folder per seed")
    parser.add_argument("--seeds", required=True, help="seeds placed and routed, for example '2 3 4 5'")
    parser.add_argument("--committed", required=True, help="seed whose bitstream is released")
    parser.add_argument("--stages", help="folder of the stage results")
    parser.add_argument("--expect", default="", help="stages that must have a result")
    parser.add_argument("--total", type=int, help="wall time of the whole run in seconds")
    parser.add_argument("--output", help="write the record here as well as to standard output")
    arguments = parser.parse_args()

    seeds = arguments.seeds.split()
    if arguments.committed not in seeds:
        print("full_summary: FAIL, committed seed %s is not among seeds %s" % (arguments.committed, arguments.seeds),
              file=sys.stderr)
        return 1

    # Read every seed and stage, keeping the record of the others when one cannot be read
    errors = []
    results = []
    for seed in seeds:
        try:
            results.append(seed_result(os.path.join(arguments.flow, "seed" + seed), seed))
        except (SummaryError, OSError) as error:
            errors.append(str(error))
            results.append({"seed": seed, "seconds": None, "clocks": [], "router": None, "hold": "-",
                            "crossings": "-", "pass": False, "state": "not read"})
    stages = []
    if arguments.stages:
        try:
            stages = stage_results(arguments.stages, arguments.expect.split())
        except (SummaryError, OSError) as error:
            errors.append(str(error))
    lines = []

    # Pass on the committed seed and one other
    committed = next(result for result in results if result["seed"] == arguments.committed)
    others = [result["seed"] for result in results if result["pass"] and result is not committed]
    seeds_pass = committed["pass"] and bool(others)
    # A seed stage fails whenever its seed misses, so the seed table judges it
    failed_stages = [name for name, result, _ in stages if result != "pass" and not re.match(r"^seed\d+$", name)]

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl", "constraints", "flow"]).returncode
    lines.append("# Release runs")
    lines.append("")
    lines.append("Commit `%s`%s, seeds %s, committed seed %s." % (
        commit or "unknown", " with local changes" if dirty else "", arguments.seeds, arguments.committed))
    if arguments.total is not None:
        lines.append("")
        lines.append("Every stage ended %s after the start." % duration(arguments.total))
    lines.append("")
    if stages:
        lines.append("| Stage | Result | Wall time |")
        lines.append("| --- | --- | ---: |")
        for name, result, seconds in stages:
            lines.append("| %s | %s | %s |" % (name, result, duration(seconds)))
        lines.append("")
    lines.extend(seed_table(results, arguments.committed))
    lines.append("")
    if seeds_pass:
        lines.append("Seeds: pass, the committed seed %s and seed%s %s meet every clock with hold and crossings checked." % (
            arguments.committed, "s" if len(others) > 1 else "", ", ".join(others)))
    elif not committed["pass"]:
        lines.append("Seeds: FAIL, the committed seed %s does not pass (%s)." % (arguments.committed, committed["state"]))
    else:
        lines.append("Seeds: FAIL, no seed besides %s passes." % arguments.committed)
    if failed_stages:
        lines.append("Stages: FAIL, %s." % ", ".join(failed_stages))
    elif stages:
        lines.append("Stages: every stage passed.")

    for error in errors:
        lines.append("")
        lines.append("FAIL, %s." % error)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    for error in errors:
        print("full_summary: FAIL, %s" % error, file=sys.stderr)
    return 0 if seeds_pass and not failed_stages and not errors else 1


if __name__ == "__main__":
    sys.exit(main())
