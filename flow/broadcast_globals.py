# Broadcast nets onto the global network, for nextpnr-ecp5 --pre-pack

# This nextpnr promotes clocks only, so the resets and phase enables reach
# thousands of flop LSR and CE pins across the whole device through fabric
# routing, where they hold the most overused wires of a congested placement
# and the longest route of the SDRAM domain (runs/pnr-18-seed5-congestion).
# Each net that drives more than BROADCAST_SINKS LSR or CE pins gets a DCCA
# buffer on those pins, so they are fed from a spare primary clock. Sinks on
# other pins stay on the original net. The ten clocks leave six of the 16
# primary clocks spare.
#
# Note that nextpnr gives the global network no delay, so a net is moved only
# when all of its flops run on the 50 MHz core clock, whose worst path leaves
# more slack than the insertion delay of a primary network. The SDRAM-domain
# reset stays in the fabric, where its delay is timed.
import collections

BROADCAST_SINKS = 1000
BROADCAST_CLOCK = "u_detector.clk_core"
SPARE_GLOBALS = 6

# Collect the sink pins of every net and the clock of every flop
pins = collections.defaultdict(list)
clocks = {}
for name, cell in ctx.cells:
    for port, info in cell.ports:
        if info.net is not None and str(info.type).endswith("IN"):
            pins[info.net.name].append((name, cell.type, port))
            if port == "CLK":
                clocks[name] = info.net.name

# Pick the largest broadcasts
chosen = []
for net, users in pins.items():
    flops = [(cell, port) for cell, kind, port in users if kind == "TRELLIS_FF" and port in ("LSR", "CE")]
    if len(flops) <= BROADCAST_SINKS:
        continue

    # Leave nets of the faster clocks in the fabric
    if any(clocks.get(cell) != BROADCAST_CLOCK for cell, _ in flops):
        print("broadcast_globals: %s left in the fabric, %d sinks not all on %s" % (net, len(flops), BROADCAST_CLOCK))
        continue
    chosen.append((len(flops), net, flops))
chosen.sort(reverse=True)

# Put a buffer in front of the flop pins of each
for count, net, flops in chosen[:SPARE_GLOBALS]:
    buffer = "%s$broadcast_dcca" % net
    output = "%s$broadcast" % net
    cell = ctx.createCell(buffer, "DCCA")
    cell.addInput("CLKI")
    cell.addInput("CE")
    cell.addOutput("CLKO")
    ctx.createNet(output)
    ctx.connectPort(net, buffer, "CLKI")
    ctx.connectPort("$PACKER_VCC_NET", buffer, "CE")
    ctx.connectPort(output, buffer, "CLKO")
    for sink, port in flops:
        ctx.disconnectPort(sink, port)
        ctx.connectPort(output, sink, port)
    print("broadcast_globals: %s, %d of %d sinks onto a global" % (net, count, len(pins[net])))
print("broadcast_globals: %d nets moved, threshold %d sinks" % (min(len(chosen), SPARE_GLOBALS), BROADCAST_SINKS))
