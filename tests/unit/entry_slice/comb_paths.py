#!/usr/bin/env python3
"""Combinational paths through a module"""

import argparse
import json
import sys

# Word-level flop cells of prep, and the prefixes of the gate-level ones of
# techmap. Latches are left out on purpose, so they count as transparent.
WORD_FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$ff"}
GATE_FLOPS = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_DFFSR_", "$_DFFSRE_",
              "$_ALDFF_", "$_ALDFFE_", "$_FF_")
OUTPUT_PINS = {"Y", "Q", "X", "CO"}


def is_flop(kind):
    return kind in WORD_FLOPS or kind.startswith(GATE_FLOPS)


def load(path, name):
    design = json.load(open(path))
    if name not in design.get("modules", {}):
        sys.exit(f"FAIL comb_paths: module {name} not in {path}")
    module = design["modules"][name]
    flop_bits = {}
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        outputs = [pin for pin in cell["connections"]
                   if directions.get(pin, "output" if pin in OUTPUT_PINS else "input") == "output"]
        inputs = [bit for pin, bits in cell["connections"].items() if pin not in outputs
                  for bit in bits if isinstance(bit, int)]
        for pin in outputs:
            for bit in cell["connections"][pin]:
                if not isinstance(bit, int):
                    continue
                if is_flop(cell["type"]):
                    flop_bits[bit] = cell_name
                else:
                    drivers[bit] = (cell["type"], inputs)
    return module, flop_bits, drivers


def cone(bit, flop_bits, drivers, input_bits):
    """Return the inputs and flops that reach bit without passing a flop"""
    inputs, flops, seen, stack = set(), set(), set(), [bit]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in flop_bits:
            flops.add(flop_bits[current])
        elif current in input_bits:
            inputs.add(input_bits[current])
        elif current in drivers:
            stack.extend(drivers[current][1])
    return inputs, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys write_json output")
    parser.add_argument("module")
    parser.add_argument("--registered", nargs="*", default=[],
                        help="outputs whose every bit must be the Q of a flop")
    parser.add_argument("--from-flops", nargs="*", default=[],
                        help="outputs whose logic may read flops and constants only")
    arguments = parser.parse_args()

    module, flop_bits, drivers = load(arguments.netlist, arguments.module)
    ports = module["ports"]
    input_bits = {bit: name for name, port in ports.items() if port["direction"] == "input"
                  for bit in port["bits"] if isinstance(bit, int)}

    failures = 0
    for name in arguments.registered + arguments.from_flops:
        port = ports.get(name)
        if port is None or port["direction"] != "output":
            print(f"  FAIL  {name}: no such output of {arguments.module}")
            failures += 1
            continue
        bits = port["bits"]
        reached, flops = set(), set()
        loose = 0
        for bit in bits:
            if not isinstance(bit, int):
                loose += 1
                continue
            inputs, sources = cone(bit, flop_bits, drivers, input_bits)
            reached |= inputs
            flops |= sources
            if name in arguments.registered and bit not in flop_bits:
                loose += 1
        if reached:
            print(f"  FAIL  {name}: combinational path from {', '.join(sorted(reached))}")
            failures += 1
        elif loose:
            print(f"  FAIL  {name}: {loose} of {len(bits)} bits not the Q of a flop")
            failures += 1
        elif name in arguments.registered:
            print(f"  pass  {name}: {len(bits)} bit{'' if len(bits) == 1 else 's'}, each the Q of a flop")
        else:
            print(f"  pass  {name}: logic reads {len(flops)} flop{'' if len(flops) == 1 else 's'} and no input")

    if failures:
        print(f"FAIL comb_paths: {failures} outputs with a combinational path")
        return 1
    print("PASS comb_paths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
