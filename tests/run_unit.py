#!/usr/bin/env python3
"""Unit testbench runner"""

import argparse
import concurrent.futures
import glob
import os
import re
import signal
import stat
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = os.path.join(ROOT, "build", "unit")
SUMMARY = re.compile(r"^\s*(?:\w+:\s*)?(\d+) passed, (\d+) failed", re.MULTILINE)
# Closing lines of suites that report one verdict instead of counts
VERDICT = re.compile(r"^(ALL PASS|PASS: all cases|PASS \w+( unit( tests)?| cells)?)\s*$", re.MULTILINE)

# The library cells have their own target (make test-lib)
SKIPPED = {"lib"}

COVERAGE_BIN = os.path.join(ROOT, "tests", "coverage", "bin")

FAILURE = re.compile(r"^\s*(FAIL|MISSED|ERROR)\b|^mutant \S+: (?!caught\b)")

# Suites whose scripts take their benches from the shared pool of tests/jobs.sh
POOL_MARK = "source tests/jobs.sh"

# Planted-fault scripts that a suite's run script does not call, each run as a suite of its own
# Their closing lines name each fault, so the runner counts them itself.
FAULT_SCRIPTS = {"window_clf_mutants": "window_clf/mutants.sh"}
FAULT_CAUGHT = re.compile(r"^mutant \S+: caught\b", re.MULTILINE)
FAULT_MISSED = re.compile(r"^mutant \S+: (?!caught\b).*", re.MULTILINE)


def find_suites(names):
    suites = []
    for folder in sorted(glob.glob(os.path.join(ROOT, "tests", "unit", "*"))):
        name = os.path.basename(folder)
        if name in SKIPPED or (names is not None and name not in names):
            continue
        scripts = [path for path in (os.path.join(folder, "run.sh"), os.path.join(folder, "run_tests.sh"))
                   if os.path.exists(path)]
        suites.append((name, scripts[0] if scripts else None))
    for name, script in sorted(FAULT_SCRIPTS.items()):
        if names is None or name in names:
            suites.append((name, os.path.join(ROOT, "tests", "unit", script)))
    return suites


def uses_pool(script):
    with open(script) as handle:
        return POOL_MARK in handle.read()


class Pool:
    """Slots shared with the suite scripts through a FIFO, as tests/jobs.sh expects"""

    def __init__(self, count):
        # Take the slots of a pool that a calling runner opened
        inherited = os.environ.get("JOBS_FD", "")
        if inherited.isdigit():
            try:
                if stat.S_ISFIFO(os.fstat(int(inherited)).st_mode):
                    self.fd = int(inherited)
                    self.size = None
                    return
            except OSError:
                pass
        self.size = count
        path = tempfile.mktemp(prefix="jobs.", dir=os.environ.get("TMPDIR", "/tmp"))
        os.mkfifo(path)
        self.fd = os.open(path, os.O_RDWR)
        os.unlink(path)
        os.set_inheritable(self.fd, True)
        os.write(self.fd, b"+" * count)

    def take(self):
        return os.read(self.fd, 1) == b"+"

    def give(self):
        os.write(self.fd, b"+")


def run_suite(name, script, benches, timeout, pool, environment):
    log_path = os.path.join(LOGS, name + ".log")
    if script is None:
        return name, 0, 1, "no run script", 0.0
    pooled = uses_pool(script)
    if benches and not pooled:
        return name, 0, 1, "the suite cannot run single benches", 0.0

    # Hold one slot for a suite that runs its benches one after another
    if not pooled and not pool.take():
        return name, 0, 1, "the job pool closed", 0.0
    started = time.time()
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(["bash", script] + benches, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                       env=environment, pass_fds=(pool.fd,), start_new_session=True)
            try:
                code = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                # Stop the benches the suite started as well, not only its script
                # The benches give their pool slots back on SIGTERM.
                os.killpg(process.pid, signal.SIGTERM)
                time.sleep(5)
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass
                process.wait()
                return name, 0, 1, f"timed out after {timeout} s", time.time() - started
    finally:
        if not pooled:
            pool.give()
    text = open(log_path).read()
    elapsed = time.time() - started
    if name in FAULT_SCRIPTS:
        caught, missed = len(FAULT_CAUGHT.findall(text)), len(FAULT_MISSED.findall(text))
        if code != 0 and missed == 0:
            return name, caught, 1, f"exit {code} with no fault named", elapsed
        if caught + missed == 0:
            return name, 0, 1, "no planted fault ran", elapsed
        return name, caught, missed, "planted faults, each must be caught", elapsed
    counts = SUMMARY.findall(text)
    if not counts:
        if code == 0 and VERDICT.search(text):
            return name, 1, 0, "one verdict", elapsed
        return name, 0, 1, f"no 'N passed, N failed' or pass line (exit {code})", elapsed
    passed, failed = (int(value) for value in counts[-1])
    if code != 0 and failed == 0:
        return name, passed, 1, f"exit {code} with no failure counted", elapsed
    return name, passed, failed, "", elapsed


def failure_lines(path, limit=10):
    try:
        with open(path, errors="replace") as handle:
            lines = [line.strip() for line in handle if FAILURE.match(line)]
    except OSError:
        return []
    return lines[:limit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suites", nargs="*", help="suite names, or suite:bench,bench for single benches")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="benches side by side over every suite (default: the cores present)")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--coverage", metavar="DIR",
                        help="build the Verilator benches with line coverage and write the data into DIR")
    arguments = parser.parse_args()
    os.makedirs(LOGS, exist_ok=True)

    if arguments.jobs < 1:
        print(f"unit: --jobs {arguments.jobs} is not a positive count")
        print("0 passed, 1 failed")
        return 1

    # Put the coverage wrapper of verilator first on the search path
    pool = Pool(arguments.jobs)
    environment = dict(os.environ, JOBS_FD=str(pool.fd))
    if arguments.coverage:
        os.makedirs(arguments.coverage, exist_ok=True)
        environment.update(COVERAGE_DIR=os.path.abspath(arguments.coverage),
                           PATH=COVERAGE_BIN + os.pathsep + os.environ.get("PATH", ""))

    # Split suite:bench,bench into the suite and its benches
    benches = {}
    for word in arguments.suites:
        name, _, listed = word.partition(":")
        benches.setdefault(name, []).extend(bench for bench in listed.split(",") if bench)
    suites = find_suites(set(benches) if benches else None)
    missing = sorted(set(benches) - {name for name, _ in suites})
    if not suites or missing:
        print("unit: no suite named " + ", ".join(missing) if missing else "unit: no suites found")
        print("0 passed, 1 failed")
        return 1

    # Start every suite at once, the pool bounds the benches that run
    total_passed = total_failed = 0
    slots = f"{pool.size} benches at a time" if pool.size else "benches on the calling runner's pool"
    print(f"unit: {len(suites)} suites, {slots}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(suites)) as executor:
        futures = [executor.submit(run_suite, name, script, benches.get(name, []), arguments.timeout, pool,
                                   environment) for name, script in suites]
        for future in concurrent.futures.as_completed(futures):
            name, passed, failed, note, elapsed = future.result()
            total_passed += passed
            total_failed += failed
            state = "PASS" if failed == 0 else "FAIL"
            extra = f" ({note})" if note else ""
            print(f"unit: {name}: {state}, {passed} passed, {failed} failed, {elapsed:.0f} s{extra}", flush=True)

            # Show why a suite failed, since its log stays in the build folder
            if failed:
                for line in failure_lines(os.path.join(LOGS, name + ".log")):
                    print(f"unit: {name}: {line}", flush=True)

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
