# Placement snapshot for nextpnr-ecp5 --pre-route

# Write the placed cells and their nets as placed.json beside the log, in the
# shape of nextpnr's own JSON, so that a run whose router never finishes can
# still be drawn and measured (flow/placement_png.py, flow/congestion.py).
# The script has no arguments of its own, so it takes the folder from the
# --log option of the process.
import json
import os

with open("/proc/self/cmdline", "rb") as handle:
    arguments = handle.read().decode().split("\0")
log = arguments[arguments.index("--log") + 1] if "--log" in arguments else "pnr.log"
target = os.path.join(os.path.dirname(os.path.abspath(log)), "placed.json")

# Number the nets once
numbers = {}
for name, net in ctx.nets:
    numbers[name] = len(numbers) + 2

# Collect each cell's place and connections
cells = {}
for name, cell in ctx.cells:
    connections = {}
    directions = {}
    for port, info in cell.ports:
        if info.net is None:
            continue
        connections[port] = [numbers[info.net.name]]
        directions[port] = "output" if str(info.type).endswith("OUT") else "input"
    attributes = {"NEXTPNR_BEL": str(cell.bel)} if cell.bel is not None else {}
    cells[name] = {"type": cell.type, "attributes": attributes,
                   "connections": connections, "port_directions": directions}

netnames = {name: {"bits": [number]} for name, number in numbers.items()}
with open(target, "w") as handle:
    json.dump({"modules": {"top": {"cells": cells, "netnames": netnames}}}, handle)
print("placed_snapshot: %d cells, %d nets to %s" % (len(cells), len(numbers), target))
