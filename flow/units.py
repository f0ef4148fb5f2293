# Top-level units of the detector

import collections
import re

# Units in drawing order, with the instance prefixes of each and an RGB colour.
# The first matching prefix wins, so the SDRAM controller comes before the bridge.
UNITS = [
    ("receivers", ("u_detector.u_sensor_", "u_detector.u_control_", "u_detector.u_geometry_",
                   "u_detector.u_rst_cap_", "u_detector.u_rst_sen_", "u_detector.u_regs_sensor_",
                   "sen_"), (60, 190, 90)),
    ("sdram", ("u_detector.u_bridge.controller.", "sdram_"), (240, 220, 60)),
    ("bridge", ("u_detector.u_bridge.", "u_detector.u_rst_sdram.", "u_detector.u_regs_sdram."),
     (250, 140, 30)),
    ("rectify", ("u_detector.u_core.u_rectify_", "u_detector.u_core.u_input."), (150, 90, 40)),
    ("stereo", ("u_detector.u_core.u_stereo.",), (70, 130, 240)),
    ("ground", ("u_detector.u_core.u_ground.",), (0, 200, 200)),
    ("pyramid", ("u_detector.u_core.u_pyramid.",), (200, 80, 220)),
    ("classifier", ("u_detector.u_core.u_classifier.",), (230, 40, 40)),
    ("merge", ("u_detector.u_core.u_merge.", "u_detector.u_core.u_trace."), (255, 150, 190)),
    ("host", ("u_detector.u_host.", "u_detector.u_reg_bus.", "u_detector.u_regs_", "u_detector.u_record_fifo.",
              "u_detector.u_rst_usb.", "u_detector.u_rst_core.", "u_detector.u_sensor_flags.", "usb_", "led",
              "button"), (180, 180, 180)),
]
OTHER = "other"
OTHER_COLOUR = (90, 90, 90)

BEL_PATTERN = re.compile(r"^X(\d+)/Y(\d+)/")


def unit_by_name(name):
    for unit, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return unit
    return None


def colour_of(unit):
    for name, _, colour in UNITS:
        if name == unit:
            return colour
    return OTHER_COLOUR


def load_cells(netlist):
    """Return {cell: (type, x, y, unit)} and {net bit: [cell, ...]} for a placed netlist."""
    module = next(iter(netlist["modules"].values()))
    cells = {}
    bit_cells = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL_PATTERN.match(bel) if bel else None
        if bel and not match:
            raise ValueError("cannot read bel %r of %s" % (bel, name))
        x, y = (int(match.group(1)), int(match.group(2))) if match else (None, None)
        cells[name] = [cell["type"], x, y, unit_by_name(name)]
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_cells[bit].append(name)

    # Give packer-made cells (carry halves, spacers) the unit of most of their neighbours.
    # Three passes reach along carry chains, whose inner cells see only other unnamed cells.
    neighbours = collections.defaultdict(set)
    for members in bit_cells.values():
        if len(members) > 64:
            continue
        for name in members:
            if cells[name][3] is None:
                neighbours[name].update(members)
    for _ in range(3):
        for name, adjacent in neighbours.items():
            if cells[name][3] is not None:
                continue
            votes = collections.Counter(cells[other][3] for other in adjacent if cells[other][3])
            if votes:
                cells[name][3] = votes.most_common(1)[0][0]
    for record in cells.values():
        if record[3] is None:
            record[3] = OTHER
    return cells, bit_cells
