#!/usr/bin/env python3
"""Pin and bank plan for detector_fpga on the LFE5U-85F CABGA554.

Reads the package pins and banks from the Trellis database, places every
top-level port by rule, checks the result, and writes constraints/detector.lpf
and doc/pinplan.csv. Any broken rule stops the script with a non-zero exit.
"""

import argparse
import csv
import io
import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DEFAULT_DB = "/usr/local/share/trellis/database"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Bank voltages and sides from the architecture, section Pins and banks
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
IO_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}

CLOCKS_MHZ = {
    "osc_25m": 25.0,
    "sen_l_clk_p": 111.375,
    "sen_r_clk_p": 111.375,
    "usb_clkout": 60.0,
}

# Sensor PLL outputs, which nextpnr cannot derive with USERCLOCK feedback
NET_CLOCKS_MHZ = {
    "u_detector.clk_cap_l": 111.375,
    "u_detector.clk_cap_r": 111.375,
    "u_detector.clk_sen_l": 74.25,
    "u_detector.clk_sen_r": 74.25,
}


class PlanError(Exception):
    pass


def bus(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


def load_pins(database):
    path = os.path.join(database, "ECP5", DEVICE, "iodb.json")
    try:
        with open(path) as handle:
            iodb = json.load(handle)
    except OSError as error:
        raise PlanError("cannot read %s: %s" % (path, error))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for site, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError("package pin %s has no PIO metadata" % site)
        meta = metadata[key]
        pins[site] = {
            "site": site,
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "bank": meta["bank"],
            "function": meta.get("function", ""),
        }
    by_location = {(p["row"], p["col"], p["pio"]): p for p in pins.values()}
    for pin in pins.values():
        partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[pin["pio"]]
        other = by_location.get((pin["row"], pin["col"], partner))
        pin["partner"] = other["site"] if other else None
    return pins


def along(pin):
    return pin["col"] if BANK_SIDE[pin["bank"]] in ("top", "bottom") else pin["row"]


def function_pin(pins, function):
    found = [p for p in pins.values() if p["function"] == function]
    if len(found) != 1:
        raise PlanError("function %s found on %d pins" % (function, len(found)))
    return found[0]


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.used = {}
        self.rows = []

    def free(self, site):
        return site not in self.used

    def take(self, port, site, io_type, partner=None, settings=""):
        for taken in (site, partner):
            if taken is not None and taken in self.used:
                raise PlanError("%s: site %s already holds %s" % (port, taken, self.used[taken]))
        self.used[site] = port
        if partner:
            self.used[partner] = port + " (N)"
        self.rows.append({"port": port, "site": site, "io_type": io_type,
                          "partner": partner or "", "settings": settings})

    def candidates(self, banks, toward=None):
        chosen = [p for p in self.pins.values() if p["bank"] in banks and self.free(p["site"])]
        if toward is None:
            return sorted(chosen, key=lambda p: (along(p), p["pio"]))
        return sorted(chosen, key=lambda p: (abs(along(p) - along(toward)), along(p), p["pio"]))


def place_sensor(plan, prefix, clock_function, data_banks, single_banks):
    clock = function_pin(plan.pins, clock_function)
    plan.take(prefix + "clk_p", clock["site"], "LVDS", clock["partner"], "DIFFRESISTOR=100")

    # Data lanes on A/B pairs nearest the clock pair
    pairs = [p for p in plan.candidates(data_banks, clock)
             if p["pio"] == "A" and p["partner"] and plan.free(p["partner"])]
    if len(pairs) < 4:
        raise PlanError("%s: only %d free A/B pairs in banks %s" % (prefix, len(pairs), data_banks))
    for lane in range(4):
        pin = pairs[lane]
        plan.take("%sdata_p[%d]" % (prefix, lane), pin["site"], "LVDS", pin["partner"], "DIFFRESISTOR=100")

    # Control pins on C/D pads first, so no A/B pair is split
    singles = sorted(plan.candidates(single_banks, clock), key=lambda p: p["pio"] in "AB")
    ports = [(prefix + "scl", "PULLMODE=UP"), (prefix + "sda", "PULLMODE=UP"),
             (prefix + "reset_n", ""), (prefix + "fsync", "")]
    if len(singles) < len(ports):
        raise PlanError("%s: not enough single pins" % prefix)
    for (port, settings), pin in zip(ports, singles):
        plan.take(port, pin["site"], "LVCMOS25", None, settings)


def build_plan(pins):
    plan = Plan(pins)

    # Sensors on the left and right sides
    place_sensor(plan, "sen_l_", "LLC_GPLL0T_IN", [6], [6, 7])
    place_sensor(plan, "sen_r_", "LRC_GPLL0T_IN", [3], [3, 2])

    # Oscillator on the upper-left PLL input of bank 0
    oscillator = function_pin(pins, "ULC_GPLL1T_IN")
    plan.take("osc_25m", oscillator["site"], "LVCMOS33")

    # SDRAM along the top edge, then the button and LEDs
    fast = "DRIVE=8 SLEWRATE=FAST"
    sdram = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
             + bus("sdram_ba", 2) + bus("sdram_addr", 13) + bus("sdram_dqm", 4) + bus("sdram_dq", 32))
    housekeeping = [("button_reset_n", "PULLMODE=UP")] + [(name, "DRIVE=4 SLEWRATE=SLOW") for name in bus("led", 4)]
    top = plan.candidates([0, 1])
    needed = len(sdram) + len(housekeeping)
    if len(top) < needed:
        raise PlanError("top banks have %d free pins for %d ports" % (len(top), needed))
    for port, pin in zip(sdram, top):
        plan.take(port, pin["site"], "LVCMOS33", None, fast)
    for (port, settings), pin in zip(housekeeping, top[len(sdram):]):
        plan.take(port, pin["site"], "LVCMOS33", None, settings)

    # Host FIFO fills bank 4
    host = ([("usb_clkout", "")] + [(name, fast) for name in bus("usb_data", 8)]
            + [("usb_rxf_n", ""), ("usb_txe_n", ""), ("usb_rd_n", fast), ("usb_wr_n", fast), ("usb_oe_n", fast)])
    bottom = plan.candidates([4])
    if len(bottom) < len(host):
        raise PlanError("bank 4 has %d free pins for %d host ports" % (len(bottom), len(host)))
    for (port, settings), pin in zip(host, bottom):
        plan.take(port, pin["site"], "LVCMOS33", None, settings)

    # Send-immediate and host reset on data pins that SPI configuration leaves free
    plan.take("usb_siwu_n", function_pin(pins, "D7/IO7")["site"], "LVCMOS33", None, "DRIVE=4 SLEWRATE=SLOW")
    plan.take("usb_reset_n", function_pin(pins, "D6/IO6")["site"], "LVCMOS33", None, "PULLMODE=UP")
    return plan


def expected_ports():
    ports = []
    for side in ("l", "r"):
        prefix = "sen_%s_" % side
        ports += [prefix + "clk_p"] + bus(prefix + "data_p", 4)
        ports += [prefix + name for name in ("scl", "sda", "reset_n", "fsync")]
    ports += ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
    ports += bus("sdram_ba", 2) + bus("sdram_addr", 13) + bus("sdram_dqm", 4) + bus("sdram_dq", 32)
    ports += ["usb_clkout"] + bus("usb_data", 8) + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"]
    ports += ["usb_siwu_n", "usb_reset_n", "osc_25m", "button_reset_n"] + bus("led", 4)
    return ports


# Bank of every port group, from the architecture
def required_banks(port):
    if port.startswith("sen_l_clk"):
        return {6}
    if port.startswith("sen_r_clk"):
        return {3}
    if port.startswith("sen_l_"):
        return {6, 7}
    if port.startswith("sen_r_"):
        return {2, 3}
    if port.startswith("sdram_") or port in ("osc_25m", "button_reset_n") or port.startswith("led["):
        return {0, 1}
    if port in ("usb_siwu_n", "usb_reset_n"):
        return {8}
    if port.startswith("usb_"):
        return {4}
    raise PlanError("no bank rule for port %s" % port)


def check(plan):
    pins = plan.pins
    errors = []
    placed = [row["port"] for row in plan.rows]
    for port in expected_ports():
        if placed.count(port) != 1:
            errors.append("%s placed %d times" % (port, placed.count(port)))
    for port in placed:
        if port not in expected_ports():
            errors.append("%s is not a top-level port" % port)

    sites = []
    for row in plan.rows:
        pin = pins.get(row["site"])
        if pin is None:
            errors.append("%s: site %s is not a %s pin" % (row["port"], row["site"], PACKAGE))
            continue
        sites += [row["site"]] + ([row["partner"]] if row["partner"] else [])
        bank = pin["bank"]
        if bank not in required_banks(row["port"]):
            errors.append("%s: bank %d, expected %s" % (row["port"], bank, sorted(required_banks(row["port"]))))
        if IO_VCCIO[row["io_type"]] != BANK_VCCIO[bank]:
            errors.append("%s: %s in bank %d at %.1f V" % (row["port"], row["io_type"], bank, BANK_VCCIO[bank]))
        if row["io_type"] == "LVDS":
            # nextpnr takes a differential input with its P side on PIOA or PIOC
            if pin["pio"] not in ("A", "C") or row["partner"] != pin["partner"]:
                errors.append("%s: %s/%s is not a true pair" % (row["port"], row["site"], row["partner"]))
            elif "_data_" in row["port"] and pin["pio"] != "A":
                errors.append("%s: data lane on PIO%s, expected an A/B pair" % (row["port"], pin["pio"]))
            elif pins[row["partner"]]["bank"] != bank:
                errors.append("%s: pair split across banks" % row["port"])
        elif row["partner"]:
            errors.append("%s: single-ended port with a partner" % row["port"])
    for site in set(sites):
        if sites.count(site) > 1:
            errors.append("site %s used %d times" % (site, sites.count(site)))

    # Clocks on their dedicated inputs
    clock_functions = {"sen_l_clk_p": "LLC_GPLL0T_IN", "sen_r_clk_p": "LRC_GPLL0T_IN", "osc_25m": "ULC_GPLL1T_IN"}
    for row in plan.rows:
        wanted = clock_functions.get(row["port"])
        if wanted and pins[row["site"]]["function"] != wanted:
            errors.append("%s: on %s, expected %s" % (row["port"], pins[row["site"]]["function"] or "a plain pin", wanted))
    if errors:
        raise PlanError("\n".join(errors))


def lpf_text(plan):
    pins = plan.pins
    out = io.StringIO()
    out.write("# Generated by flow/pinplan.py from the Trellis database, do not edit\n")
    out.write("# %s %s\n\n" % (DEVICE, PACKAGE))

    out.write("# Clocks\n")
    for port, frequency in CLOCKS_MHZ.items():
        out.write('FREQUENCY PORT "%s" %s MHZ;\n' % (port, ("%g" % frequency)))
    for net, frequency in NET_CLOCKS_MHZ.items():
        out.write('FREQUENCY NET "%s" %s MHZ;\n' % (net, ("%g" % frequency)))
    out.write("\n")

    groups = [
        ("Left sensor", lambda p: p.startswith("sen_l_")),
        ("Right sensor", lambda p: p.startswith("sen_r_")),
        ("Oscillator, button and LEDs", lambda p: p in ("osc_25m", "button_reset_n") or p.startswith("led[")),
        ("SDRAM", lambda p: p.startswith("sdram_")),
        ("Host FIFO", lambda p: p.startswith("usb_")),
    ]
    for title, member in groups:
        out.write("# %s\n" % title)
        for row in plan.rows:
            if not member(row["port"]):
                continue
            pin = pins[row["site"]]
            note = " # bank %d%s" % (pin["bank"], ", N on %s" % row["partner"] if row["partner"] else "")
            out.write('LOCATE COMP "%s" SITE "%s";%s\n' % (row["port"], row["site"], note))
            settings = (" " + row["settings"]) if row["settings"] else ""
            out.write('IOBUF PORT "%s" IO_TYPE=%s%s;\n' % (row["port"], row["io_type"], settings))
        out.write("\n")
    return out.getvalue()


def csv_text(plan):
    out = io.StringIO()
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["port", "site", "bank", "side", "io_type", "vccio", "pair_partner", "function"])
    for row in plan.rows:
        pin = plan.pins[row["site"]]
        writer.writerow([row["port"], row["site"], pin["bank"], BANK_SIDE[pin["bank"]], row["io_type"],
                         "%.1f" % BANK_VCCIO[pin["bank"]], row["partner"], pin["function"]])
    return out.getvalue()


def apply_overrides(plan, overrides):
    # Move a port to another site, for checking a hand-made change
    for item in overrides:
        port, _, site = item.partition("=")
        rows = [row for row in plan.rows if row["port"] == port]
        if not rows:
            raise PlanError("override for unknown port %s" % port)
        rows[0]["site"] = site
        if rows[0]["partner"]:
            rows[0]["partner"] = plan.pins[site]["partner"] if site in plan.pins else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    parser.add_argument("--lpf", default=os.path.join(ROOT, "constraints", "detector.lpf"))
    parser.add_argument("--csv", default=os.path.join(ROOT, "doc", "pinplan.csv"))
    parser.add_argument("--override", action="append", default=[], metavar="PORT=SITE",
                        help="place a port on a given site before checking")
    parser.add_argument("--check-only", action="store_true", help="check, write nothing")
    arguments = parser.parse_args()

    try:
        pins = load_pins(arguments.database)
        print("pinplan: %d pins in %s %s" % (len(pins), DEVICE, PACKAGE))
        plan = build_plan(pins)
        apply_overrides(plan, arguments.override)
        check(plan)
    except PlanError as error:
        print("pinplan: FAILED\n%s" % error, file=sys.stderr)
        return 1
    print("pinplan: %d ports placed, all rules hold" % len(plan.rows))
    if arguments.check_only:
        return 0
    for path, text in ((arguments.lpf, lpf_text(plan)), (arguments.csv, csv_text(plan))):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print("pinplan: wrote %s" % os.path.relpath(path, ROOT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
