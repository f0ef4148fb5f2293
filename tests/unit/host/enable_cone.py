#!/usr/bin/env python3
"""Settings write enables of regs_sdram in the synthesized netlist"""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SETTINGS = ("cfg_fsync_period", "cfg_skew_limit", "cfg_frame_width", "cfg_frame_height")
DECISIONS = ("refused", "settings_locked")
REFUSAL = ("refuse", "refuse_local", "refuse_entry", "locked_now")
COUNTER = "core_quiet"
LOGIC = {"LUT4": ("A", "B", "C", "D"), "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
         "PFUMX": ("ALUT", "BLUT", "C0"), "L6MUX21": ("D0", "D1", "SD")}


def synthesize(source, out):
    netlist = os.path.join(out, "regs_sdram.json")
    # Keep the counter's name, which synthesis otherwise drops, to find its flops
    command = ["yosys", "-q", "-l", os.path.join(out, "synth.log"),
               "-p", f"read_verilog {ROOT}/rtl/lib/ecp5/lib_sync.v {source}",
               "-p", f"hierarchy -top regs_sdram; proc; setattr -set keep 1 w:{COUNTER}",
               "-p", f"synth_ecp5 -nowidelut -top regs_sdram -json {netlist}"]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.join(ROOT, "rtl/host/regs_sdram.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/host/enable_cone"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    print(f"== synthesis of {args.source}")
    try:
        netlist = synthesize(args.source, args.out)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL synthesis: {error}, see {args.out}/synth.log")
        return 1
    with open(netlist) as file:
        module = json.load(file)["modules"]["regs_sdram"]

    # Name every net bit and find its driver
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, set()).add(name.split("[")[0].lstrip("\\"))
    driver = {}
    for cell_name, cell in module["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = cell_name
    cells = module["cells"]
    flops = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}

    def flop_names(cell):
        return set().union(*(names.get(bit, set()) for bit in cell["connections"]["Q"]))

    # Walk back from a pin through the logic to flops and ports, counting LUTs
    def cone(start):
        depth = {bit: 0 for bit in start if isinstance(bit, int)}
        frontier = list(depth)
        logic, sources = set(), set()
        while frontier:
            bit = frontier.pop()
            cell_name = driver.get(bit)
            if cell_name is None or cells[cell_name]["type"] not in LOGIC:
                if cell_name is not None:
                    sources.add(cell_name)
                continue
            logic.add(cell_name)
            cell = cells[cell_name]
            step = 1 if cell["type"] == "LUT4" else 0
            for port in LOGIC[cell["type"]]:
                for source in cell["connections"].get(port, []):
                    if isinstance(source, int) and depth.get(source, -1) < depth[bit] + step:
                        depth[source] = depth[bit] + step
                        frontier.append(source)
        levels = max((depth[bit] for bit in depth if driver.get(bit) not in logic), default=0)
        return logic, sources, levels

    # The LUTs that form the refusal and the lock flop inputs
    decision_luts = set()
    for name, cell in flops.items():
        if flop_names(cell) & set(DECISIONS):
            decision_luts |= {driver[bit] for bit in cell["connections"]["DI"] if driver.get(bit) in cells and
                              cells[driver[bit]]["type"] == "LUT4"}
    if len(decision_luts) < len(DECISIONS):
        print(f"FAIL the flops {', '.join(DECISIONS)} or their input LUTs are not in the netlist")
        return 1
    counter_flops = {name for name, cell in flops.items() if COUNTER in flop_names(cell)}
    if not counter_flops:
        print(f"FAIL no flop of {COUNTER} found in the netlist")
        return 1

    failures = 0
    found = {}
    for name, cell in flops.items():
        setting = [setting for setting in SETTINGS if setting in flop_names(cell)]
        if not setting:
            continue
        setting = setting[0]
        enable = cell["connections"].get("CE", [])
        if not enable or not isinstance(enable[0], int):
            print(f"FAIL {setting}: a flop without an enable pin ({name})")
            failures += 1
            continue
        logic, sources, levels = cone(enable)
        reached = set().union(*(names.get(bit, set()) for cell_name in logic
                                for bit in cells[cell_name]["connections"].get("Z", [])))
        faults = sorted(reached & set(REFUSAL))
        faults += sorted(decision_luts & logic and {"the refusal or lock LUT"})
        faults += sorted(counter_flops & sources and {COUNTER})
        found.setdefault(setting, [0, 0, set()])
        found[setting][0] += 1
        found[setting][1] = max(found[setting][1], levels)
        found[setting][2] |= set(faults)

    for setting in SETTINGS:
        if setting not in found:
            print(f"FAIL no flop of {setting} found in the netlist")
            failures += 1
            continue
        count, levels, faults = found[setting]
        if faults:
            print(f"FAIL {setting}: {count} flops, enable through {', '.join(sorted(faults))}, {levels} LUT levels")
            failures += 1
        else:
            print(f"  ok  {setting}: {count} flops, enable apart from the refusal and {COUNTER}, {levels} LUT levels")

    if failures:
        print(f"FAIL {failures} settings take their enable through the refusal or the hold counter")
        return 1
    print("PASS every lockable setting has its enable apart from the refusal and the hold counter")
    return 0


if __name__ == "__main__":
    sys.exit(main())
