#!/usr/bin/env python3
"""Constraint check of the committed LPF"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402

LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', re.IGNORECASE)
NET_FREQUENCY = re.compile(r'^FREQUENCY\s+NET\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;', re.IGNORECASE)


def parse(path):
    sites, buffers, clocks, net_clocks, errors = {}, {}, {}, {}, []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            for pattern, table in ((LOCATE, sites), (IOBUF, buffers), (FREQUENCY, clocks),
                                   (NET_FREQUENCY, net_clocks)):
                match = pattern.match(line)
                if match:
                    if match.group(1) in table:
                        errors.append("line %d: %s given twice" % (number, match.group(1)))
                    table[match.group(1)] = match.group(2)
                    break
            else:
                errors.append("line %d: not understood: %s" % (number, line))
    return sites, buffers, clocks, net_clocks, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf")
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", pinplan.DEFAULT_DB))
    arguments = parser.parse_args()

    print("check_constraints: reading %s" % arguments.lpf)
    sites, buffers, clocks, net_clocks, errors = parse(arguments.lpf)
    pins = pinplan.load_pins(arguments.database)

    # Rebuild the plan rows from the file and apply the pin-plan rules
    plan = pinplan.Plan(pins)
    for port, site in sites.items():
        settings = buffers.get(port)
        if settings is None:
            errors.append("%s: no IOBUF" % port)
            continue
        match = re.search(r"IO_TYPE=(\w+)", settings)
        io_type = match.group(1) if match else ""
        if io_type not in pinplan.IO_VCCIO:
            errors.append("%s: IO_TYPE %r is not one of %s" % (port, io_type, sorted(pinplan.IO_VCCIO)))
            continue
        partner = pins[site]["partner"] if io_type == "LVDS" and site in pins else ""
        plan.rows.append({"port": port, "site": site, "io_type": io_type, "partner": partner or "",
                          "settings": settings})
    for port in buffers:
        if port not in sites:
            errors.append("%s: IOBUF without LOCATE" % port)
    try:
        pinplan.check(plan)
    except pinplan.PlanError as error:
        errors += str(error).splitlines()

    # Check every clock input against the specification's frequencies
    for port, frequency in pinplan.CLOCKS_MHZ.items():
        if port not in clocks:
            errors.append("%s: no FREQUENCY constraint" % port)
        elif abs(float(clocks[port]) - frequency) > 1e-6:
            errors.append("%s: FREQUENCY %s MHz, expected %g" % (port, clocks[port], frequency))
    for port in clocks:
        if port not in pinplan.CLOCKS_MHZ:
            errors.append("%s: FREQUENCY on a port that is not a clock input" % port)

    # Check the sensor PLL outputs, which nextpnr cannot derive
    for net, frequency in pinplan.NET_CLOCKS_MHZ.items():
        if net not in net_clocks:
            errors.append("%s: no FREQUENCY NET constraint" % net)
        elif abs(float(net_clocks[net]) - frequency) > 1e-6:
            errors.append("%s: FREQUENCY NET %s MHz, expected %g" % (net, net_clocks[net], frequency))
    for net in net_clocks:
        if net not in pinplan.NET_CLOCKS_MHZ:
            errors.append("%s: FREQUENCY NET on a net that is not a sensor PLL output" % net)

    # Compare with what the generator writes today
    regenerated = pinplan.lpf_text(_regenerate(pins))
    with open(arguments.lpf) as handle:
        if handle.read() != regenerated:
            errors.append("the LPF differs from the output of flow/pinplan.py")

    if errors:
        print("check_constraints: FAILED")
        for error in errors:
            print("  " + error)
        return 1
    print("check_constraints: %d ports, %d clocks, %d clock nets, all rules hold" % (len(sites), len(clocks), len(net_clocks)))
    return 0


def _regenerate(pins):
    plan = pinplan.build_plan(pins)
    pinplan.check(plan)
    return plan


if __name__ == "__main__":
    sys.exit(main())
