#!/usr/bin/env python3
"""Testbench cases in CI against the known-miss list"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KNOWN = os.path.join(ROOT, "tests", "known_misses.txt")
RESULT = re.compile(r"^(PASS|FAIL) ([\w.-]+)")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed")


def read_known():
    known = {}
    with open(KNOWN) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                name, _, reason = text.partition(" ")
                known[name] = reason.strip()
    return known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    known = read_known()

    command = [sys.executable, os.path.join(ROOT, "tests", "run_tb.py"), "--ci", "--jobs", str(arguments.jobs)]
    print("ci_tb: " + " ".join(command), flush=True)
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    outcome = {}
    summary = None
    for line in process.stdout:
        print(line, end="", flush=True)
        match = RESULT.match(line)
        if match:
            state, name = match.groups()
            if state == "FAIL" or name not in outcome:
                outcome[name] = state
        if SUMMARY.match(line):
            summary = line.strip()
    code = process.wait()

    if summary is None:
        print("ci_tb: the testbench runner ended without its summary line (exit %d)" % code)
        print("0 passed, 1 failed")
        return 1

    unexpected = [name for name, state in outcome.items() if state == "FAIL" and name not in known]
    listed = [name for name, state in outcome.items() if state == "FAIL" and name in known]
    fixed = [name for name, state in outcome.items() if state == "PASS" and name in known]
    passed = [name for name, state in outcome.items() if state == "PASS"]
    for name in listed:
        print("ci_tb: known miss %s: %s" % (name, known[name]))
    for name in fixed:
        print("ci_tb: %s is listed as a known miss but passes, so remove it from tests/known_misses.txt" % name)
    for name in unexpected:
        print("ci_tb: %s fails and is not a listed known miss" % name)
    print("ci_tb: %d cases, %d known misses" % (len(outcome), len(listed)))
    print("%d passed, %d failed" % (len(passed), len(unexpected) + len(fixed)))
    return 1 if unexpected or fixed or not outcome else 0


if __name__ == "__main__":
    sys.exit(main())
