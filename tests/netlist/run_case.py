#!/usr/bin/env python3
"""Run one top-level case on the netlist testbench"""

import argparse
import os
import sys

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


def compare_reference(case, prepared, folder, options):
    """Run the case on the RTL and compare its host responses, records and trace with the netlist's"""
    try:
        binary = run_tb.build_testbench(options.reference, False, options.jobs)
        reference, elapsed, failures = run_tb.simulate(case, prepared, options.reference, binary)
    except (run_tb.CaseError, OSError) as error:
        return [f"RTL reference: {error}"]
    if failures:
        return [f"RTL reference [{options.reference}]: " + "; ".join(failures)]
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
        else:
            run_tb.log(f"  {name}: {len(rtl)} lines, equal on the netlist and the RTL")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name from tests/cases/tb")
    parser.add_argument("--binary", required=True, help="netlist testbench binary")
    parser.add_argument("--build", required=True, help="folder for the case's files")
    parser.add_argument("--wall-limit", type=int, default=run_tb.WALL_LIMIT)
    parser.add_argument("--source", default=run_tb.ROOT, help="tree with the rtl and tb folders")
    parser.add_argument("--reference", choices=["asic", "ecp5"],
                        help="also run the RTL with this library and compare the host responses")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs of the RTL reference")
    options = parser.parse_args()

    # Keep every file of the case in the given folder, and take the sources from the given tree
    run_tb.BUILD = os.path.join(options.build, "tb")
    run_tb.WALL_LIMIT = options.wall_limit
    run_tb.ROOT = os.path.abspath(options.source)
    run_tb.TB = os.path.join(run_tb.ROOT, "tb")
    run_tb.WEIGHT_WORDS = os.path.join(run_tb.ROOT, "data", "classifier", "weights_q12_words.hex")

    case = run_tb.Case(os.path.join(run_tb.CASES, options.case + ".case"))
    skipped = [args for _, args in case.checks if args[0] in PROBE_CHECKS]
    case.checks = [(where, args) for where, args in case.checks if args[0] not in PROBE_CHECKS]
    registers = run_tb.load_regmap(os.path.join(run_tb.ROOT, "rtl", "host", "regmap.csv"))

    # Prepare the script, then run it
    run_tb.log(f"prepare {case.name}")
    prepared = run_tb.prepare_case(case, registers)
    run_tb.log(f"simulate {case.name} on the netlist, log in {prepared['folder']}/netlist/sim.log")
    try:
        folder, elapsed, failures = run_tb.simulate(case, prepared, "netlist", options.binary)
    except Exception as error:
        run_tb.log(f"FAIL {case.name} [netlist]: {error}")
        return 1
    failures += run_tb.run_checks(case, folder, prepared["line_map"], prepared["settings"], prepared["design"])
    for args in skipped:
        run_tb.log(f"  not checked on the netlist: {' '.join(args)}")
    if options.reference and not failures:
        failures += compare_reference(case, prepared, folder, options)
    if failures:
        run_tb.log(f"FAIL {case.name} [netlist] ({elapsed:.0f} s): " + "; ".join(failures))
        return 1
    run_tb.log(f"PASS {case.name} [netlist] ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
