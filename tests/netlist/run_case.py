#!/usr/bin/env python3
"""Run one top-level case on the netlist testbench"""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

import run_tb  # noqa: E402

# Checks that read the stream and access probes, which a flat netlist does not have
PROBE_CHECKS = ("first_access",)


def responses(folder):
    """Line, kind, status and data of every host response"""
    with open(os.path.join(folder, "host.log")) as handle:
        return [line.split()[1:] for line in handle if len(line.split()) == 5]


def lines_of(folder, name):
    """Lines of a host output file, without the time at which the host read them"""
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [line.split()[-1] for line in handle if line.strip()]


def first_difference(rtl, netlist, name):
    """Index and both lines of the first entry that differs, or of the first one missing on either side"""
    for index in range(max(len(rtl), len(netlist))):
        a = rtl[index] if index < len(rtl) else "none"
        b = netlist[index] if index < len(netlist) else "none"
        if a != b:
            text = f"{name} line {index + 1}: RTL {a}, netlist {b}"
            if name == "records.hex":
                for side, value in (("RTL", a), ("netlist", b)):
                    if value != "none":
                        text += f" | {side} {run_tb.describe(int(value, 16))}"
            return text
    return None


def compare_reference(case, prepared, folder, options):
    """Run the case on the RTL and compare its host responses, records, trace and pair starts with the netlist's"""
    try:
        binary = run_tb.build_testbench(options.reference, False, options.jobs)
        reference, elapsed, failures = run_tb.simulate(case, prepared, options.reference, binary)
    except (run_tb.CaseError, OSError, subprocess.TimeoutExpired) as error:
        return [f"RTL reference: {error}"]
    if failures:
        return [f"RTL reference [{options.reference}]: " + "; ".join(failures)]
    if not os.path.exists(os.path.join(folder, "host.log")):
        return ["the netlist run wrote no host.log"]
    wanted, got = responses(reference), responses(folder)
    differences = [(index, a, b) for index, (a, b) in enumerate(zip(wanted, got)) if a != b]
    run_tb.log(f"  RTL reference [{options.reference}] passed in {elapsed:.0f} s, {len(wanted)} responses, "
               f"{len(differences)} differ from the netlist")
    failures = []
    if len(wanted) != len(got):
        failures.append(f"{len(got)} responses on the netlist, {len(wanted)} on the RTL")
    if differences:
        index, a, b = differences[0]
        failures.append(f"{len(differences)} responses differ from the RTL, first at script line {a[0]}: "
                        f"RTL {' '.join(a[1:])}, netlist {' '.join(b[1:])}")

    # Compare the detection records and the trace entries read by the host
    # The read times can differ by host clocks when earlier traffic differs, so only the entries count.
    for name in ("records.hex", "trace.txt"):
        rtl, netlist = lines_of(reference, name), lines_of(folder, name)
        if rtl is None and netlist is None:
            continue
        if rtl != netlist:
            failures.append(f"{name}: {len(netlist or [])} lines on the netlist, {len(rtl or [])} on the RTL, "
                            "not equal")
            run_tb.log("  " + first_difference(rtl or [], netlist or [], name))
        else:
            run_tb.log(f"  {name}: {len(rtl)} lines, equal on the netlist and the RTL")
    return failures + compare_pair_starts(reference, folder)


def compare_pair_starts(reference, folder):
    """Compare the pair starts in the core with their times, which do not depend on the host"""
    rtl, netlist = ([(start["time"], start["sequence"], start["empty"], start["lost"])
                     for start in run_tb.read_pair_starts(side)] for side in (reference, folder))
    if rtl == netlist:
        run_tb.log(f"  pair starts: {len(rtl)}, equal in time and attributes on the netlist and the RTL")
        return []
    index = next(index for index in range(max(len(rtl), len(netlist)))
                 if index >= min(len(rtl), len(netlist)) or rtl[index] != netlist[index])
    run_tb.log(f"  pair start {index + 1}: RTL {rtl[index] if index < len(rtl) else 'none'}, "
               f"netlist {netlist[index] if index < len(netlist) else 'none'}")
    return [f"pair starts: {len(netlist)} on the netlist, {len(rtl)} on the RTL, not equal"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", help="case name from tests/cases/tb, several with --setup")
    parser.add_argument("--setup", action="store_true",
                        help="only build the RTL reference and render the scenes of the cases, ahead of parallel runs")
    parser.add_argument("--binary", required=True, help="netlist testbench binary")
    parser.add_argument("--build", required=True, help="folder for the case's files")
    parser.add_argument("--wall-limit", type=int, default=run_tb.WALL_LIMIT)
    parser.add_argument("--source", default=run_tb.ROOT, help="tree with the rtl and tb folders")
    parser.add_argument("--reference", choices=["asic", "ecp5"],
                        help="also run the RTL with this library and compare the host responses")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs of the RTL reference")
    parser.add_argument("--initial", choices=["random", "zero", "ones"], default="random",
                        help="start value of storage without a reset, on the netlist and the RTL")
    options = parser.parse_args()

    # Keep every file of the case in the given folder, and take the sources from the given tree
    run_tb.BUILD = os.path.join(os.path.abspath(options.build), "tb")
    run_tb.WALL_LIMIT = options.wall_limit
    run_tb.INITIAL_STATE = {"zero": 0, "ones": 1, "random": 2}[options.initial]
    run_tb.ROOT = os.path.abspath(options.source)
    run_tb.TB = os.path.join(run_tb.ROOT, "tb")
    run_tb.WEIGHT_WORDS = os.path.join(run_tb.ROOT, "data", "classifier", "weights_q12_words.hex")

    # Build and render once, because parallel runs would each write the same files
    if options.setup:
        try:
            if options.reference:
                run_tb.build_testbench(options.reference, False, options.jobs)
            for name in options.cases:
                run_tb.prepare_scene(run_tb.Case(os.path.join(run_tb.CASES, name + ".case")))
        except (run_tb.CaseError, OSError) as error:
            run_tb.log(f"FAIL netlist setup: {error}")
            return 1
        return 0
    if len(options.cases) != 1:
        parser.error("give one case, or several with --setup")

    case = run_tb.Case(os.path.join(run_tb.CASES, options.cases[0] + ".case"))
    skipped = [args for _, args in case.checks if args[0] in PROBE_CHECKS]
    case.checks = [(where, args) for where, args in case.checks if args[0] not in PROBE_CHECKS]
    registers = run_tb.load_regmap(os.path.join(run_tb.ROOT, "rtl", "host", "regmap.csv"))

    # Prepare the script, then run it
    run_tb.log(f"prepare {case.name}")
    prepared = run_tb.prepare_case(case, registers)
    run_tb.log(f"simulate {case.name} on the netlist, log in {prepared['folder']}/netlist/sim.log")

    # Keep the netlist running past a record that differs from the model, so that every record is compared
    run_tb.EXTRA_PLUSARGS = ["+keep_going"]
    folder = os.path.join(prepared["folder"], "netlist")
    started = time.time()
    try:
        folder, elapsed, failures = run_tb.simulate(case, prepared, "netlist", options.binary)
        failures += run_tb.run_checks(case, folder, prepared["line_map"], prepared["settings"], prepared["design"])
    except subprocess.TimeoutExpired as error:
        elapsed = time.time() - started
        failures = [f"stopped by the wall-clock limit of {error.timeout:.0f} s"]
    except (run_tb.CaseError, OSError) as error:
        run_tb.log(f"FAIL {case.name} [netlist]: {error}")
        return 1
    run_tb.EXTRA_PLUSARGS = []
    for failure in failures:
        run_tb.log(f"  netlist: {failure}")
    for args in skipped:
        run_tb.log(f"  not checked on the netlist: {' '.join(args)}")

    # Compare with the RTL even after a failure, to show where the two part
    if options.reference:
        failures += compare_reference(case, prepared, folder, options)
    if failures:
        run_tb.log(f"FAIL {case.name} [netlist] ({elapsed:.0f} s): " + "; ".join(failures))
        return 1
    run_tb.log(f"PASS {case.name} [netlist] ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
