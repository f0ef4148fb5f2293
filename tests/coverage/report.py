#!/usr/bin/env python3
"""Line coverage of every RTL file from a merged lcov file"""

import argparse
import os
import re
import sys

TARGET = 90.0
CATEGORIES = ("unreachable", "reset-only", "debug", "stimulus")

# Design and library files, without the primitive and PLL simulation models
FILE_LISTS = ("rtl/rtl.f", "rtl/lib/asic.f", "rtl/lib/ecp5.f")
MODELS = ("rtl/lib/sim/", "rtl/lib/ecp5/sim/")

# Lines that the simulator leaves out of line coverage, with the reason in the comment line above
PRAGMA = re.compile(r"(?://\s*|/\*\s*)verilator\s+coverage_(off|on)\s*(?:\*/)?")


def unit_files(root):
    files = []
    for listed in FILE_LISTS:
        with open(os.path.join(root, listed)) as handle:
            for line in handle:
                path = line.split("//", 1)[0].split("#", 1)[0].strip()
                if path and not path.startswith(MODELS) and path not in files:
                    files.append(path)
    return files


def read_info(path, root):
    """Hit count of every instrumented line, by file relative to the root"""
    counts = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line.startswith("SF:"):
                source = line[3:]
                if os.path.isabs(source):
                    source = os.path.relpath(os.path.realpath(source), os.path.realpath(root))
                current = counts.setdefault(os.path.normpath(source), {})
            elif line.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: DA line before any SF line")
                fields = line[3:].split(",")
                current[int(fields[0])] = current.get(int(fields[0]), 0) + int(fields[1])
            elif line == "end_of_record":
                current = None
            elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "FN", "LF:", "LH:")):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    return counts


def read_exclusions(path):
    """Reasons for uncovered lines, one range a line: file:first[-last] category reason"""
    entries = []
    pattern = re.compile(r"(\S+):(all|\d+)(?:-(\d+))?\s+(\S+)\s+(.+)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = pattern.fullmatch(text)
            if not match or match.group(4) not in CATEGORIES:
                raise ValueError(f"{path}:{number}: expected 'file:first[-last] category reason' "
                                 f"with a category of {', '.join(CATEGORIES)}")
            # A whole-file entry gives the reason why no bench simulates the file
            first = 0 if match.group(2) == "all" else int(match.group(2))
            last = int(match.group(3) or first)
            entries.append({"file": match.group(1), "first": first, "last": last,
                            "category": match.group(4), "reason": match.group(5), "where": f"{path}:{number}",
                            "used": False})
    return entries


def read_pragmas(path):
    """Ranges between coverage_off and coverage_on pragmas, each with the comment above it as the reason"""
    ranges, problems = [], []
    start = reason = None
    with open(path, errors="replace") as handle:
        source = handle.read().splitlines()
    for number, line in enumerate(source, 1):
        text = line.strip()
        match = PRAGMA.fullmatch(text)
        if not match and "coverage_o" in text and "verilator" in text:
            problems.append(f"{path}:{number}: cannot read the pragma '{text}'")
            continue
        if not match:
            continue
        if match.group(1) == "off":
            if start is not None:
                problems.append(f"{path}:{number}: coverage_off inside the range opened at line {start}")
                continue
            start = number
            above = source[number - 2].strip() if number > 1 else ""
            reason = above[2:].strip() if above.startswith("//") and not PRAGMA.fullmatch(above) else ""
            if not reason:
                problems.append(f"{path}:{number}: coverage_off without a reason in the comment line above it")
        else:
            if start is None:
                problems.append(f"{path}:{number}: coverage_on without a coverage_off")
                continue
            ranges.append({"first": start, "last": number, "reason": reason})
            start = None
    if start is not None:
        problems.append(f"{path}:{start}: coverage_off is never closed by coverage_on")
    return ranges, problems


def procedural(path):
    """Whether a file has an always or initial block, which line coverage counts"""
    with open(path, errors="replace") as handle:
        return re.search(r"^\s*(always|initial)\b", handle.read(), re.M) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="merged lcov file of verilator_coverage")
    parser.add_argument("--root", default=".", help="repository the source paths start from")
    parser.add_argument("--exclusions", required=True, help="reasons for uncovered lines")
    parser.add_argument("--uncovered", help="write every uncovered line with its reason here")
    options = parser.parse_args()

    try:
        counts = read_info(options.info, options.root)
        entries = read_exclusions(options.exclusions)
    except (OSError, ValueError) as error:
        print(f"FAIL coverage report: {error}")
        return 1

    problems = []
    rows = []
    listing = []
    pragmas = []
    for unit in unit_files(options.root):
        try:
            ranges, pragma_problems = read_pragmas(os.path.join(options.root, unit))
        except OSError as error:
            print(f"FAIL coverage report: {error}")
            return 1
        problems += [problem.replace(os.path.join(options.root, unit), unit, 1) for problem in pragma_problems]
        lines = counts.get(unit)

        # Drop the lines that a pragma excludes, in case older data still counts them
        for entry in ranges:
            counted = [line for line in (lines or {}) if entry["first"] <= line <= entry["last"]]
            for line in counted:
                del lines[line]
            pragmas.append((unit, entry, len(counted)))
        if not lines:
            # A file of instances and continuous assignments has no line points
            whole = [entry for entry in entries if entry["file"] == unit and entry["first"] == 0]
            if whole:
                whole[0]["used"] = True
                listing.append(f"{unit}:all {whole[0]['category']} {whole[0]['reason']}")
                rows.append((unit, 0, 0, "not simulated"))
            elif procedural(os.path.join(options.root, unit)):
                problems.append(f"{unit}: no coverage data")
                rows.append((unit, 0, 0, None))
            else:
                rows.append((unit, 0, 0, "structural"))
            continue
        with open(os.path.join(options.root, unit), errors="replace") as handle:
            source = handle.read().splitlines()
        missed = sorted(line for line, count in lines.items() if count == 0)
        unreachable = 0
        for line in missed:
            reasons = [entry for entry in entries
                       if entry["file"] == unit and entry["first"] <= line <= entry["last"]]
            for entry in reasons:
                entry["used"] = True
            text = source[line - 1].strip() if line <= len(source) else ""
            if reasons and reasons[0]["category"] == "unreachable":
                unreachable += 1
            if reasons:
                listing.append(f"{unit}:{line} {reasons[0]['category']} {reasons[0]['reason']} | {text}")
            else:
                listing.append(f"{unit}:{line} NO REASON | {text}")
                problems.append(f"{unit}:{line}: uncovered and not listed ({text})")
        covered = len(lines) - len(missed)
        percent = 100.0 * covered / len(lines)
        reachable = 100.0 * covered / (len(lines) - unreachable) if len(lines) > unreachable else 100.0
        rows.append((unit, len(lines), covered, (percent, reachable)))

    for entry in entries:
        if not entry["used"]:
            problems.append(f"{entry['where']}: {entry['file']}:{entry['first']}-{entry['last']} "
                            f"lists no uncovered line")

    # Print the table of units
    print(f"{'file':36s} {'lines':>6s} {'covered':>8s} {'percent':>8s} {'reachable':>10s}  result")
    below = 0
    total_lines = total_covered = 0
    for unit, found, covered, percent in rows:
        if percent is None:
            print(f"{unit:36s} {'-':>6s} {'-':>8s} {'-':>8s}  no data")
            continue
        if percent == "structural":
            print(f"{unit:36s} {0:6d} {'-':>8s} {'-':>8s}  no procedural lines")
            continue
        if percent == "not simulated":
            print(f"{unit:36s} {'-':>6s} {'-':>8s} {'-':>8s}  not simulated, listed")
            continue
        percent, reachable = percent
        total_lines += found
        total_covered += covered
        result = "met" if percent >= TARGET else "below 90%"
        below += percent < TARGET
        print(f"{unit:36s} {found:6d} {covered:8d} {percent:7.1f}% {reachable:9.1f}%  {result}")
    if total_lines:
        print(f"{'all files':36s} {total_lines:6d} {total_covered:8d} {100.0 * total_covered / total_lines:7.1f}%")

    # List every line range that a pragma takes out of the count
    print(f"{len(pragmas)} ranges excluded by coverage pragmas")
    for unit, entry, counted in pragmas:
        note = f" ({counted} counted lines dropped)" if counted else ""
        print(f"  {unit}:{entry['first']}-{entry['last']} {entry['reason']}{note}")

    if options.uncovered:
        with open(options.uncovered, "w") as handle:
            handle.write("\n".join(listing) + "\n")
        print(f"{len(listing)} uncovered lines listed in {options.uncovered}")

    by_category = {category: sum(1 for line in listing if line.split()[1] == category) for category in CATEGORIES}
    print("uncovered lines by reason: " + ", ".join(f"{name} {count}" for name, count in by_category.items()))
    for problem in problems[:40]:
        print(f"  {problem}")
    if len(problems) > 40:
        print(f"  ... and {len(problems) - 40} more")
    if problems or below:
        print(f"FAIL coverage report: {below} files below {TARGET:.0f}%, {len(problems)} problems")
        return 1
    print(f"PASS coverage report: every file at {TARGET:.0f}% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
