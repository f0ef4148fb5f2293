#!/usr/bin/env python3
"""Scene output check"""

import argparse
import glob
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import release  # noqa: E402
import scenegen  # noqa: E402

DISPARITY_LEVELS = release.disparity_levels()


def set_levels(levels):
    global DISPARITY_LEVELS
    DISPARITY_LEVELS = levels
    log("matching at %d disparity levels" % levels)


def log(message):
    print("scene_check: " + message, flush=True)


def read_grid(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != scenegen.GRID_ROWS * scenegen.GRID_PITCH:
        raise ValueError("%s: %d lines, expected 576" % (path, len(lines)))
    words = np.array([int(line, 16) for line in lines], dtype=np.int64)
    if any(len(line) != 8 for line in lines) or words.max() >= 1 << 32:
        raise ValueError(path + ": words must be 8 hex digits")
    if (words.reshape(scenegen.GRID_ROWS, scenegen.GRID_PITCH)[:, scenegen.GRID_COLUMNS] != 0).any():
        raise ValueError(path + ": nodes with gx = 31 must be zero")
    if (words & 0xFC00FC00).any():
        raise ValueError(path + ": bits outside [25:16] and [9:0] are set")
    dx = words & 0x3FF
    dy = (words >> 16) & 0x3FF
    dx = np.where(dx >= 512, dx - 1024, dx)
    dy = np.where(dy >= 512, dy - 1024, dy)
    if dy.min() < -32 or dy.max() > 31:
        raise ValueError(path + ": dy outside -32 .. 31")
    shape = (scenegen.GRID_ROWS, scenegen.GRID_PITCH)
    return dx.reshape(shape), dy.reshape(shape)


def rectify(raw, grid):
    """Fixed-point Rectify of the specification, whole image at once."""
    dx_nodes, dy_nodes = grid
    height, width = raw.shape
    y, x = np.mgrid[0:height, 0:width].astype(np.int64)
    gx, fx, gy, fy = x >> 6, x & 63, y >> 6, y & 63
    offsets = []
    for nodes in (dx_nodes, dy_nodes):
        v0 = (64 - fy) * nodes[gy, gx] + fy * nodes[gy + 1, gx]
        v1 = (64 - fy) * nodes[gy, gx + 1] + fy * nodes[gy + 1, gx + 1]
        offsets.append(((64 - fx) * v0 + fx * v1 + 2048) >> 12)
    sx = np.clip(16 * x + offsets[0], 0, 16 * (width - 1))
    sy = np.clip(16 * y + offsets[1], 0, 16 * (height - 1))
    ix, ax, iy, ay = sx >> 4, sx & 15, sy >> 4, sy & 15
    ix1 = np.minimum(ix + 1, width - 1)
    iy1 = np.minimum(iy + 1, height - 1)
    source = raw.astype(np.int64)
    top = source[iy, ix] * (16 - ax) + source[iy, ix1] * ax
    bottom = source[iy1, ix] * (16 - ax) + source[iy1, ix1] * ax
    return (top * (16 - ay) + bottom * ay + 128) >> 8


def tile_shifts(rect, ideal, margin_x, margin_y, tile=64):
    """Least-squares shift of the rectified view against the ideal view, per tile."""
    reference = ideal.astype(np.float64)
    grad_y, grad_x = np.gradient(reference)
    difference = rect - reference
    height, width = reference.shape
    shifts = []
    for top in range(margin_y, height - margin_y - tile // 2, tile // 2):
        for left in range(margin_x, width - margin_x - tile // 2, tile):
            window = (slice(top, min(top + tile, height - margin_y)), slice(left, min(left + tile, width - margin_x)))
            gx = grad_x[window].ravel()
            gy = grad_y[window].ravel()
            e = difference[window].ravel()
            normal = np.array([[gx @ gx, gx @ gy], [gx @ gy, gy @ gy]])
            if np.linalg.cond(normal) > 100.0 or normal.trace() < 1e3 * gx.size:
                continue
            shifts.append(np.linalg.solve(normal, -np.array([gx @ e, gy @ e])))
    return np.array(shifts)


def half_scale(rect):
    return (rect[0::2, 0::2] + rect[0::2, 1::2] + rect[1::2, 0::2] + rect[1::2, 1::2] + 2) >> 2


def census(image):
    height, width = image.shape
    padded = np.pad(image, 2, mode="edge")
    code = np.zeros((height, width), dtype=np.uint32)
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dy == 0 and dx == 0:
                continue
            neighbour = padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
            code |= (neighbour < image).astype(np.uint32) << np.uint32(bit)
            bit += 1
    return code


def match(left, right):
    """Disparity of the specification's matcher, -1 where the left-right check fails."""
    height, width = left.shape
    code_left = census(left)
    code_right = census(right)
    cost = np.full((DISPARITY_LEVELS, height, width), 24, dtype=np.int32)
    for d in range(DISPARITY_LEVELS):
        cost[d, :, d:] = np.bitwise_count(code_left[:, d:] ^ code_right[:, :width - d])
    padded = np.concatenate([cost[:, :, :1]] * 2 + [cost] + [cost[:, :, -1:]] * 2, axis=2)
    aggregate = sum(padded[:, :, k:k + width] for k in range(5))
    left_winner = aggregate.argmin(axis=0)

    # Right winner over A(xr + d, d)
    shifted = np.full((DISPARITY_LEVELS, height, width), 1 << 20, dtype=np.int64)
    for d in range(DISPARITY_LEVELS):
        shifted[d, :, :width - d] = aggregate[d, :, d:]
    right_winner = shifted.argmin(axis=0)

    columns = np.arange(width)[None, :]
    source = np.clip(columns - left_winner, 0, width - 1)
    partner = np.take_along_axis(right_winner, source, axis=1)
    valid = (columns >= DISPARITY_LEVELS - 1) & (np.abs(left_winner - partner) <= 1)
    return np.where(valid, left_winner, -1)


def check_frame(folder, suffix, arguments):
    failures = []
    truth_path = os.path.join(folder, "truth%s.json" % suffix)
    with open(truth_path) as handle:
        truth = json.load(handle)
    x0, y0, width, height = truth["crop"]
    images = {}
    for name in ("left", "right", "left_ideal", "right_ideal"):
        path = os.path.join(folder, "%s%s.pgm" % (name, suffix))
        image = scenegen.read_pgm(path)
        if image.shape != (height, width):
            failures.append("%s: size %s, truth says %dx%d" % (path, image.shape, width, height))
            return failures
        if name in ("left", "right") and (image.min() < 1 or image.max() > 4094):
            failures.append("%s: value outside 1 .. 4094" % path)
        images[name] = image.astype(np.int64)
    log("frame%s: images %dx%d at (%d, %d), values in range" % (suffix or " 0", width, height, x0, y0))

    # Rectify raw views and compare with the ideal views away from the crop border
    margin_x = int(np.ceil(max(truth["remap"][s]["dx_max"] for s in ("left", "right")))) + 2
    margin_y = 3
    halves = {}
    gains = {"left": 1.0, "right": 1.0}
    for side in ("left", "right"):
        grid = read_grid(os.path.join(folder, "remap_%s.hex" % side))
        rect = rectify(images[side], grid)
        halves[side] = half_scale(rect)
        ideal = images[side + "_ideal"]
        inner = (slice(margin_y, height - margin_y), slice(margin_x, width - margin_x))
        gains[side] = float(rect[inner].sum()) / float(ideal[inner].sum())
        error = np.abs(rect[inner] / gains[side] - ideal[inner])
        shifts = tile_shifts(rect / gains[side], ideal, margin_x, margin_y)
        if shifts.size == 0:
            failures.append("%s: no tile has enough texture to measure a shift" % side)
            continue
        size = np.abs(shifts).max(axis=1)
        typical = float(np.percentile(size, 90))
        log("%s: rectified minus ideal, gain %.4f, median %.1f LSB, tile shift median %.3f px, "
            "90th percentile %.3f px, largest %.3f px over %d tiles" % (
                side, gains[side], np.median(error), np.median(size), typical, size.max(), len(size)))
        if not typical <= arguments.shift_limit:
            failures.append("%s: rectified view is shifted from the ideal view by %.3f px" % (side, typical))

    # Match at half scale as the detector does
    disparity = match(halves["left"], halves["right"])
    valid_share = float((disparity >= 0).mean())
    log("matcher: %.1f%% of half-scale pixels pass the left-right check" % (100.0 * valid_share))

    # Check the road disparity row by row below the horizon
    figure_columns = np.zeros(disparity.shape[1], dtype=bool)
    for figure in truth["figures"]:
        if figure["bbox_full"] is not None:
            a, _, b, _ = figure["bbox_full"]
            figure_columns[max(0, a // 2 - 4):max(0, b // 2 + 5)] = True
    road_rows = 0
    road_bad = 0
    for row in range(disparity.shape[0]):
        full_row = y0 + 2 * row + 0.5
        expected = (full_row - scenegen.CENTER_Y) / 8.0
        if expected < 2.0 or expected > DISPARITY_LEVELS - 2:
            continue
        values = disparity[row, ~figure_columns]
        values = values[values >= 0]
        if values.size < 20:
            continue
        road_rows += 1
        if abs(np.median(values) - expected) > 1.0:
            road_bad += 1
    log("road: %d rows checked, %d with median disparity off by more than 1" % (road_rows, road_bad))
    if road_bad > 0.05 * max(road_rows, 1):
        failures.append("road disparity wrong on %d of %d rows" % (road_bad, road_rows))

    # Check every mostly visible figure at its torso
    for figure in truth["figures"]:
        box = figure["bbox_visible"]
        if box is None or figure["occluded"] > 0.2 or figure["in_crop"] < 0.9:
            continue
        a, b, c, d = box
        left = (a + (c - a) * 0.35) / 2
        right = (a + (c - a) * 0.65) / 2
        top = (b + (d - b) * 0.25) / 2
        bottom = (b + (d - b) * 0.45) / 2
        patch = disparity[int(top):int(bottom) + 1, int(left):int(right) + 1]
        values = patch[patch >= 0]
        expected = figure["disparity"]
        if expected > DISPARITY_LEVELS - 1 + 0.5:
            log("figure %d at %.2f m: expected disparity %.2f lies beyond the %d levels of the search, not checked"
                % (figure["id"], figure["z"], expected, DISPARITY_LEVELS))
            continue
        if values.size == 0:
            log("figure %d: no valid disparity on the torso (expected %.2f)" % (figure["id"], expected))
            failures.append("figure %d has no valid torso disparity" % figure["id"])
            continue
        median = float(np.median(values))
        status = "ok" if abs(median - expected) <= 1.0 else "WRONG"
        log("figure %d at %.1f m: torso disparity %.1f, expected %.2f, %d samples, %s"
            % (figure["id"], figure["z"], median, expected, values.size, status))
        if status != "ok":
            failures.append("figure %d disparity %.1f, expected %.2f" % (figure["id"], median, expected))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check generated scene files.")
    parser.add_argument("folder")
    parser.add_argument("--shift-limit", type=float, default=0.1,
                        help="90th percentile of the tile shifts in pixels of the rectified raw view against the ideal view")
    parser.add_argument("--levels", type=int, default=DISPARITY_LEVELS,
                        help="disparity levels of the matcher (default DETECTOR_ND, %d)" % DISPARITY_LEVELS)
    arguments = parser.parse_args()
    set_levels(arguments.levels)

    truths = sorted(glob.glob(os.path.join(arguments.folder, "truth*.json")))
    if not truths:
        log("FAIL: no truth file in " + arguments.folder)
        return 1
    failures = []
    for path in truths:
        suffix = os.path.basename(path)[len("truth"):-len(".json")]
        try:
            failures += check_frame(arguments.folder, suffix, arguments)
        except (OSError, ValueError, KeyError) as error:
            failures.append(str(error))
    for failure in failures:
        log("FAIL: " + failure)
    log("%s: %s" % (arguments.folder, "PASS" if not failures else "FAIL (%d)" % len(failures)))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
