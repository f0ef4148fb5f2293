#!/usr/bin/env python3
"""Second implementation of the bit-exact path in numpy."""

import argparse
import os
import sys

import numpy as np

DEFAULTS = {
    "width": 1920, "height": 1080, "u_margin": 2, "fit_first_bin": 135, "fit_last_bin": 259, "fit_min_count": 20,
    "fit_min_points": 8, "default_plane_a": 32768, "default_plane_b": -4423680,
    "prop_min_disparity": 4, "prop_min_count": 24, "roi_width": 10, "roi_height": 18,
    "disparity_levels": 70, "weight_bits": 12,
}
ATAN = [512, 302, 160, 81, 41, 20, 10, 5]
STEP = [4096, 4598, 5161, 5793, 6502, 7298, 8192, 9195, 10321, 11585, 13004, 14596,
        16384, 18390, 20643, 23170, 26008, 29193, 32768, 36781, 41285, 46341, 52016, 58386,
        65536, 73562, 82570, 92682, 104032, 116772, 131072]


def default_scale(d):
    if d < 4:
        return 31
    return 24 if d >= 64 else min(23, int(np.floor(6 * np.log2(d / 4) + 0.5)))


def roi_rows(settings, scale):
    return min(settings["roi_height"], 16) if scale >= 24 else settings["roi_height"]


def c_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def locate(path, list_file):
    if os.path.isabs(path) or os.path.exists(path):
        return path
    return os.path.join(os.path.dirname(list_file), path)


def read_settings(path):
    settings = dict(DEFAULTS)
    for line in open(path):
        words = line.split("#")[0].split("//")[0].split()
        if not words:
            continue
        name = words[0].lower()
        if name in ("remap_left", "remap_right", "weights", "weights_float"):
            settings[name] = locate(words[1], path)
        elif name == "scale_of_d":
            settings[name] = [int(v) for v in words[1:]]
        elif name in ("clf_bias_float", "clf_threshold_float"):
            settings[name] = float(words[1])
        else:
            settings[name] = int(words[1], 0)
    if "scale_of_d" not in settings:
        settings["scale_of_d"] = [default_scale(d) for d in range(settings["disparity_levels"])]
    return settings


def read_pgm(path):
    data = open(path, "rb").read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    width, height, maxval = int(fields[1]), int(fields[2]), int(fields[3])
    dtype = ">u2" if maxval > 255 else "u1"
    count = width * height * np.dtype(dtype).itemsize
    samples = np.frombuffer(data[position + 1:position + 1 + count], dtype)
    return samples.reshape(height, width).astype(np.int64)


def read_grid(path):
    words = []
    for line in open(path):
        words += line.split("//")[0].split()
    values = np.array([int(w, 16) for w in words], dtype=np.int64)
    nodes = np.zeros(18 * 32, dtype=np.int64)
    nodes[:len(values)] = values
    dx = nodes & 0x3FF
    dy = (nodes >> 16) & 0x3FF
    dx = np.where(dx >= 512, dx - 1024, dx)
    dy = np.clip(np.where(dy >= 512, dy - 1024, dy), -32, 31)
    return dx.reshape(18, 32)[:, :31], dy.reshape(18, 32)[:, :31]


def read_weights(path, bits):
    words = []
    for line in open(path):
        words += line.split("//")[0].split()
    values = np.array([int(w, 16) for w in words], dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >= (1 << (bits - 1)), values - (1 << bits), values)


def rectify(raw, grid):
    height, width = raw.shape
    x = np.arange(width, dtype=np.int64)[None, :]
    y = np.arange(height, dtype=np.int64)[:, None]
    gx, fx, gy, fy = x >> 6, x & 63, y >> 6, y & 63

    def offset(node):
        v0 = (64 - fy) * node[gy, gx] + fy * node[gy + 1, gx]
        v1 = (64 - fy) * node[gy, gx + 1] + fy * node[gy + 1, gx + 1]
        return ((64 - fx) * v0 + fx * v1 + 2048) >> 12

    sx = np.clip(16 * x + offset(grid[0]), 0, 16 * (width - 1))
    sy = np.clip(16 * y + offset(grid[1]), 0, 16 * (height - 1))
    ix, ax, iy, ay = sx >> 4, sx & 15, sy >> 4, sy & 15
    ix1, iy1 = np.minimum(ix + 1, width - 1), np.minimum(iy + 1, height - 1)
    top = raw[iy, ix] * (16 - ax) + raw[iy, ix1] * ax
    bottom = raw[iy1, ix] * (16 - ax) + raw[iy1, ix1] * ax
    return (top * (16 - ay) + bottom * ay + 128) >> 8


def half_scale(image):
    return (image[0::2, 0::2] + image[0::2, 1::2] + image[1::2, 0::2] + image[1::2, 1::2] + 2) >> 2


def census(image):
    height, width = image.shape
    padded = np.pad(image, 2, mode="edge")
    code = np.zeros(image.shape, dtype=np.int64)
    bit = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            if dx == 0 and dy == 0:
                continue
            neighbour = padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
            code |= (neighbour < image).astype(np.int64) << bit
            bit += 1
    return code


def popcount(values):
    values = values.copy()
    count = np.zeros(values.shape, dtype=np.int64)
    while values.any():
        count += values & 1
        values >>= 1
    return count


def disparity_map(left, right, levels):
    code_left, code_right = census(left), census(right)
    height, width = left.shape
    cost = np.full((height, width, levels), 24, dtype=np.int64)
    for d in range(levels):
        if d < width:
            cost[:, d:, d] = popcount(code_left[:, d:] ^ code_right[:, :width - d])
    padded = np.pad(cost, ((0, 0), (2, 2), (0, 0)), mode="edge")
    aggregate = sum(padded[:, k:k + width, :] for k in range(5))
    winner_left = np.argmin(aggregate, axis=2)

    # Right winners over the allowed range only
    shifted = np.full((height, width, levels), 1 << 20, dtype=np.int64)
    for d in range(levels):
        if d < width:
            shifted[:, :width - d, d] = aggregate[:, d:, d]
    winner_right = np.argmin(shifted, axis=2)

    columns = np.arange(width)[None, :]
    partner = np.clip(columns - winner_left, 0, width - 1)
    check = np.abs(winner_left - np.take_along_axis(winner_right, partner, axis=1)) <= 1
    return np.where(check & (columns >= levels - 1), winner_left, -1)


def road(plane, bin_index):
    return (plane[0] * bin_index + plane[1]) >> 16


def ground_plane(disparity, plane, settings):
    half_height, half_width = disparity.shape
    levels = settings["disparity_levels"]
    v = np.zeros((half_height // 2, levels), dtype=np.int64)
    u = np.zeros((half_width // 4, levels), dtype=np.int64)
    ys, xs = np.nonzero(disparity >= 0)
    ds = disparity[ys, xs]
    sampled = (xs & 3) == 0
    np.add.at(v, ((ys >> 1)[sampled], ds[sampled]), 1)
    above = ds >= np.array([road(plane, int(b)) for b in (ys >> 1)], dtype=np.int64) + settings["u_margin"]
    np.add.at(u, ((xs >> 2)[above], ds[above]), 1)
    return np.minimum(v, 511), np.minimum(u, 511)


def fit(v, settings):
    points = []
    for b in range(settings["fit_first_bin"], min(settings["fit_last_bin"], v.shape[0] - 1) + 1):
        row = v[b, 1:]
        if row.max() >= settings["fit_min_count"]:
            points.append((b, int(np.argmax(row)) + 1))
    n = len(points)
    if n < settings["fit_min_points"] or n == 0:
        return None
    sb = sum(b for b, _ in points)
    sd = sum(d for _, d in points)
    sbb = sum(b * b for b, _ in points)
    sbd = sum(b * d for b, d in points)
    den = n * sbb - sb * sb
    if den <= 0:
        return None
    a = c_divide((n * sbd - sb * sd) * 65536, den)
    if a <= 0:
        return None
    b = c_divide(sd * 65536 - a * sb, n)
    return (max(-2 ** 31, min(2 ** 31 - 1, a)), max(-2 ** 31, min(2 ** 31 - 1, b)))


def propose(u, settings):
    first = settings["prop_min_disparity"]
    peak = [0] + [int(u[c, first:].max()) for c in range(u.shape[0])] + [0]
    where = [int(np.argmax(u[c, first:])) + first for c in range(u.shape[0])]
    chosen = [(c, where[c]) for c in range(u.shape[0])
              if peak[c + 1] >= settings["prop_min_count"] and peak[c + 1] > peak[c] and peak[c + 1] >= peak[c + 2]]
    return sorted(chosen, key=lambda item: (-item[1], item[0]))


def place(proposals, plane, settings):
    width, height = settings["width"], settings["height"]
    rw = settings["roi_width"]
    lanes = [[] for _ in range(4)]
    rois, dropped = [], []
    for n, (column, d) in enumerate(proposals):
        if n >= 128:
            dropped.append((4, column, d))
            continue
        scale = settings["scale_of_d"][d]
        if scale == 31:
            dropped.append((1, column, d))
            continue
        step, rh = STEP[scale], roi_rows(settings, scale)
        span_x = (((4 * rw + 1) * step) >> 12) + 1
        span_y = (((4 * rh + 1) * step) >> 12) + 1
        if span_x > width - 1 or span_y > height - 1:
            dropped.append((2, column, d))
            continue
        foot = next((b for b in range(height // 4) if road(plane, b) >= d), height // 4 - 1)
        x0 = min(max(8 * column + 4 - (span_x >> 1), 0), width - 1 - span_x)
        y0 = min(max(4 * foot + 2 - (((4 * (rh - 1) + 1) * step) >> 12), 0), height - 1 - span_y)
        box = (x0, y0, x0 + span_x, y0 + span_y)
        if any(r[2] == x0 and r[3] == y0 and r[4] == scale for r in rois):
            dropped.append((5, column, d))
            continue
        lane = next((k for k in range(4) if len(lanes[k]) < 32 and not any(
            box[0] <= o[2] and o[0] <= box[2] and box[1] <= o[3] and o[1] <= box[3] for o in lanes[k])), None)
        if lane is None:
            dropped.append((3, column, d))
            continue
        rois.append((lane, len(lanes[lane]), x0, y0, scale, column, d))
        lanes[lane].append(box)
    return rois, dropped


def cordic(gx, gy):
    x = np.where(gx < 0, -4 * gx, 4 * gx)
    y = np.where(gx < 0, -4 * gy, 4 * gy)
    z = np.zeros(gx.shape, dtype=np.int64)
    for i, angle in enumerate(ATAN):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + angle, z - angle))
    return x >> 4, (z & 2047) >> 8


def roi_windows(rectified, roi, settings, weights):
    x0, y0, scale = roi[2], roi[3], roi[4]
    rw, rh = settings["roi_width"], roi_rows(settings, scale)
    step = STEP[scale]
    u = np.arange(4 * rw + 2, dtype=np.int64) * step
    v = np.arange(4 * rh + 2, dtype=np.int64) * step
    ix, fx = (x0 + (u >> 12))[None, :], ((u >> 8) & 15)[None, :]
    iy, fy = (y0 + (v >> 12))[:, None], ((v >> 8) & 15)[:, None]
    top = rectified[iy, ix] * (16 - fx) + rectified[iy, ix + 1] * fx
    bottom = rectified[iy + 1, ix] * (16 - fx) + rectified[iy + 1, ix + 1] * fx
    p = np.minimum(255, (top * (16 - fy) + bottom * fy + 2048) >> 12)

    gx = p[1:-1, 2:] - p[1:-1, :-2]
    gy = p[2:, 1:-1] - p[:-2, 1:-1]
    magnitude, bins = cordic(gx, gy)
    cells = np.zeros((rh, rw, 8), dtype=np.int64)
    vv, uu = np.mgrid[0:4 * rh, 0:4 * rw]
    np.add.at(cells, (vv >> 2, uu >> 2, bins), magnitude)

    blocks = np.concatenate([cells[:-1, :-1], cells[:-1, 1:], cells[1:, :-1], cells[1:, 1:]], axis=2)
    reciprocal = (1 << 22) // (blocks.sum(axis=2, keepdims=True) + 64)
    features = np.minimum(255, (blocks * reciprocal) >> 14)
    weight_grid = weights.reshape(15, 7, 32)

    windows = []
    for j in range(rh - 15):
        for i in range(rw - 7):
            total = settings["clf_bias"] + int((features[j:j + 15, i:i + 7] * weight_grid).sum())
            score = (total + 2 ** 31) % 2 ** 32 - 2 ** 31
            windows.append((scale, x0 + (((4 * i + 1) * step) >> 12), y0 + (((4 * j + 1) * step) >> 12),
                            score, int(score >= settings["clf_threshold"]), (32 * step) >> 12, (64 * step) >> 12))
    return windows


def merge(detections):
    ordered = sorted(detections, key=lambda w: (-w[3], w[0], w[2], w[1]))
    kept = []
    for w in ordered:
        if not any(abs((2 * w[1] + w[5]) - (2 * k[1] + k[5])) < min(w[5], k[5])
                   and abs((2 * w[2] + w[6]) - (2 * k[2] + k[6])) < min(w[6], k[6]) for k in kept):
            kept.append(w)
    return kept


def compare(name, expected, path, failures):
    try:
        actual = open(path).read()
    except OSError:
        print("  %s: missing" % name)
        failures.append(name)
        return
    if actual == expected:
        print("  %s: same" % name)
        return
    for number, (first, second) in enumerate(zip(expected.splitlines(), actual.splitlines()), 1):
        if first != second:
            expected_words, found_words = first.split(), second.split()
            column = next((i for i, pair in enumerate(zip(expected_words, found_words)) if pair[0] != pair[1]),
                          min(len(expected_words), len(found_words)))
            print("  %s: line %d differs at value %d, expected '%s', found '%s'"
                  % (name, number, column, " ".join(expected_words[column:column + 8]),
                     " ".join(found_words[column:column + 8])))
            break
    else:
        print("  %s: %d lines expected, %d found" % (name, len(expected.splitlines()), len(actual.splitlines())))
    failures.append(name)


def main():
    parser = argparse.ArgumentParser(
        description="Recomputes a detector_model run and compares its files.")
    parser.add_argument("settings")
    parser.add_argument("pairs")
    parser.add_argument("run")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    grids = read_grid(settings["remap_left"]), read_grid(settings["remap_right"])
    weights = read_weights(settings["weights"], settings["weight_bits"])
    default_plane = (settings["default_plane_a"], settings["default_plane_b"])
    plane = default_plane
    rois = []
    records = []
    failures = []

    for n, line in enumerate(l for l in open(arguments.pairs) if l.split("#")[0].strip()):
        words = line.split("#")[0].split()
        lost, aborted = "lost" in words[1:], "abort" in words[2:]
        header = (2 << 62) | (int(lost) << 61) | ((n & 0xFFF) << 46)
        print("pair %d" % n)
        if words[0] == "empty" or aborted:
            if aborted:
                left = read_pgm(locate(words[0], arguments.pairs))
                right = read_pgm(locate(words[1], arguments.pairs))
                disparity = disparity_map(half_scale(rectify(left, grids[0])), half_scale(rectify(right, grids[1])),
                                          settings["disparity_levels"])
                compare("disparity", "".join(" ".join(str(v) for v in row) + "\n" for row in disparity),
                        os.path.join(arguments.run, "disparity_%d.txt" % n), failures)
            compare("plane", "%d %d\n%d %d\n" % (plane + default_plane),
                    os.path.join(arguments.run, "plane_%d.txt" % n), failures)
            records.append(header | (int(words[0] == "empty") << 60) | (int(aborted) << 59))
            plane, rois = default_plane, []
            continue

        # Rectify, match and fit
        left = read_pgm(locate(words[0], arguments.pairs))
        right = read_pgm(locate(words[1], arguments.pairs))
        rectified = rectify(left, grids[0])
        disparity = disparity_map(half_scale(rectified), half_scale(rectify(right, grids[1])),
                                  settings["disparity_levels"])
        compare("disparity", "".join(" ".join(str(v) for v in row) + "\n" for row in disparity),
                os.path.join(arguments.run, "disparity_%d.txt" % n), failures)
        v, u = ground_plane(disparity, plane, settings)
        fitted = fit(v, settings)
        following = fitted if fitted else plane
        compare("plane", "%d %d\n%d %d\n" % (plane + following),
                os.path.join(arguments.run, "plane_%d.txt" % n), failures)

        # Score the windows of the current ROIs
        windows = sorted((w for roi in rois for w in roi_windows(rectified, roi, settings, weights)),
                         key=lambda w: (w[0], w[2], w[1], w[3]))
        compare("windows", "".join("%d %d %d %d %d\n" % w[:5] for w in windows),
                os.path.join(arguments.run, "windows_%d.txt" % n), failures)

        # Place the next ROIs
        rois, dropped = place(propose(u, settings), following, settings)
        compare("rois", "".join("%d %d %d %d %d %d %d\n" % r for r in rois)
                + "".join("drop %d %d %d\n" % d for d in dropped),
                os.path.join(arguments.run, "rois_%d.txt" % n), failures)

        detections = [w for w in windows if w[4]]
        overflow = len(detections) > 256
        kept = merge(detections[:256])
        for w in kept:
            records.append((w[0] << 57) | (w[1] << 45) | (w[2] << 33) | (w[3] & 0xFFFFFFFF))
        records.append(header | (int(overflow) << 58) | (len(kept) << 37) | (len(rois) << 29)
                       | (min(255, len(dropped)) << 21) | len(windows))
        plane = following

    compare("records", "".join("%016x\n" % r for r in records), os.path.join(arguments.run, "records.hex"), failures)
    print("%d files differ" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
