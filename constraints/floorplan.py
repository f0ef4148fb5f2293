# Detector floorplan for nextpnr-ecp5 --pre-place

# Fix the block RAMs and multipliers of each unit in compact groups, so the
# static placer pulls the unit's logic towards them. Region constraints on the
# logic are not used, because the static placer honours them only in its
# legaliser, which then crawls for every cell the analytic step left outside.
#
# Block RAM rows are at Y22, Y46, Y70 and Y82, multiplier rows at Y10, Y34 and
# Y58, each with 52 sites between X4 and X120. Y0 is the SDRAM side, the host
# FIFO is along Y95, and the sensor banks are low on the left and right edges.

# Sites as (row, first X, last X), filled in order
ANCHORS = [
    # Top band next to the SDRAM pins
    ("u_detector.u_core.u_rectify_left.", "DP16KD", [(22, 4, 33)]),
    ("u_detector.u_core.u_rectify_right.", "DP16KD", [(22, 35, 64)]),
    ("u_detector.u_core.u_rectify_left.", "MULT18X18D", [(10, 4, 18)]),
    ("u_detector.u_core.u_rectify_right.", "MULT18X18D", [(10, 31, 45)]),
    ("u_detector.u_bridge.", "DP16KD", [(22, 69, 91)]),

    # Classifier engines side by side across two multiplier rows, with their
    # block RAM in the row between
    ("u_detector.u_core.u_classifier.g_engine[0].", "MULT18X18D", [(34, 49, 83), (58, 49, 83)]),
    ("u_detector.u_core.u_classifier.g_engine[1].", "MULT18X18D", [(34, 87, 119), (58, 87, 119)]),
    ("u_detector.u_core.u_classifier.g_engine[0].", "DP16KD", [(46, 49, 84)]),
    ("u_detector.u_core.u_classifier.g_engine[1].", "DP16KD", [(46, 87, 120)]),
    ("u_detector.u_core.u_classifier.", "DP16KD", [(46, 46, 46)]),

    # Pyramid lanes on the left, next to the classifier
    ("u_detector.u_core.u_pyramid.", "DP16KD", [(46, 4, 44), (70, 4, 46), (82, 8, 22)]),
    ("u_detector.u_core.u_pyramid.", "MULT18X18D", [(34, 4, 45)]),

    # Matcher, ground plane, merge and host in the lower right
    ("u_detector.u_core.u_stereo.", "DP16KD", [(70, 49, 60)]),
    ("u_detector.u_core.u_ground.", "DP16KD", [(70, 69, 120)]),
    ("u_detector.u_core.u_ground.", "MULT18X18D", [(58, 31, 45)]),
    ("u_detector.u_core.u_merge.", "DP16KD", [(82, 100, 105)]),
    ("u_detector.u_record_fifo.", "DP16KD", [(82, 107, 111)]),

    # Sensor FIFOs next to their banks in the lower corners. The pixel and
    # capture logic follows them, and only the registered read side crosses
    # the device to the bridge.
    ("u_detector.u_sensor_left.", "DP16KD", [(82, 4, 6)]),
    ("u_detector.u_sensor_right.", "DP16KD", [(82, 118, 120)]),
]

# Collect the sites of each type
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        location = ctx.getBelLocation(bel)
        sites.setdefault(kind, []).append((location.y, location.x, str(bel)))

# Group the blocks by the first anchor that matches
groups = [[] for _ in ANCHORS]
free = 0
for name, cell in ctx.cells:
    for index, (prefix, kind, _) in enumerate(ANCHORS):
        if cell.type == kind and name.startswith(prefix):
            groups[index].append(name)
            break
    else:
        if cell.type in ("DP16KD", "MULT18X18D"):
            free += 1

# Fix each group on its sites in name order, so lanes and rows stay together
taken = set()
for (prefix, kind, spans), members in zip(ANCHORS, groups):
    wanted = []
    for row, first, last in spans:
        wanted += sorted((x, bel) for y, x, bel in sites[kind] if y == row and first <= x <= last and bel not in taken)
    if len(wanted) < len(members):
        raise RuntimeError("floorplan: %d %s sites for %d cells of %s" % (len(wanted), kind, len(members), prefix))
    for name, (_, bel) in zip(sorted(members), wanted):
        ctx.cells[name].setAttr("BEL", bel)
        taken.add(bel)
    print("floorplan: %-46s %-10s %3d fixed" % (prefix, kind, len(members)))
print("floorplan: %d blocks left to the placer" % free)
