#!/usr/bin/env python3
"""Library cell tests: RAM, divider and DDR testbenches on both file lists."""

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests"))
from run_unit import Pool  # noqa: E402
BUILD = os.path.join(ROOT, "build", "platform", "unit")
TESTS = os.path.join(ROOT, "tests", "unit", "lib")

# Width, depth, address width, with init file
RAM_CONFIGS = [
    (16, 2048, 11, True),
    (36, 1024, 10, True),
    (32, 512, 9, True),
    (12, 4096, 12, True),
    (9, 5000, 13, True),
    (72, 256, 8, True),
    (1, 16384, 14, True),
    (8, 64, 6, True),
    (6, 100, 7, False),
]


def file_list(name):
    lists = {"asic": ["rtl/lib/asic.f"], "ecp5": ["rtl/lib/ecp5.f", "rtl/lib/ecp5_sim.f"]}[name]
    files = []
    for path in lists:
        with open(os.path.join(ROOT, path)) as handle:
            files += [line.strip() for line in handle if line.strip()]
    return [os.path.join(ROOT, f) for f in files]


def write_init(width, depth):
    path = os.path.join(BUILD, "init_%dx%d.hex" % (width, depth))
    generator = random.Random(width * 100003 + depth)
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for _ in range(depth):
            handle.write("%0*x\n" % (digits, generator.getrandbits(width)))
    return path


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        return result.returncode, handle.read()


def verdict(returncode, text):
    return returncode == 0 and re.search(r"^PASS$", text, re.M) is not None \
        and re.search(r"^FAIL", text, re.M) is None


def verilator_case(name, top, source, files, parameters):
    work = os.path.join(BUILD, name)
    shutil.rmtree(work, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-CFLAGS", "-O2", "-Mdir", work, "-o", top,
               "--top-module", top] + files + [source]
    command += ["-G%s=%s" % item for item in parameters.items()]
    code, text = run(command, work + ".build.log")
    if code != 0:
        return False, "build failed, see %s.build.log" % work
    code, text = run([os.path.join(work, top)], work + ".log")
    return verdict(code, text), text


def icarus_case(name, top, source, files, parameters):
    work = os.path.join(BUILD, name)
    command = ["iverilog", "-g2012", "-o", work + ".vvp", "-s", top] + files + [source]
    command += ["-P%s.%s=%s" % (top, key, value) for key, value in parameters.items()]
    code, text = run(command, work + ".build.log")
    if code != 0:
        return False, "build failed, see %s.build.log" % work
    code, text = run(["vvp", "-n", work + ".vvp"], work + ".log")
    return verdict(code, text), text


def ram_cases(lists, ram_source):
    cases = []
    for width, depth, address_width, with_init in RAM_CONFIGS:
        parameters = {"WIDTH": width, "DEPTH": depth, "ADDR_WIDTH": address_width}
        if with_init:
            init = os.path.relpath(write_init(width, depth), ROOT)
            parameters["INIT_FILE"] = '"%s"' % init
        for list_name in lists:
            label = "ram_%dx%d_%s" % (width, depth, list_name)
            cases.append((label, verilator_case, "ram_tb", ram_source,
                          file_list(list_name), dict(parameters)))
            four_state = dict(parameters, FOUR_STATE=1, COLLISION_X=int(list_name == "asic"))
            cases.append((label + "_iv", icarus_case, "ram_tb", ram_source,
                          file_list(list_name), four_state))
    return cases


def run_cases(cases, jobs):
    # Take one slot per case, from the pool of a calling runner if there is one
    slots = Pool(jobs)

    def run_case(function, *arguments):
        if not slots.take():
            return False, "the job pool closed"
        try:
            return function(*arguments)
        finally:
            slots.give()

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(cases))) as pool:
        futures = {pool.submit(run_case, function, label, top, source, files, parameters): label
                   for label, function, top, source, files, parameters in cases}
        for future in concurrent.futures.as_completed(futures):
            label = futures[future]
            passed, text = future.result()
            results[label] = (passed, text)
            print("%-28s %s" % (label, "pass" if passed else "FAIL"), flush=True)
    return results


def divider_traces(results):
    traces = {}
    for label, (passed, text) in results.items():
        if label.startswith("div2_"):
            traces[label] = [line for line in text.splitlines() if line.startswith("trace ")]
    reference = traces.get("div2_asic")
    if not reference:
        return False
    return all(trace == reference for trace in traces.values())


def self_test(jobs):
    # Plant a zero-latency read in a copy of the ASIC RAM and expect a failure
    print("self-test: zero-latency read planted in the ASIC RAM model", flush=True)
    planted = os.path.join(BUILD, "planted")
    os.makedirs(planted, exist_ok=True)
    with open(os.path.join(ROOT, "rtl/lib/asic/lib_ram_1r1w.v")) as handle:
        text = handle.read()
    broken = text.replace(": rd_data_q;", ": memory[rd_addr];")
    if broken == text:
        print("self-test: could not plant the fault")
        return False
    path = os.path.join(planted, "lib_ram_1r1w.v")
    with open(path, "w") as handle:
        handle.write(broken)
    files = [f if not f.endswith("asic/lib_ram_1r1w.v") else path for f in file_list("asic")]
    parameters = {"WIDTH": 16, "DEPTH": 2048, "ADDR_WIDTH": 11}
    passed, _ = verilator_case("planted_ram", "ram_tb", os.path.join(TESTS, "ram_tb.v"),
                               files, parameters)
    print("self-test: planted fault %s" % ("missed" if passed else "caught"), flush=True)
    caught = not passed

    # Plant a swapped bit pair and a reset that sets, each in a copy of an ASIC DDR cell
    for cell, old, new, text in (
            ("lib_ddr_in", "q_rise <= rise_sample;\n            q_fall <= fall_sample;",
             "q_rise <= fall_sample;\n            q_fall <= rise_sample;", "swapped bit pair"),
            ("lib_ddr_out", "rise_hold <= 1'b0;", "rise_hold <= 1'b1;", "output cell reset to 1")):
        print("self-test: %s planted in the ASIC %s" % (text, cell), flush=True)
        source = "rtl/lib/asic/%s.v" % cell
        with open(os.path.join(ROOT, source)) as handle:
            text_in = handle.read()
        broken = text_in.replace(old, new)
        if broken == text_in:
            print("self-test: could not plant the fault")
            return False
        path = os.path.join(planted, cell + ".v")
        with open(path, "w") as handle:
            handle.write(broken)
        files = [f if not f.endswith(source) else path for f in file_list("asic")]
        passed, _ = verilator_case("planted_" + cell, "ddr_tb", os.path.join(TESTS, "ddr_tb.v"), files, {})
        print("self-test: planted fault %s" % ("missed" if passed else "caught"), flush=True)
        caught = caught and not passed
    return caught


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--lists", default="asic,ecp5")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.jobs < 1:
        print("--jobs %d is not a positive count" % arguments.jobs)
        print("0 passed, 1 failed")
        return 1
    os.makedirs(BUILD, exist_ok=True)

    if arguments.self_test:
        caught = self_test(arguments.jobs)
        print("%d passed, %d failed" % (int(caught), int(not caught)))
        return 0 if caught else 1

    lists = arguments.lists.split(",")
    cases = ram_cases(lists, os.path.join(TESTS, "ram_tb.v"))
    for list_name in lists:
        for function, suffix in ((verilator_case, ""), (icarus_case, "_iv")):
            cases.append(("div2_%s%s" % (list_name, suffix), function, "div2_tb",
                          os.path.join(TESTS, "div2_tb.v"), file_list(list_name), {}))
            cases.append(("ddr_%s%s" % (list_name, suffix), function, "ddr_tb",
                          os.path.join(TESTS, "ddr_tb.v"), file_list(list_name), {}))

    print("running %d library cases" % len(cases), flush=True)
    results = run_cases(cases, arguments.jobs)
    passed = sum(1 for ok, _ in results.values() if ok)
    failed = len(results) - passed

    traces_equal = divider_traces(results)
    print("%-28s %s" % ("div2 traces equal", "pass" if traces_equal else "FAIL"))
    passed += int(traces_equal)
    failed += int(not traces_equal)

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
