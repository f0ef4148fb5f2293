#!/usr/bin/env python3
"""Scene preview"""

import argparse
import json
import os
import struct
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenegen  # noqa: E402


def write_png(path, gray):
    height, width = gray.shape
    rows = b"".join(b"\x00" + gray[r].tobytes() for r in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Write an 8-bit PNG of a 12-bit PGM.")
    parser.add_argument("image")
    parser.add_argument("output")
    parser.add_argument("--shrink", type=int, default=1)
    parser.add_argument("--truth", help="draw the visible boxes of this truth file")
    arguments = parser.parse_args()

    image = scenegen.read_pgm(arguments.image).astype(np.float64)
    gray = np.clip(image / 16.0, 0, 255).astype(np.uint8)

    # Outline visible figure boxes in white
    if arguments.truth:
        with open(arguments.truth) as handle:
            truth = json.load(handle)
        for figure in truth["figures"]:
            box = figure["bbox_visible"]
            if box is None:
                continue
            x0, y0, x1, y1 = box
            gray[y0:y1 + 1, [x0, x1]] = 255
            gray[[y0, y1], x0:x1 + 1] = 255

    shrink = arguments.shrink
    if shrink > 1:
        height = gray.shape[0] // shrink * shrink
        width = gray.shape[1] // shrink * shrink
        gray = gray[:height, :width].reshape(height // shrink, shrink, width // shrink, shrink)
        gray = gray.mean(axis=(1, 3)).astype(np.uint8)
    write_png(arguments.output, np.ascontiguousarray(gray))
    print("scene_preview: %s written (%dx%d)" % (arguments.output, gray.shape[1], gray.shape[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
