#!/usr/bin/env python3
"""Classifier, band, FIFO and SDRAM rates of testbench runs"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import run_tb  # noqa: E402

BUILD = os.path.join(ROOT, "build", "tb")

PAIR_LINES = [
    ("end", re.compile(r"rate: pair (\d+) (ended|aborted) after (\d+) clocks")),
    ("engine", re.compile(r"rate: pair (\d+) engine ([01]) issue (\d+) occupied (\d+)")),
    ("rows", re.compile(r"rate: pair (\d+) rows (\d+) fetched (\d+) left (\d+) wait (\d+) time (\d+) "
                        r"slack (-?\d+) window (-?\d+)")),
    ("lane", re.compile(r"rate: pair (\d+) lane ([0-3]) update_wait (\d+) queue (\d+) of 2")),
    ("overruns", re.compile(r"rate: pair (\d+) lane_overruns (\d+)")),
    ("sdram", re.compile(r"rate: pair (\d+) sdram (\d+) of (\d+) clocks")),
]
RUN_LINES = [
    ("fifo", re.compile(r"rate: fifo (\w+) (\d+) of (\d+)(?: refused (\d+))?")),
    ("total", re.compile(r"rate: sdram (\d+) of (\d+) clocks")),
]
FIFOS = {"capture_left": 4, "capture_right": 4, "sensor_left": 2048, "sensor_right": 2048,
         "input_left": 2, "input_right": 2, "replay_left": 2048, "replay_right": 2048}


class ReportError(Exception):
    """A log that lacks a figure or holds a line that cannot be read"""


def read_log(path):
    """Return the pairs in the order they ended and the run figures of one log"""
    if not os.path.exists(path):
        raise ReportError(f"{path} does not exist")
    pairs, current, fifos, total, verdict = [], None, {}, None, None
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if re.fullmatch(r"(PASS|FAIL) \S+", text):
            verdict = text.split()[0]
        if not text.startswith("rate:"):
            continue
        where = f"{path}:{number}"
        for kind, pattern in PAIR_LINES + RUN_LINES:
            match = pattern.fullmatch(text)
            if match:
                break
        else:
            raise ReportError(f"{where}: cannot read '{text}'")
        values = match.groups()
        if kind == "end":
            current = {"sequence": int(values[0]), "ended": values[1] == "ended", "clocks": int(values[2]),
                       "engines": {}, "lanes": {}}
            pairs.append(current)
            continue
        if kind == "fifo":
            if values[0] not in FIFOS or int(values[2]) != FIFOS[values[0]]:
                raise ReportError(f"{where}: unknown FIFO or depth '{text}'")
            fifos[values[0]] = (int(values[1]), int(values[3]) if values[3] is not None else None)
            continue
        if kind == "total":
            total = (int(values[0]), int(values[1]))
            continue
        if current is None or int(values[0]) != current["sequence"]:
            raise ReportError(f"{where}: figure outside the block of its pair")
        numbers = [int(value) for value in values[1:]]
        if kind == "engine":
            current["engines"][numbers[0]] = {"issue": numbers[1], "occupied": numbers[2]}
        elif kind == "rows":
            current["rows"] = dict(zip(("rows", "fetched", "left", "wait", "time", "slack", "window"), numbers))
        elif kind == "lane":
            current["lanes"][numbers[0]] = {"wait": numbers[1], "queue": numbers[2]}
        elif kind == "overruns":
            current["overruns"] = numbers[0]
        elif kind == "sdram":
            current["sdram"] = (numbers[0], numbers[1])

    # Refuse a log with any figure missing
    for pair in pairs:
        missing = [name for name in ("rows", "overruns", "sdram") if name not in pair]
        missing += [f"engine {n}" for n in range(2) if n not in pair["engines"]]
        missing += [f"lane {n}" for n in range(4) if n not in pair["lanes"]]
        if missing:
            raise ReportError(f"{path}: pair {pair['sequence']} has no {', '.join(missing)} line")
    missing = [name for name in FIFOS if name not in fifos]
    if missing:
        raise ReportError(f"{path}: no FIFO line for {', '.join(missing)}")
    if total is None:
        raise ReportError(f"{path}: no SDRAM total line")
    if verdict is None:
        raise ReportError(f"{path}: no PASS or FAIL line")
    return pairs, fifos, total, verdict


def model_work(case_name, pair_count, runs=BUILD):
    """ROIs of each engine and expected issue clocks of every pair, from the bit-exact model's output"""
    folder = os.path.join(runs, case_name, "model")
    width = run_tb.CORE_DEFAULTS["ROI_WIDTH"]
    work = []
    for pair in range(pair_count):
        rois, dropped, windows, expected, issue = [0, 0], 0, 0, 0, [0, 0]
        lanes, reasons, row_pairs = [0] * 4, {}, {}
        if pair > 0:
            path = os.path.join(folder, f"rois_{pair - 1}.txt")
            if not os.path.exists(path):
                raise ReportError(f"{path} does not exist")
            for line in open(path):
                words = line.split()
                if words and words[0] == "drop" and len(words) == 4:
                    dropped += 1
                    reasons[int(words[1])] = reasons.get(int(words[1]), 0) + 1
                elif len(words) == 7:
                    # Take the ROI height of the scale, 16 cells from scale 24 up
                    lane, top, scale = int(words[0]), int(words[3]), int(words[4])
                    height = run_tb.CORE_DEFAULTS["ROI_HEIGHT"]
                    if scale >= 24:
                        height = min(height, 16)
                    count = (width - 7) * (height - 15)
                    rois[lane // 2] += 1
                    lanes[lane] += 1
                    expected += count
                    issue[lane // 2] += (width - 1) * (height - 1) + 105 * count
                    for key, pairs in block_rows(top, scale, width, height):
                        row_pairs.setdefault(key, [0, 0])[lane // 2] += pairs
                elif words:
                    raise ReportError(f"{path}: cannot read '{line.strip()}'")
        path = os.path.join(folder, f"windows_{pair}.txt")
        if not os.path.exists(path):
            raise ReportError(f"{path} does not exist")
        windows = sum(1 for line in open(path) if line.strip())
        if windows != expected:
            raise ReportError(f"{case_name} pair {pair}: the model scores {windows} windows for {sum(rois)} ROIs, "
                              f"expected {expected}")
        busiest_row = [max((pairs[engine] for pairs in row_pairs.values()), default=0) for engine in range(2)]
        work.append({"rois": rois, "proposals": sum(rois) + dropped, "windows": windows, "issue": issue,
                     "lanes": lanes, "reasons": reasons, "row_pairs": busiest_row})
    return work


def block_rows(top, scale, width, height):
    """(block, window) pairs of each block row of one ROI, keyed by the source row that queues the row's job"""
    step = round(4096 * 2 ** (scale / 6))
    columns = [min(width - 8, block) - max(0, block - 6) + 1 for block in range(width - 1)]
    for row in range(height - 1):
        # Key block row r by the source row that completes cell row r + 1
        key = top + (((4 * row + 9) * step) >> 12) + 1
        windows = min(height - 16, row) - max(0, row - 14) + 1
        yield key, sum(columns) * windows


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "none"


def figure(value):
    return f"{value:,}" if value >= 0 else "none"


def table(case_names, library, runs=BUILD):
    """Print the per-scene tables and return the number of problems"""
    problems = 0
    rate_rows, fifo_rows = [], []
    for name in case_names:
        case = run_tb.Case(os.path.join(run_tb.CASES, name + ".case"))
        path = os.path.join(runs, name, library, "sim.log")
        print(f"read {path}", flush=True)
        try:
            pairs, fifos, total, verdict = read_log(path)
            count = len(case.pairs)
            if len([pair for pair in pairs if pair["ended"]]) < count:
                raise ReportError(f"{path}: {len(pairs)} pairs probed, the case sends {count}")
            pairs = pairs[:count]
            work = model_work(name, count, runs)
        except (ReportError, OSError, ValueError) as error:
            print(f"FAIL {name}: {error}", flush=True)
            problems += 1
            continue
        if verdict != "PASS":
            print(f"FAIL {name}: the simulation did not pass", flush=True)
            problems += 1

        # Compare issue clocks with the model's ROIs
        for index, (pair, expected) in enumerate(zip(pairs, work)):
            for engine in range(2):
                if pair["engines"][engine]["issue"] != expected["issue"][engine]:
                    print(f"FAIL {name}: pair {index} engine {engine} issued {pair['engines'][engine]['issue']} "
                          f"operations, the model's ROIs need {expected['issue'][engine]}", flush=True)
                    problems += 1

        # Take the busiest pair and the worst figure of any pair
        busiest = max(range(count), key=lambda index: max(pair_issue(pairs[index])))
        pair = pairs[busiest]
        rows = [item["rows"] for item in pairs]
        slacks = [item["slack"] for item in rows if item["slack"] >= 0]
        windows = [item["window"] for item in rows if item["window"] >= 0]
        update_wait = max(lane["wait"] for item in pairs for lane in item["lanes"].values())
        queue = max(lane["queue"] for item in pairs for lane in item["lanes"].values())
        overruns = sum(item["overruns"] for item in pairs)
        rate_rows.append([
            name, library, verdict, str(busiest), "{} + {}".format(*work[busiest]["rois"]),
            figure(max(pair_issue(pair))), figure(pair["clocks"]),
            percent(max(pair_issue(pair)), pair["clocks"]),
            figure(max(item["occupied"] for item in pair["engines"].values())),
            figure(max(item["wait"] for item in rows)), figure(max(item["time"] for item in rows)),
            figure(min(windows) if windows else -1), figure(min(slacks) if slacks else -1),
            str(sum(item["left"] for item in rows)), str(update_wait), f"{queue} of 2", str(overruns)])

        # Take the SDRAM use of every pair interval after the first
        intervals = [(later["sdram"][0] - earlier["sdram"][0], later["sdram"][1] - earlier["sdram"][1])
                     for earlier, later in zip(pairs, pairs[1:])]
        busiest_interval = max(intervals, key=lambda item: item[0] / item[1]) if intervals else (0, 0)
        refused = sum(value[1] or 0 for value in fifos.values())
        fifo_rows.append([
            name, library,
            "{} / {}".format(fifos["capture_left"][0], fifos["capture_right"][0]),
            "{:,} / {:,}".format(fifos["sensor_left"][0], fifos["sensor_right"][0]),
            "{} / {}".format(fifos["input_left"][0], fifos["input_right"][0]),
            "{:,} / {:,}".format(fifos["replay_left"][0], fifos["replay_right"][0]),
            str(refused), percent(*busiest_interval), percent(*total)])
        if refused:
            print(f"FAIL {name}: {refused} pushes refused by a full FIFO", flush=True)
            problems += 1

    print()
    print_table(["Scene", "Library", "Result", "Busiest pair", "ROIs (engine 0 + 1)", "Issue clocks",
                 "Timeline clocks", "Issue share", "Occupied clocks", "Row wait", "Row fetch time",
                 "Shortest window", "Least slack", "Rows left", "Update wait", "Update queue",
                 "Lane overruns"], rate_rows)
    print()
    print_table(["Scene", "Library", "Capture of 4", "Sensor FIFO of 2,048", "Input queue of 2",
                 "Replay FIFO of 2,048", "Refused pushes", "SDRAM use, busiest pair", "SDRAM use, run"],
                fifo_rows)
    return problems


def pair_issue(pair):
    return [pair["engines"][engine]["issue"] for engine in range(2)]


def print_table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("| " + " | ".join("---" for _ in header) + " |")
    for row in rows:
        print("| " + " | ".join(row) + " |")


def rank(case_names, runs=BUILD, rerun=True):
    """Order the scenes by the model's classifier work, running the model first unless told not to"""
    registers = run_tb.load_regmap(os.path.join(ROOT, "rtl", "host", "regmap.csv"))
    scenes = []
    for name in case_names:
        case = run_tb.Case(os.path.join(run_tb.CASES, name + ".case"))

        # Preparing rewrites the case folder, so never rank a case that is running
        if rerun:
            print(f"model {name}", flush=True)
            run_tb.prepare_case(case, registers)
        else:
            print(f"read {os.path.join(runs, name, 'model')}", flush=True)
        work = model_work(name, len(case.pairs), runs)
        busiest = max(work, key=lambda item: (max(item["issue"]), item["proposals"]))
        scenes.append((max(busiest["issue"]), busiest["proposals"], name, work))
    print()
    print_table(["Scene", "Proposals per pair", "ROIs per pair (engine 0 + 1)", "Windows per pair",
                 "Issue clocks, busier engine"],
                [[name, ", ".join(str(item["proposals"]) for item in work),
                  ", ".join("{} + {}".format(*item["rois"]) for item in work),
                  ", ".join(str(item["windows"]) for item in work), f"{issue:,}"]
                 for issue, _, name, work in sorted(scenes, reverse=True)])

    # List the placement of every pair that has ROIs
    print()
    rows = []
    for _, _, name, work in sorted(scenes, reverse=True):
        for index, item in enumerate(work):
            if item["proposals"] == 0:
                continue
            drops = ", ".join(f"{count} of reason {reason}" for reason, count in sorted(item["reasons"].items()))
            rows.append([name, str(index), str(item["proposals"]), " / ".join(str(count) for count in item["lanes"]),
                         drops or "none", "{:,} + {:,}".format(*item["row_pairs"])])
    print_table(["Scene", "Pair", "Proposals", "ROIs of lanes 0 / 1 / 2 / 3", "Drops",
                 "Busiest block row of engine 0 + 1, pairs"], rows)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Rate figures of top-level testbench runs")
    parser.add_argument("command", choices=["rank", "proposals", "table"],
                        help="rank: run the model and order the scenes by classifier work; proposals: the same "
                             "from the model output of earlier runs; table: read the probes")
    parser.add_argument("cases", nargs="+", help="case names")
    parser.add_argument("--lib", choices=["asic", "ecp5"], default="ecp5")
    parser.add_argument("--runs", default=BUILD, help="folder of the case run folders (default build/tb)")
    options = parser.parse_args()
    try:
        if options.command == "rank" and os.path.abspath(options.runs) != BUILD:
            raise ReportError("rank runs the model into build/tb, so it takes no --runs")
        if options.command in ("rank", "proposals"):
            return rank(options.cases, options.runs, options.command == "rank")
        problems = table(options.cases, options.lib, options.runs)
    except (ReportError, run_tb.CaseError, OSError) as error:
        print(f"FAIL {error}", flush=True)
        return 1
    print(f"\n{len(options.cases)} runs read, {problems} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
