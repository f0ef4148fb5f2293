#!/usr/bin/env python3
"""Planted-fault checks"""

import argparse
import concurrent.futures
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
from run_unit import Pool  # noqa: E402
TABLE = ROOT / "tests" / "mutants" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]

# Skip "<=" because in Verilog it is usually a non-blocking assignment.
RELATIONAL = [(r"==", "!="), (r"!=", "=="), (r">=", "<"), (r"(?<![<>=!])<(?![<=])", ">="),
              (r"(?<![<>=-])>(?![>=])", "<=")]


def relational_flip(text):
    for pattern, new in RELATIONAL:
        match = re.search(pattern, text)
        if match:
            return text[:match.start()] + new + text[match.end():]
    return None


DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|integer|localparam|parameter)\b")


def constant_increment(text):
    # Widths in declarations mostly give equivalent faults, so they are skipped
    if DECLARATION.match(text):
        return None
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", text)
    if not match:
        return None
    value = int(match.group(1))
    return text[:match.start()] + str(value + 1) + text[match.end():]


def logic_swap(text):
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in text:
            return text.replace(old, new, 1)
    return None


def invert_condition(text):
    match = re.search(r"\bif\s*\((.*)\)\s*(begin)?\s*$", text)
    if not match:
        return None
    return text[:match.start(1)] + "!(" + match.group(1) + ")" + text[match.end(1):]


def frequency_halve(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", text)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start(2)] + f"{value:g}" + text[match.end(2):]


def iotype_swap(text):
    for old, new in (("LVDS", "LVCMOS25"), ("LVCMOS33", "LVCMOS25"), ("LVCMOS25", "LVCMOS33")):
        if f"IO_TYPE={old}" in text:
            return text.replace(f"IO_TYPE={old}", f"IO_TYPE={new}", 1)
    return None


def site_shift(text):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", text)
    if not match:
        return None
    return text[:match.start(3)] + str(int(match.group(3)) + 1) + text[match.end(3):]


OPERATORS = {
    "relational_flip": relational_flip,
    "constant_increment": constant_increment,
    "logic_swap": logic_swap,
    "invert_condition": invert_condition,
    "frequency_halve": frequency_halve,
    "iotype_swap": iotype_swap,
    "site_shift": site_shift,
}

GROUPS = {
    "rtl": {"files": ["rtl/core/*.v", "rtl/bridge/*.v", "rtl/host/*.v", "rtl/sensor/*.v", "rtl/common/*.v",
                      "rtl/sdram/*.v"],
            "operators": ["relational_flip", "constant_increment", "logic_swap", "invert_condition"]},
    "constraints": {"files": ["constraints/*.lpf"],
                    "operators": ["frequency_halve", "iotype_swap", "site_shift"]},
}

# Unit suite that exercises each RTL file
SUITES = [
    ("rtl/core/stereo_", "stereo_match"), ("rtl/core/rectify", "rectify"), ("rtl/core/ground_", "ground_plane"),
    ("rtl/core/pyramid", "pyramid"), ("rtl/core/clf_", "window_clf"), ("rtl/core/window_clf", "window_clf"),
    ("rtl/core/det_merge", "host"), ("rtl/host/", "host"), ("rtl/common/entry_slice", "entry_slice"),
    ("rtl/common/", "async_fifo"),
    ("rtl/bridge/", "bridge"), ("rtl/sdram/", "sdram_ctrl"), ("rtl/sensor/", "sensor_rx"),
]


def check_for(relative):
    if relative.startswith("constraints/"):
        return "constraints"
    for prefix, suite in SUITES:
        if relative.startswith(prefix):
            return "unit:" + suite
    return None


# A unit check names a suite (unit:host) or benches of it (unit:host:regs_usb)
def check_command(check):
    if check == "constraints":
        return ["python3", "flow/check_constraints.py", "constraints/detector.lpf"]
    if check.startswith("unit:"):
        return ["python3", "tests/run_unit.py", check.split(":", 1)[1]]
    raise ValueError("unknown check " + check)


def is_code(text, suffix):
    stripped = text.strip()
    if not stripped:
        return False
    if suffix == ".v":
        return not stripped.startswith("//") and not stripped.startswith("`")
    return not stripped.startswith("#")


# Lines that hold a row's text, nearest the stored line first
def find_line(lines, stored, original):
    matches = [index for index, text in enumerate(lines) if text.strip() == original]
    return sorted(matches, key=lambda index: (abs(index - stored), index))


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def draw(group, count, seed):
    rows = read_table()
    spec = GROUPS[group]
    files = sorted({path for pattern in spec["files"] for path in ROOT.glob(pattern)})
    if not files:
        sys.exit(f"mutate: no files for group {group}")
    generator = random.Random(seed)
    added = 0
    attempts = 0
    while added < count:
        attempts += 1
        if attempts > 10000:
            sys.exit("mutate: could not draw enough mutants")
        path = generator.choice(files)
        lines = path.read_text().splitlines()
        number = generator.randrange(len(lines))
        operator = generator.choice(spec["operators"])
        text = lines[number]
        if not is_code(text, path.suffix):
            continue
        mutated = OPERATORS[operator](text)
        if mutated is None or mutated == text:
            continue
        relative = str(path.relative_to(ROOT))
        check = check_for(relative)
        if check is None:
            continue
        # Skip a line that a row already holds, wherever it has moved to
        if any(row["file"] == relative and row["original"] == text.strip() for row in rows):
            continue
        identifier = f"M{len(rows) + 1:03d}"
        rows.append({"id": identifier, "file": relative, "line": number + 1, "operator": operator,
                     "original": text.strip(), "check": check, "status": "active"})
        print(f"mutate: drew {identifier} {relative}:{number + 1} {operator}")
        added += 1
    write_table(rows)


def run_check(check, relative, number, mutated, pool, environment):
    started = time.time()
    with tempfile.TemporaryDirectory(prefix="mutant_", dir="/tmp") as scratch:
        copy = Path(scratch) / "tree"
        shutil.copytree(ROOT, copy, symlinks=True, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
        (copy / "build").mkdir()
        if relative is not None:
            lines = (ROOT / relative).read_text().splitlines(keepends=True)
            lines[number] = mutated + "\n"
            (copy / relative).write_text("".join(lines))

        # The unit runner takes its own slots from the pool
        command = check_command(check)
        held = not check.startswith("unit:")
        if held and not pool.take():
            return subprocess.CompletedProcess(command, 1, "mutate: the job pool closed\n"), 0.0
        try:
            result = subprocess.run(command, cwd=copy, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    env=environment, pass_fds=(pool.fd,))
        finally:
            if held:
                pool.give()
        return result, time.time() - started


def first_failure(text):
    for line in text.splitlines():
        if re.search(r"\b(FAIL|ERROR|MISSED)\b", line) and " passed, " not in line:
            return line.strip()[:200]
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1][:200] if lines else "no output"


def run(selected, jobs):
    rows = read_table()
    if not rows:
        sys.exit("mutate: the mutant table is empty")
    failures = 0
    caught = 0

    # Check that each row still applies
    planned = []
    for row in rows:
        if row["status"] != "active" or (selected and row["id"] not in selected):
            continue
        path = ROOT / row["file"]
        if not path.exists():
            print(f"mutate: {row['id']} FAIL file {row['file']} is gone (mark the row removed and draw another)")
            failures += 1
            continue
        lines = path.read_text().splitlines(keepends=True)
        stored = int(row["line"]) - 1
        found = find_line(lines, stored, row["original"])
        if not found:
            print(f"mutate: {row['id']} FAIL the text of {row['file']}:{row['line']} is gone from the file "
                  f"(mark the row removed and draw another)")
            failures += 1
            continue

        # Refuse to guess between copies of a moved line
        # The copy nearest the stored number need not be the line that was
        # drawn, so the row's line must be set by hand.
        if stored not in found and len(found) > 1:
            places = ", ".join(str(index + 1) for index in found)
            print(f"mutate: {row['id']} FAIL {row['file']}:{row['line']} has moved and its text is at lines {places} "
                  f"(set the row's line to the one that was drawn)")
            failures += 1
            continue
        number = found[0]
        if number != stored:
            print(f"mutate: {row['id']} {row['file']}:{row['line']} has moved to line {number + 1}")
        mutated = OPERATORS[row["operator"]](lines[number].rstrip("\n"))
        if mutated is None:
            print(f"mutate: {row['id']} FAIL operator {row['operator']} no longer applies")
            failures += 1
            continue
        planned.append((row, number, mutated))

    # Run every mutant beside the unchanged design under each of its checks
    # A mutant is judged only against a check that passes on the design as it is.
    pool = Pool(jobs)
    environment = dict(os.environ, JOBS_FD=str(pool.fd))
    checks = sorted({row["check"] for row, _, _ in planned})
    baselines = {}
    results = {}
    judged = set()
    slots = f"{pool.size} jobs at a time" if pool.size else "on the calling runner's pool"
    print(f"mutate: {len(planned)} mutants and {len(checks)} baselines, {slots}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(checks) + len(planned))) as executor:
        futures = {}
        for check in checks:
            futures[executor.submit(run_check, check, None, None, None, pool, environment)] = ("baseline", check)
        for row, number, mutated in planned:
            print(f"mutate: {row['id']} {row['file']}:{number + 1} {row['operator']}: running {row['check']}",
                  flush=True)
            futures[executor.submit(run_check, row["check"], row["file"], number, mutated, pool,
                                    environment)] = ("mutant", row["id"])
        for future in concurrent.futures.as_completed(futures):
            kind, key = futures[future]
            result, elapsed = future.result()
            if kind == "baseline":
                baselines[key] = result
                state = "passes" if result.returncode == 0 else "FAILS"
                print(f"mutate: baseline of {key} {state} ({elapsed:.0f} s)", flush=True)
                if result.returncode != 0:
                    print(result.stdout[-3000:])
            else:
                results[key] = (result, elapsed)

            # Judge each mutant once both its run and its baseline are in
            for row, _, _ in planned:
                if row["id"] in judged or row["id"] not in results or row["check"] not in baselines:
                    continue
                judged.add(row["id"])
                result, elapsed = results[row["id"]]
                if baselines[row["check"]].returncode != 0:
                    print(f"mutate: {row['id']} FAIL the check {row['check']} fails on the unchanged design")
                    failures += 1
                elif result.returncode == 0:
                    digest = hashlib.sha256(result.stdout.encode()).hexdigest()[:12]
                    print(f"mutate: {row['id']} FAIL not caught (check passed on the mutant, log {digest})")
                    print(result.stdout[-3000:])
                    failures += 1
                else:
                    print(f"mutate: {row['id']} caught ({elapsed:.0f} s): {first_failure(result.stdout)}", flush=True)
                    caught += 1

    print(f"mutants: {caught} passed, {failures} failed")
    if not planned:
        sys.exit("mutate: no mutant ran")
    sys.exit(1 if failures or len(judged) != len(planned) else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("group", choices=sorted(GROUPS))
    draw_parser.add_argument("count", type=int)
    draw_parser.add_argument("--seed", type=int, required=True)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("ids", nargs="*")
    run_parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                            help="checks and benches side by side (default: the cores present)")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.group, arguments.count, arguments.seed)
    else:
        if arguments.jobs < 1:
            sys.exit(f"mutate: --jobs {arguments.jobs} is not a positive count")
        run(arguments.ids, arguments.jobs)


if __name__ == "__main__":
    main()
