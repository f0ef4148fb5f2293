#!/usr/bin/env python3
"""Build settings of detector_top in a hierarchical yosys netlist, against the release header."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"netlist_settings: FAIL {message}")
    sys.exit(1)


def release_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    settings = {}
    for key, name in (("ND", "DETECTOR_ND"), ("RELEASE_MAJOR", "DETECTOR_RELEASE_MAJOR"),
                      ("RELEASE_MINOR", "DETECTOR_RELEASE_MINOR")):
        match = re.search(rf"^`define\s+{name}\s+(\d+)\s*$", text, re.MULTILINE)
        if not match:
            fail(f"{path} has no `define {name}")
        settings[key] = int(match.group(1))
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON written with -noflatten")
    parser.add_argument("--release", default="rtl/top/release.vh")
    arguments = parser.parse_args()

    expected = release_settings(arguments.release)
    try:
        modules = json.load(open(arguments.netlist))["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {arguments.netlist}: {error}")

    # Take the parameters of the one detector_top in the netlist
    tops = [module for name, module in modules.items() if name.split("\\")[-1] == "detector_top"]
    if len(tops) != 1:
        fail(f"{arguments.netlist} holds {len(tops)} detector_top modules, expected one")
    values = {}
    for key in ("ND", "RELEASE_MAJOR", "RELEASE_MINOR", "WEIGHT_BITS"):
        text = tops[0].get("parameter_default_values", {}).get(key)
        if text is None or not re.fullmatch(r"[01]+", text):
            fail(f"detector_top in {arguments.netlist} has no readable parameter {key}")
        values[key] = int(text, 2)

    version = (values["RELEASE_MAJOR"] << 24) | (values["RELEASE_MINOR"] << 16) | (values["WEIGHT_BITS"] << 8) | values["ND"]
    print(f"netlist_settings: detector_top ND {values['ND']}, release {values['RELEASE_MAJOR']}.{values['RELEASE_MINOR']}, "
          f"{values['WEIGHT_BITS']}-bit weights, VERSION 0x{version:08X}")
    wrong = [f"{key} {values[key]} against {expected[key]}" for key in expected if values[key] != expected[key]]
    if wrong:
        fail(f"the netlist differs from {arguments.release}: {', '.join(wrong)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
