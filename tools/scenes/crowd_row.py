#!/usr/bin/env python3
"""Crowd row scene file"""

import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCENE = os.path.join(ROOT, "tests", "cases", "scenes", "full_10_crowd_row.json")

FIGURE_DEPTH = 75.0
POST_DEPTH = 75.6

# Centre a figure and a post on every second column bin from the first valid one
rows = []
for number, column_bin in enumerate(range(16, 239, 2), 1):
    slope = (8 * column_bin + 4 - 960) / 2000
    figure = {"id": number, "x": round(FIGURE_DEPTH * slope, 3), "z": FIGURE_DEPTH, "width": 0.5}
    post = {"type": "plate", "x": [round(POST_DEPTH * slope - 0.15, 3), round(POST_DEPTH * slope + 0.15, 3)],
            "z": POST_DEPTH, "bottom": 0.0, "top": 3.0, "level": 1900 if number % 2 else 600, "contrast": 0.35}
    rows.append((figure, post))

# Write one object a line
text = '{\n  "name": "full_10_crowd_row",\n  "seed": 110,\n'
text += '  "background": {"type": "wall", "depth": 150, "level": 1400, "contrast": 0.35},\n'
text += '  "road": {"level": 900, "contrast": 0.35},\n'
text += '  "figures": [\n' + ",\n".join("    " + json.dumps(figure) for figure, _ in rows) + "\n  ],\n"
text += '  "occluders": [\n' + ",\n".join("    " + json.dumps(post) for _, post in rows) + "\n  ]\n}\n"
with open(SCENE, "w") as handle:
    handle.write(text)
print(f"crowd_row: {len(rows)} figures and {len(rows)} posts written to {os.path.relpath(SCENE, ROOT)}")
