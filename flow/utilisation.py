#!/usr/bin/env python3
"""Per-hierarchy utilisation from a yosys JSON netlist kept unflattened."""

import argparse
import json
import sys

COLUMNS = [
    ("LUT4", ("LUT4",)),
    ("CCU2C", ("CCU2C",)),
    ("FF", ("TRELLIS_FF",)),
    ("EBR", ("DP16KD", "PDPW16KD")),
    ("MULT18", ("MULT18X18D",)),
    ("DPR16X4", ("TRELLIS_DPR16X4",)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--depth", type=int, default=3)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        modules = json.load(handle)["modules"]
    if arguments.top not in modules:
        print("utilisation: top %s not in %s" % (arguments.top, arguments.netlist), file=sys.stderr)
        return 1

    totals = {}

    def module_base(module_type):
        return module_type.split("\\")[1] if module_type.startswith("$paramod") else module_type
    primitives = set(name for _, types in COLUMNS for name in types)

    # Library primitives stay whitebox modules when the netlist is not flattened
    def is_unit(module_type):
        if module_type not in modules or module_base(module_type) in primitives:
            return False
        attributes = modules[module_type].get("attributes", {})
        return "blackbox" not in attributes and "whitebox" not in attributes

    def total(name):
        if name in totals:
            return totals[name]
        counts = dict.fromkeys([label for label, _ in COLUMNS], 0)
        for cell in modules[name].get("cells", {}).values():
            base = module_base(cell["type"])
            if is_unit(cell["type"]):
                for label, value in total(cell["type"]).items():
                    counts[label] += value
                continue
            for label, types in COLUMNS:
                if base in types:
                    counts[label] += 1
        totals[name] = counts
        return counts

    print("%-52s" % "instance (module)" + "".join("%9s" % label for label, _ in COLUMNS))

    def walk(name, path, depth):
        counts = total(name)
        print("%-52s" % ("%s%s (%s)" % ("  " * depth, path, module_base(name)))[:52]
              + "".join("%9d" % counts[label] for label, _ in COLUMNS))
        if depth >= arguments.depth:
            return
        children = [(instance, cell["type"]) for instance, cell in modules[name].get("cells", {}).items()
                    if is_unit(cell["type"])]
        for instance, child in sorted(children):
            if any(total(child).values()):
                walk(child, instance, depth + 1)

    walk(arguments.top, arguments.top, 0)
    return 0


if __name__ == "__main__":
    sys.exit(main())
