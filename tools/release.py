"""Release build settings"""

import math
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEADER = os.path.join(ROOT, "rtl", "top", "release.vh")


def disparity_levels(path=HEADER):
    """Read DETECTOR_ND, the number of disparity levels of the release build"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*`define\s+DETECTOR_ND\s+(\d+)\s*$", text, re.MULTILINE)
    if not match:
        raise ValueError(path + " does not define DETECTOR_ND")
    return int(match.group(1))


def default_scale_of_d(levels):
    """Default SCALE_OF_D table of the specification for a level count"""
    table = []
    for disparity in range(levels):
        if disparity < 4:
            table.append(31)
        elif disparity < 64:
            table.append(min(23, int(math.floor(6.0 * math.log2(disparity / 4.0) + 0.5))))
        else:
            table.append(24)
    return table
