#!/usr/bin/env python3
"""Fixed-point against floating-point window decisions."""

import argparse
import os
import re
import sys

FIXED_LINE = re.compile(r"^(\d+) (\d+) (\d+) (-?\d+) ([01])$")
FLOAT_LINE = re.compile(r"^(\d+) (\d+) (\d+) (-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) ([01])$")


def read_windows(path, pattern, problems):
    windows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if not match:
                problems.append("%s:%d: cannot parse '%s'" % (path, number, line.rstrip("\n")))
                continue
            scale, x, y, score, detect = match.groups()
            windows.append((int(scale), int(x), int(y), score, detect == "1"))
    return windows


def main():
    parser = argparse.ArgumentParser(
        description="Compares the detect decisions of windows_N.txt and windows_float_N.txt "
                    "in a detector_model run folder.")
    parser.add_argument("run", help="detector_model output folder")
    parser.add_argument("--limit", type=float, default=0.97, help="least share of agreeing windows")
    arguments = parser.parse_args()

    # Find the pairs of the run
    names = os.listdir(arguments.run) if os.path.isdir(arguments.run) else []
    pairs = sorted(int(m.group(1)) for m in (re.match(r"^windows_(\d+)\.txt$", n) for n in names) if m)
    if not pairs:
        print("agreement: no windows_N.txt in %s" % arguments.run)
        return 1

    problems = []
    total = 0
    agree = 0
    differing = []
    for pair in pairs:
        fixed_path = os.path.join(arguments.run, "windows_%d.txt" % pair)
        float_path = os.path.join(arguments.run, "windows_float_%d.txt" % pair)
        if not os.path.exists(float_path):
            problems.append("%s is missing" % float_path)
            continue

        # Compare the two files line by line
        fixed = read_windows(fixed_path, FIXED_LINE, problems)
        floating = read_windows(float_path, FLOAT_LINE, problems)
        if len(fixed) != len(floating):
            problems.append("pair %d: %d fixed-point windows but %d floating-point windows"
                            % (pair, len(fixed), len(floating)))
        pair_agree = 0
        for line, (first, second) in enumerate(zip(fixed, floating), 1):
            if first[:3] != second[:3]:
                problems.append("pair %d line %d: window %s against %s" % (pair, line, first[:3], second[:3]))
                continue
            total += 1
            if first[4] == second[4]:
                pair_agree += 1
            else:
                differing.append((pair,) + first[:3] + (first[3], int(first[4]), second[3], int(second[4])))
        agree += pair_agree
        print("pair %d: %d of %d windows agree" % (pair, pair_agree, len(fixed)))

    # List every differing window
    if differing:
        print("differing windows (pair scale x y: fixed score, detect / float score, detect):")
        for pair, scale, x, y, fixed_score, fixed_detect, float_score, float_detect in differing:
            print("  pair %d scale %d x %d y %d: %s %d / %s %d"
                  % (pair, scale, x, y, fixed_score, fixed_detect, float_score, float_detect))
    for problem in problems:
        print("error: " + problem)
    if total == 0:
        print("agreement: no windows to compare")
        return 1

    share = agree / total
    passed = share >= arguments.limit and not problems
    print("agreement %.4f (%d of %d windows), limit %.2f: %s"
          % (share, agree, total, arguments.limit, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
