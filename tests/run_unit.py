#!/usr/bin/env python3
"""Unit testbench runner"""

import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "unit")
SUMMARY = re.compile(r"^\s*(?:\w+:\s*)?(\d+) passed, (\d+) failed", re.MULTILINE)
# Closing lines of suites that report one verdict instead of counts
VERDICT = re.compile(r"^(ALL PASS|PASS: all cases|PASS \w+( unit( tests)?| cells)?)\s*$", re.MULTILINE)

# The library cells have their own target (make test-lib)
SKIPPED = {"lib"}

COVERAGE_BIN = os.path.join(ROOT, "tests", "coverage", "bin")


def find_suites(names):
    suites = []
    for folder in sorted(glob.glob(os.path.join(ROOT, "tests", "unit", "*"))):
        name = os.path.basename(folder)
        if name in SKIPPED or (names and name not in names):
            continue
        scripts = [path for path in (os.path.join(folder, "run.sh"), os.path.join(folder, "run_tests.sh"))
                   if os.path.exists(path)]
        suites.append((name, scripts[0] if scripts else None))
    return suites


def run_suite(name, script, timeout, environment=None):
    log_path = os.path.join(LOGS, name + ".log")
    if script is None:
        return name, 0, 1, "no run script", 0.0
    started = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["bash", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            return name, 0, 1, f"timed out after {timeout} s", time.time() - started
    text = open(log_path).read()
    counts = SUMMARY.findall(text)
    elapsed = time.time() - started
    if not counts:
        if code == 0 and VERDICT.search(text):
            return name, 1, 0, "one verdict", elapsed
        return name, 0, 1, f"no 'N passed, N failed' or pass line (exit {code})", elapsed
    passed, failed = (int(value) for value in counts[-1])
    if code != 0 and failed == 0:
        return name, passed, 1, f"exit {code} with no failure counted", elapsed
    return name, passed, failed, "", elapsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suites", nargs="*")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--coverage", metavar="DIR",
                        help="build the Verilator benches with line coverage and write the data into DIR")
    arguments = parser.parse_args()
    os.makedirs(LOGS, exist_ok=True)

    # Put the coverage wrapper of verilator first on the search path
    environment = None
    if arguments.coverage:
        os.makedirs(arguments.coverage, exist_ok=True)
        environment = dict(os.environ, COVERAGE_DIR=os.path.abspath(arguments.coverage),
                           PATH=COVERAGE_BIN + os.pathsep + os.environ.get("PATH", ""))

    suites = find_suites(set(arguments.suites))
    if not suites:
        print("unit: no suites found")
        print("0 passed, 1 failed")
        return 1

    total_passed = total_failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_suite, name, script, arguments.timeout, environment) for name, script in suites]
        for future in concurrent.futures.as_completed(futures):
            name, passed, failed, note, elapsed = future.result()
            total_passed += passed
            total_failed += failed
            state = "PASS" if failed == 0 else "FAIL"
            extra = f" ({note})" if note else ""
            print(f"unit: {name}: {state}, {passed} passed, {failed} failed, {elapsed:.0f} s{extra}", flush=True)

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
