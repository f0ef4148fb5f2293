#!/usr/bin/env python3
"""Critical path of one clock from a nextpnr --report JSON file, one line per cell."""

import argparse
import json
import re
import sys


def short(cell):
    # Drop the mapping suffixes that yosys appends to LUT and FF names
    return re.sub(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_COMB)_.*$", "", cell)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("clock")
    parser.add_argument("--netlist", help="packed netlist, to name the source lines of the end flops")
    arguments = parser.parse_args()

    # Flattened registers of arrays lose their names, so give their source lines instead
    sources = {}
    if arguments.netlist:
        with open(arguments.netlist) as handle:
            netlist = json.load(handle)
        for module in netlist["modules"].values():
            for name, cell in module.get("cells", {}).items():
                text = cell.get("attributes", {}).get("src", "")
                sources[name] = ",".join(part for part in text.split("|") if "share/yosys" not in part)

    with open(arguments.report) as handle:
        report = json.load(handle)
    edge = "posedge " + arguments.clock
    paths = [path for path in report["critical_paths"] if path["from"] == edge and path["to"] == edge]
    if not paths:
        print("ooc_path: no path of %s in %s" % (arguments.clock, arguments.report), file=sys.stderr)
        return 1

    achieved = report["fmax"][arguments.clock]["achieved"]
    print("%s: %.2f MHz" % (arguments.clock, achieved))
    total = 0.0
    logic = 0.0
    levels = 0
    for step in paths[0]["path"]:
        total += step["delay"]
        if step["type"] == "routing":
            continue
        # Count a carry chain as one level and list only where it is entered
        if step["type"] == "logic" and step["to"]["port"] == "FCO" and step["from"]["port"] != "A0" \
                and step["from"]["port"] != "A1" and step["from"]["port"] != "B0" and step["from"]["port"] != "B1":
            continue
        if step["type"] == "logic":
            levels += 1
        logic += step["delay"]
        print("  %6.2f %6.2f  %-9s %s.%s" % (total, step["delay"], step["type"],
                                            short(step["to"]["cell"]), step["to"]["port"]))
    print("  %.2f ns, %.2f ns logic, %d logic levels" % (total, logic, levels))
    if arguments.netlist:
        steps = paths[0]["path"]
        for label, cell in (("from", steps[0]["from"]["cell"]), ("to", steps[-1]["to"]["cell"])):
            if cell not in sources:
                print("ooc_path: cell %s not in %s" % (cell, arguments.netlist), file=sys.stderr)
                return 1
            print("  %-4s %s" % (label, re.sub(r"^.*?/rtl/", "rtl/", sources[cell]) or "no source line"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
