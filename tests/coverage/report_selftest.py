#!/usr/bin/env python3
"""Coverage report against planted inputs"""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT = os.path.join(HERE, "report.py")

# Ten counted lines, and a pragma range of elaboration-only code
UNIT = """// Planted unit
module planted (input wire clk, output reg [3:0] count);
    // The helper below runs only during elaboration
    // verilator coverage_off
    function integer helper;
        input integer value;
        helper = value + 1;
    endfunction
    // verilator coverage_on
    always @(posedge clk) begin
        count <= count + 1;
        if (count == 4'd3)
            count <= 4'd0;
        if (count == 4'd4)
            count <= 4'd1;
        if (count == 4'd5)
            count <= 4'd2;
        if (count == 4'd6)
            count <= 4'd3;
    end
endmodule
"""


def counts(missed):
    lines = "".join(f"DA:{line},{0 if line in missed else 5}\n" for line in range(10, 20))
    return f"TN:planted\nSF:rtl/planted.v\n{lines}end_of_record\n"


def run(name, source, info, exclusions, expect_pass, expect_text):
    with tempfile.TemporaryDirectory(prefix="coverage_selftest.") as root:
        os.makedirs(os.path.join(root, "rtl", "lib"))
        files = {"rtl/rtl.f": "rtl/planted.v\n", "rtl/lib/asic.f": "", "rtl/lib/ecp5.f": "",
                 "rtl/planted.v": source, "planted.info": info, "exclusions.txt": exclusions}
        for path, text in files.items():
            with open(os.path.join(root, path), "w") as handle:
                handle.write(text)
        result = subprocess.run([sys.executable, REPORT, os.path.join(root, "planted.info"), "--root", root,
                                 "--exclusions", os.path.join(root, "exclusions.txt")],
                                capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = (result.returncode == 0) == expect_pass and expect_text in output
    print(f"{'PASS' if passed else 'FAIL'} report self-test: {name}", flush=True)
    if not passed:
        print(output)
    return passed


def main():
    cases = [
        # Every line covered, the pragma range listed with its reason
        ("pragma range listed", UNIT, counts(set()), "", True,
         "rtl/planted.v:4-9 The helper below runs only during elaboration"),
        # One uncovered line with a reason, 90% exactly
        ("one listed line of ten", UNIT, counts({19}), "rtl/planted.v:19 stimulus a count of six\n", True,
         "PASS coverage report"),
        # Two uncovered lines with reasons, 80%
        ("file below 90%", UNIT, counts({17, 19}), "rtl/planted.v:17-19 stimulus counts of five and six\n", False,
         "1 files below 90%"),
        # Two ranges of one file, each used, 70%
        ("several ranges of one file", UNIT, counts({15, 17, 18}),
         "rtl/planted.v:15 stimulus a count of four\nrtl/planted.v:17-18 stimulus a count of five\n", False,
         "1 files below 90%, 0 problems"),
        # A row without its colon, and a row with an unknown reason
        ("malformed row", UNIT, counts({19}), "rtl/planted.v 19 stimulus a count of six\n", False,
         "exclusions.txt:1: expected 'file:first[-last] category reason'"),
        ("unknown reason", UNIT, counts({19}), "rtl/planted.v:19 untested a count of six\n", False,
         "exclusions.txt:1: expected 'file:first[-last] category reason'"),
        # An uncovered line without a reason
        ("uncovered line not listed", UNIT, counts({19}), "", False, "uncovered and not listed"),
        # The reason comment taken away from the pragma
        ("pragma without a reason", UNIT.replace("    // The helper below runs only during elaboration\n", "\n"),
         counts(set()), "", False, "coverage_off without a reason"),
        # A range that is never closed
        ("pragma range not closed", UNIT.replace("    // verilator coverage_on\n", "\n"), counts(set()), "", False,
         "never closed"),
        # Counted lines inside a range are dropped from the figure and noted
        ("counted line inside a range", UNIT, counts(set()).replace("DA:10,5", "DA:7,0\nDA:10,5"), "", True,
         "(1 counted lines dropped)"),
    ]
    passed = sum(run(*case) for case in cases)
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
