#!/usr/bin/env python3
"""Planted-fault tool against planted tables"""

import csv
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COPIED = ("tools/mutate.py", "tests/run_unit.py", "constraints/detector.lpf")
FIELDS = ["id", "file", "line", "operator", "original", "check", "status"]
ORIGINAL = 'LOCATE COMP "usb_txe_n" SITE "AD26"; # bank 4'
INSERTED = ["# planted comment line\n"] * 4

# Stand-in constraint check that fails on any change to a statement
# The real check compares the whole file with the pin planner's output, so it
# would also fail on the comment lines that move the drawn line.
STANDIN = """import sys
def statements(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if line.strip() and not line.lstrip().startswith("#")]
if statements("constraints/detector.lpf") != statements("constraints/drawn.lpf"):
    print("FAIL standin: constraints/detector.lpf differs from the drawn file")
    sys.exit(1)
print("standin: constraints/detector.lpf matches the drawn file")
"""


def run(name, edit, expect_pass, expect_texts, refuse_text=None):
    with tempfile.TemporaryDirectory(prefix="mutate_selftest.") as root:
        for path in COPIED:
            os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, path), os.path.join(root, path))

        os.makedirs(os.path.join(root, "flow"))
        with open(os.path.join(root, "flow", "check_constraints.py"), "w") as handle:
            handle.write(STANDIN)

        # Draw the row on the committed constraints, then edit them
        constraints = os.path.join(root, "constraints", "detector.lpf")
        shutil.copy(constraints, os.path.join(root, "constraints", "drawn.lpf"))
        with open(constraints) as handle:
            lines = handle.readlines()
        drawn = [line.strip() for line in lines].index(ORIGINAL)
        with open(constraints, "w") as handle:
            handle.writelines(edit(lines, drawn))
        os.makedirs(os.path.join(root, "tests", "mutants"))
        with open(os.path.join(root, "tests", "mutants", "table.csv"), "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS)
            writer.writeheader()
            writer.writerow({"id": "M001", "file": "constraints/detector.lpf", "line": drawn + 1,
                             "operator": "site_shift", "original": ORIGINAL, "check": "constraints",
                             "status": "active"})

        # Give each case a one-job pool of its own, because its checks take under a second
        environment = {key: value for key, value in os.environ.items() if key != "JOBS_FD"}
        result = subprocess.run([sys.executable, os.path.join(root, "tools", "mutate.py"), "run", "--jobs", "1"],
                                capture_output=True, text=True, env=environment, timeout=300)
    output = (result.stdout + result.stderr).replace(root, "<root>")
    moved = drawn + 1 + len(INSERTED)
    passed = ((result.returncode == 0) == expect_pass
              and all(text.format(moved=moved) in output for text in expect_texts)
              and (refuse_text is None or refuse_text not in output))
    print(f"{'PASS' if passed else 'FAIL'} mutate self-test: {name}", flush=True)
    if passed:
        print("".join(f"  {line}\n" for line in output.splitlines() if line.startswith("mutate: M001")), end="")
    else:
        print(output)
    return passed


def main():
    cases = [
        ("line in place", lambda lines, drawn: lines, True, ["M001 caught"], "moved"),
        ("line moved down by four", lambda lines, drawn: INSERTED + lines, True,
         ["moved to line {moved}", "M001 caught"]),
        ("text gone", lambda lines, drawn: lines[:drawn] + lines[drawn + 1:], False, ["M001 FAIL", "is gone"],
         "running"),
        ("text moved and found twice", lambda lines, drawn: INSERTED + lines + [lines[drawn]], False,
         ["M001 FAIL", "its text is at lines {moved}, "], "running"),
    ]
    passed = sum(run(*case) for case in cases)
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
