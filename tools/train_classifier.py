#!/usr/bin/env python3
"""Pedestrian classifier training"""

import os

# Keep BLAS to one thread per process, the pool supplies the parallelism
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import glob
import json
import math
import multiprocessing
import subprocess
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenegen  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STEP = [int(math.floor(4096.0 * 2.0 ** (k / 6.0) + 0.5)) for k in range(24)]
CELLS_X = 8
CELLS_Y = 16
BLOCKS_X = 7
BLOCKS_Y = 15
BINS = 8
FEATURES = BLOCKS_X * BLOCKS_Y * 4 * BINS
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(8))

# Window rows and columns of the figure, as the ROI placement puts them
FEET_ROW = 60.0
CENTER_COLUMN = 15.5

VALIDATION_EVERY = 5
POSITIVE_JITTERS = 6
GROUND_NEGATIVES = 400
RANDOM_NEGATIVES = 100
OBJECT_NEGATIVES = 12
SEED_BASE = 100

# Allow for the rounding of the features that the reference prints
FEATURE_TOLERANCE = 2e-3


def log(message):
    print("train_classifier: " + message, flush=True)


# Floating-point feature path

def rectify_float(raw, dx_nodes, dy_nodes):
    """Double-precision Rectify with unrounded grid offsets."""
    height, width = raw.shape
    y, x = np.mgrid[0:height, 0:width]
    gx, gy = x >> 6, y >> 6
    fx = (x & 63) / 64.0
    fy = (y & 63) / 64.0
    offsets = []
    for nodes in (dx_nodes, dy_nodes):
        v0 = (1.0 - fy) * nodes[gy, gx] + fy * nodes[gy + 1, gx]
        v1 = (1.0 - fy) * nodes[gy, gx + 1] + fy * nodes[gy + 1, gx + 1]
        offsets.append(((1.0 - fx) * v0 + fx * v1) / 16.0)
    sx = np.clip(x + offsets[0], 0.0, width - 1.0)
    sy = np.clip(y + offsets[1], 0.0, height - 1.0)
    ix = np.floor(sx).astype(np.intp)
    iy = np.floor(sy).astype(np.intp)
    ax = sx - ix
    ay = sy - iy
    ix1 = np.minimum(ix + 1, width - 1)
    iy1 = np.minimum(iy + 1, height - 1)
    source = raw.astype(np.float64)
    top = source[iy, ix] * (1.0 - ax) + source[iy, ix1] * ax
    bottom = source[iy1, ix] * (1.0 - ax) + source[iy1, ix1] * ax
    return top * (1.0 - ay) + bottom * ay


def window_fits(width, height, x0, y0, scale):
    step = STEP[scale]
    return (x0 >= 0) & (y0 >= 0) & (x0 + ((33 * step) >> 12) + 1 <= width - 1) & \
        (y0 + ((65 * step) >> 12) + 1 <= height - 1)


def window_features(rect, x0, y0, scale):
    """Features 256 a / (n + 64) of 8x16-cell windows with ROI origins (x0, y0)."""
    count = len(x0)
    pitch = STEP[scale] / 4096.0
    positions_x = np.arange(4 * CELLS_X + 2) * pitch
    positions_y = np.arange(4 * CELLS_Y + 2) * pitch
    offset_x = np.floor(positions_x).astype(np.intp)
    offset_y = np.floor(positions_y).astype(np.intp)
    fraction_x = positions_x - offset_x
    fraction_y = positions_y - offset_y

    # Resample the scaled pixels
    ix = np.asarray(x0, dtype=np.intp)[:, None, None] + offset_x[None, None, :]
    iy = np.asarray(y0, dtype=np.intp)[:, None, None] + offset_y[None, :, None]
    fx = fraction_x[None, None, :]
    fy = fraction_y[None, :, None]
    top = rect[iy, ix] * (1.0 - fx) + rect[iy, ix + 1] * fx
    bottom = rect[iy + 1, ix] * (1.0 - fx) + rect[iy + 1, ix + 1] * fx
    scaled = (top * (1.0 - fy) + bottom * fy) / 16.0

    # Bin exact angles with magnitudes in CORDIC units
    gx = scaled[:, 1:-1, 2:] - scaled[:, 1:-1, :-2]
    gy = scaled[:, 2:, 1:-1] - scaled[:, :-2, 1:-1]
    angle = np.arctan2(gy, gx)
    angle = np.where(angle < 0.0, angle + math.pi, angle)
    angle = np.where(angle >= math.pi, angle - math.pi, angle)
    bins = np.minimum(BINS - 1, np.floor(angle / (math.pi / BINS)).astype(np.intp))
    magnitude = np.hypot(gx, gy) * (CORDIC_GAIN / 4.0)
    cells = np.zeros((count, CELLS_Y, CELLS_X, BINS))
    rows = np.arange(4 * CELLS_Y)[None, :, None] >> 2
    columns = np.arange(4 * CELLS_X)[None, None, :] >> 2
    index = np.arange(count)[:, None, None]
    np.add.at(cells, (np.broadcast_to(index, bins.shape), np.broadcast_to(rows, bins.shape),
                      np.broadcast_to(columns, bins.shape), bins), magnitude)

    # Normalize 2x2-cell blocks in the order q, then cell and bin
    blocks = np.concatenate([cells[:, :-1, :-1], cells[:, :-1, 1:], cells[:, 1:, :-1], cells[:, 1:, 1:]], axis=3)
    total = blocks.sum(axis=3, keepdims=True)
    return (256.0 * blocks / (total + 64.0)).reshape(count, FEATURES).astype(np.float32)


# Training frames

def jittered_description(path, seed_index):
    with open(path) as handle:
        description = json.load(handle)
    seed = int(description.get("seed", 1)) * SEED_BASE + seed_index + 1
    description["seed"] = seed
    rng = np.random.default_rng([seed, 77])

    # Move every figure a little so each seed gives new positions and depths
    for figure in description.get("figures", []):
        z = float(figure["z"]) * rng.uniform(0.92, 1.08)
        z = min(max(z, 5.0), 72.0)
        column = scenegen.CENTER_X + scenegen.FOCAL * float(figure["x"]) / float(figure["z"])
        column += rng.uniform(-120.0, 120.0)
        figure["z"] = z
        figure["x"] = (column - scenegen.CENTER_X) * z / scenegen.FOCAL
    return description, rng


def overlaps_figure(boxes, x_center, feet, pitch):
    """True where the window's expected figure box meets a figure box with IoU above 0.25."""
    if len(boxes) == 0:
        return np.zeros(len(x_center), dtype=bool)
    left = x_center - 10.0 * pitch
    right = x_center + 10.0 * pitch
    top = feet - 48.0 * pitch
    area = (right - left) * (feet - top)
    hit = np.zeros(len(x_center), dtype=bool)
    for a, b, c, d in boxes:
        width = np.clip(np.minimum(right, c + 1) - np.maximum(left, a), 0.0, None)
        height = np.clip(np.minimum(feet, d + 1) - np.maximum(top, b), 0.0, None)
        inter = width * height
        union = area + (c + 1 - a) * (d + 1 - b) - inter
        hit |= inter > 0.25 * union
    return hit


def frame_windows(task):
    path, seed_index = task
    started = time.time()
    description, rng = jittered_description(path, seed_index)
    scene = scenegen.Scene(description)
    objects = scene.objects_at(0)
    grid = scene.grids["left"]
    sampling = grid.raw_sampling(scene.x0, scene.y0, scene.width, scene.height, 0.0)
    levels, _ = scenegen.render(scene, objects, sampling)
    raw = scenegen.sensor_image(scene, levels, "left", 0, True)
    rect = rectify_float(raw, grid.dx16, grid.dy16)
    truth = scenegen.truth_record(scene, 0, objects)
    width, height = scene.width, scene.height
    boxes = [f["bbox_full"] for f in truth["figures"] if f["bbox_full"] is not None]
    windows = {"positive": [], "negative": []}

    def place(kind, x_center, feet, scale, shift_u, shift_v):
        pitch = STEP[scale] / 4096.0
        x0 = int(math.floor(x_center - (CENTER_COLUMN + 1.0 + shift_u) * pitch + 0.5))
        y0 = int(math.floor(feet - (FEET_ROW + 1.0 + shift_v) * pitch + 0.5))
        if window_fits(width, height, x0, y0, scale):
            windows[kind].append((x0, y0, scale))

    # Cut positives at the scale the measured disparity would give
    for figure in truth["figures"]:
        if figure["occluded"] > 0.05 or figure["in_crop"] < 1.0:
            continue
        x_center = scenegen.CENTER_X + scenegen.FOCAL * figure["x"] / figure["z"] - scene.x0
        feet = scenegen.CENTER_Y + scenegen.FOCAL * scenegen.CAMERA_HEIGHT / figure["z"] - scene.y0
        for _ in range(POSITIVE_JITTERS):
            measured = int(math.floor(figure["disparity"] + rng.normal(0.0, 0.35) + 0.5))
            scale = scenegen.scale_of_disparity(measured)
            if scale == scenegen.NO_SCALE:
                continue
            place("positive", x_center, feet, scale, rng.uniform(-3.0, 3.0), rng.uniform(-3.0, 3.0))

        # Cut windows that hold only part of the figure
        for _ in range(2):
            scale = scenegen.scale_of_disparity(int(math.floor(figure["disparity"] + 0.5)))
            if scale == scenegen.NO_SCALE:
                continue
            if rng.uniform() < 0.5:
                shift_u = rng.choice([-1.0, 1.0]) * rng.uniform(12.0, 20.0)
                shift_v = rng.uniform(-3.0, 3.0)
            else:
                shift_u = rng.uniform(-3.0, 3.0)
                shift_v = rng.choice([-1.0, 1.0]) * rng.uniform(20.0, 28.0)
            place("negative", x_center, feet, scale, shift_u, shift_v)

    # Cut negatives on every occluder at the scale of its front depth, as a proposal would place them
    for item in scene.occluders:
        near = item.z if isinstance(item, scenegen.Plate) else item.z0
        left = scenegen.CENTER_X + scenegen.FOCAL * item.x0 / near - scene.x0
        right = scenegen.CENTER_X + scenegen.FOCAL * item.x1 / near - scene.x0
        bottom = getattr(item, "bottom", 0.0)
        feet = scenegen.CENTER_Y + scenegen.FOCAL * (scenegen.CAMERA_HEIGHT - bottom) / near - scene.y0
        disparity = 0.5 * scenegen.FOCAL * scenegen.BASELINE / near
        scale = scenegen.scale_of_disparity(int(math.floor(disparity + 0.5)))
        if scale == scenegen.NO_SCALE:
            continue
        pitch = STEP[scale] / 4096.0
        for _ in range(OBJECT_NEGATIVES):
            x_center = rng.uniform(left - 8.0 * pitch, right + 8.0 * pitch)
            if not overlaps_figure(boxes, np.array([x_center]), np.array([feet]), pitch)[0]:
                place("negative", x_center, feet, scale, 0.0, rng.uniform(-3.0, 3.0))

    # Cut negatives standing on the road at the scale of their depth
    disparity = rng.integers(4, 61, GROUND_NEGATIVES)
    depth = 300.0 / (disparity + rng.uniform(-0.5, 0.5, GROUND_NEGATIVES))
    feet = scenegen.CENTER_Y + scenegen.FOCAL * scenegen.CAMERA_HEIGHT / depth - scene.y0
    x_center = rng.uniform(0.0, width, GROUND_NEGATIVES)
    for n in range(GROUND_NEGATIVES):
        scale = scenegen.scale_of_disparity(int(disparity[n]))
        pitch = STEP[scale] / 4096.0
        if not overlaps_figure(boxes, x_center[n:n + 1], feet[n:n + 1], pitch)[0]:
            place("negative", x_center[n], feet[n], scale, 0.0, rng.uniform(-3.0, 3.0))

    # Cut negatives anywhere at any scale
    for _ in range(RANDOM_NEGATIVES):
        scale = int(rng.integers(0, 24))
        pitch = STEP[scale] / 4096.0
        x_center = rng.uniform(0.0, width)
        feet = rng.uniform(0.0, height + 20.0 * pitch)
        if not overlaps_figure(boxes, np.array([x_center]), np.array([feet]), pitch)[0]:
            place("negative", x_center, feet, scale, 0.0, 0.0)

    result = {"name": description["name"], "seed": description["seed"], "seed_index": seed_index}
    for kind, items in windows.items():
        items = np.array(items, dtype=np.int64).reshape(-1, 3)
        features = np.zeros((len(items), FEATURES), dtype=np.float32)
        for scale in np.unique(items[:, 2]) if len(items) else []:
            chosen = items[:, 2] == scale
            features[chosen] = window_features(rect, items[chosen, 0], items[chosen, 1], int(scale))
        result[kind] = features
        result[kind + "_windows"] = items
    result["seconds"] = time.time() - started
    return result


# Logistic regression

def fit_logistic(features, labels, l2, iterations=400, memory=10):
    """L2-regularized logistic regression with class-balanced weights, by L-BFGS."""
    count, size = features.shape
    sign = np.where(labels, 1.0, -1.0)
    weight = np.where(labels, 0.5 / labels.sum(), 0.5 / (~labels).sum())

    def objective(theta):
        margin = sign * (features @ theta[:size].astype(np.float32) + theta[size])
        loss = float(np.sum(weight * np.logaddexp(0.0, -margin))) + 0.5 * l2 * float(theta[:size] @ theta[:size])
        slope = -weight * sign / (1.0 + np.exp(np.clip(margin, -50.0, 50.0)))
        gradient = np.empty(size + 1)
        gradient[:size] = features.T @ slope.astype(np.float32) + l2 * theta[:size]
        gradient[size] = slope.sum()
        return loss, gradient

    theta = np.zeros(size + 1)
    loss, gradient = objective(theta)
    history = []
    for iteration in range(iterations):
        # Two-loop recursion for the search direction
        direction = -gradient.copy()
        alphas = []
        for s, y, rho in reversed(history):
            alpha = rho * (s @ direction)
            direction -= alpha * y
            alphas.append(alpha)
        if history:
            s, y, _ = history[-1]
            direction *= (s @ y) / (y @ y)
        for (s, y, rho), alpha in zip(history, reversed(alphas)):
            beta = rho * (y @ direction)
            direction += (alpha - beta) * s

        # Backtrack until the Armijo condition holds
        slope = gradient @ direction
        if slope >= 0.0:
            direction = -gradient
            slope = gradient @ direction
        step = 1.0
        while True:
            candidate = theta + step * direction
            new_loss, new_gradient = objective(candidate)
            if new_loss <= loss + 1e-4 * step * slope or step < 1e-10:
                break
            step *= 0.5
        s = candidate - theta
        y = new_gradient - gradient
        if s @ y > 1e-12:
            history.append((s, y, 1.0 / (s @ y)))
            history = history[-memory:]
        improvement = loss - new_loss
        theta, loss, gradient = candidate, new_loss, new_gradient
        if improvement < 1e-12 or np.abs(gradient).max() < 1e-7:
            break
    return theta[:size], float(theta[size]), iteration + 1, loss, float(np.abs(gradient).max())


def rates(scores, labels, threshold):
    detect = scores >= threshold
    positive_rate = float(detect[labels].mean()) if labels.any() else float("nan")
    false_rate = float(detect[~labels].mean()) if (~labels).any() else float("nan")
    accuracy = float((detect == labels).mean())
    return accuracy, positive_rate, false_rate


# Output files

def write_hex(path, values, bits, title):
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        handle.write("// %s, generated by tools/train_classifier.py\n" % title)
        for value in values:
            handle.write("%03x\n" % (int(value) & mask))


def quantize(weights, bias, threshold, bits):
    limit = (1 << (bits - 1)) - 1
    scale = limit / float(np.abs(weights).max())
    fixed = np.clip(np.floor(weights * scale + 0.5), -limit - 1, limit).astype(np.int64)
    return {
        "scale": scale,
        "weights": fixed,
        "bias": int(math.floor(bias * scale + 0.5)),
        "threshold": int(math.floor(threshold * scale + 0.5)),
    }


# Cross-check against the C++ reference

def write_pgm12(path, image):
    scenegen.write_pgm(path, np.clip(np.floor(image + 0.5), 0, 4095).astype(np.uint16))


def read_feature_lines(path, count):
    values = np.loadtxt(path, dtype=np.float64, ndmin=2)
    if values.shape != (count, FEATURES):
        raise ValueError("%s: shape %s, expected (%d, %d)" % (path, values.shape, count, FEATURES))
    return values


def check_frame(work, task, number, crops):
    """Write one rounded rectified frame and its windows for the reference."""
    result = frame_windows(task)
    description, _ = jittered_description(*task)
    scene = scenegen.Scene(description)
    objects = scene.objects_at(0)
    grid = scene.grids["left"]
    sampling = grid.raw_sampling(scene.x0, scene.y0, scene.width, scene.height, 0.0)
    levels, _ = scenegen.render(scene, objects, sampling)
    raw = scenegen.sensor_image(scene, levels, "left", 0, True)
    rect = np.clip(np.floor(rectify_float(raw, grid.dx16, grid.dy16) + 0.5), 0, 4095)
    image_name = "crosscheck_%d.pgm" % number
    write_pgm12(os.path.join(work, image_name), rect)

    windows = np.concatenate([result["positive_windows"], result["negative_windows"]])
    labels = np.concatenate([np.ones(len(result["positive_windows"]), bool),
                             np.zeros(len(result["negative_windows"]), bool)])
    for x0, y0, scale in windows:
        crops.write("%s %d %d %d\n" % (image_name, x0, y0, scale))

    # Extract the same windows in numpy from the rounded image
    features = np.zeros((len(windows), FEATURES), dtype=np.float32)
    for scale in np.unique(windows[:, 2]):
        chosen = windows[:, 2] == scale
        features[chosen] = window_features(rect, windows[chosen, 0], windows[chosen, 1], int(scale))
    return windows, labels, features


def reference_features(model, work, tasks):
    """Run the reference on held-out windows and compare its features with the numpy ones."""
    os.makedirs(work, exist_ok=True)
    crops_path = os.path.join(work, "crosscheck_crops.txt")
    parts = []
    with open(crops_path, "w") as crops:
        for number, task in enumerate(tasks):
            parts.append(check_frame(work, task, number, crops))
    windows = np.concatenate([p[0] for p in parts])
    labels = np.concatenate([p[1] for p in parts])
    ours = np.concatenate([p[2] for p in parts]).astype(np.float64)

    float_path = os.path.join(work, "crosscheck_float.txt")
    fixed_path = os.path.join(work, "crosscheck_fixed.txt")
    for arguments in (["--features", crops_path, float_path], ["--features", crops_path, fixed_path, "--fixed"]):
        run = subprocess.run([model] + arguments + ["--quiet"], capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError("%s failed: %s" % (model, run.stderr.strip()))
    reference = read_feature_lines(float_path, len(windows))
    difference = np.abs(ours - reference)
    return {
        "labels": labels,
        "float": reference,
        "fixed": read_feature_lines(fixed_path, len(windows)),
        "windows": int(len(windows)),
        "largest_feature_difference": float(difference.max()),
        "windows_with_difference_above_0.01": int((difference.max(axis=1) > 0.01).sum()),
    }


def agreement(check, weights, bias, threshold, entry):
    """Share of agreeing decisions, and the mean fixed-point score offset near the threshold."""
    float_scores = check["float"] @ weights + bias
    fixed_scores = entry["bias"] + check["fixed"] @ entry["weights"]
    agree = (fixed_scores >= entry["threshold"]) == (float_scores >= threshold)
    offset = fixed_scores - entry["scale"] * float_scores
    near = np.abs(float_scores - threshold) < 4.0
    if near.sum() < 20:
        near = np.ones_like(near)
    return float(agree.mean()), float(offset[near].mean()), int((~agree).sum())


def main():
    parser = argparse.ArgumentParser(description="Train the window classifier on generated scenes.")
    parser.add_argument("--scenes", default=os.path.join(REPOSITORY, "tests", "cases", "training"))
    parser.add_argument("--seeds", type=int, default=12, help="renderings of every training scene")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--l2", type=float, default=1e-4, help="weight decay on features scaled to 0 .. 1")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "data", "classifier"))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "scenes", "training"))
    parser.add_argument("--model", default=os.path.join(REPOSITORY, "build", "model", "detector_model"))
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.scenes, "*.json")))
    if not paths:
        log("no training scenes in " + arguments.scenes)
        return 1
    if not os.access(arguments.model, os.X_OK):
        log("reference model %s not found, build it with make -f model/model.mk model" % arguments.model)
        return 1
    tasks = [(path, seed_index) for path in paths for seed_index in range(arguments.seeds)]
    log("rendering %d frames from %d scenes on %d processes" % (len(tasks), len(paths), arguments.jobs))

    # Render and cut windows
    frames = []
    with multiprocessing.Pool(arguments.jobs) as pool:
        for result in pool.imap(frame_windows, tasks):
            frames.append(result)
            log("%s seed %d: %d positives, %d negatives, %.1f s (%d of %d)" % (
                result["name"], result["seed"], len(result["positive"]), len(result["negative"]),
                result["seconds"], len(frames), len(tasks)))

    def stack(validation):
        chosen = [f for f in frames if (f["seed_index"] % VALIDATION_EVERY == 0) == validation]
        positives = np.concatenate([f["positive"] for f in chosen])
        negatives = np.concatenate([f["negative"] for f in chosen])
        return positives, negatives

    train_positive, train_negative = stack(False)
    valid_positive, valid_negative = stack(True)
    log("training set %d positives, %d negatives; validation set %d positives, %d negatives" % (
        len(train_positive), len(train_negative), len(valid_positive), len(valid_negative)))

    # Fit on a first share of the negatives, then add the hard ones
    rng = np.random.default_rng(5)
    order = rng.permutation(len(train_negative))
    first = order[:len(order) // 3]
    features = np.concatenate([train_positive, train_negative[first]]) / np.float32(256.0)
    labels = np.concatenate([np.ones(len(train_positive), bool), np.zeros(len(first), bool)])
    l2 = arguments.l2
    weights, bias, steps, loss, gradient = fit_logistic(features, labels, l2)
    log("first fit: %d iterations, loss %.5f, largest gradient %.2g" % (steps, loss, gradient))

    scores = train_negative @ (weights / 256.0) + bias
    hard = np.setdiff1d(np.nonzero(scores > -1.0)[0], first)
    chosen = np.concatenate([first, hard])
    log("adding %d hard negatives" % len(hard))
    features = np.concatenate([train_positive, train_negative[chosen]]) / np.float32(256.0)
    labels = np.concatenate([np.ones(len(train_positive), bool), np.zeros(len(chosen), bool)])
    weights, bias, steps, loss, gradient = fit_logistic(features, labels, l2)
    weights = weights / 256.0
    log("final fit: %d iterations, loss %.5f, largest gradient %.2g" % (steps, loss, gradient))
    del features

    # Measure on all training windows and on the held-out frames
    threshold = 0.0
    train_scores = np.concatenate([train_positive @ weights, train_negative @ weights]) + bias
    train_labels = np.concatenate([np.ones(len(train_positive), bool), np.zeros(len(train_negative), bool)])
    valid_scores = np.concatenate([valid_positive @ weights, valid_negative @ weights]) + bias
    valid_labels = np.concatenate([np.ones(len(valid_positive), bool), np.zeros(len(valid_negative), bool)])
    figures = {}
    for name, scores, labels in (("train", train_scores, train_labels), ("validation", valid_scores, valid_labels)):
        accuracy, positive_rate, false_rate = rates(scores, labels, threshold)
        figures[name] = {"windows": int(len(labels)), "positives": int(labels.sum()),
                         "accuracy": round(accuracy, 4), "detection_rate": round(positive_rate, 4),
                         "false_positive_rate": round(false_rate, 4)}
        log("%s: accuracy %.4f, detection rate %.4f, false positive rate %.4f on %d windows" % (
            name, accuracy, positive_rate, false_rate, len(labels)))

    # Quantize and check against the reference
    quantized = {"q12": quantize(weights, bias, threshold, 12), "q9": quantize(weights, bias, threshold, 9)}
    check = reference_features(arguments.model, arguments.work, [(path, 0) for path in paths[:3]])
    float_accuracy = rates(check["float"] @ weights + bias, check["labels"], threshold)[0]
    log("reference cross-check on %d windows: largest feature difference %.3g, float accuracy %.4f" % (
        check["windows"], check["largest_feature_difference"], float_accuracy))
    report = {key: check[key] for key in ("windows", "largest_feature_difference",
                                          "windows_with_difference_above_0.01")}
    report["float_accuracy"] = round(float_accuracy, 4)
    if not check["largest_feature_difference"] <= FEATURE_TOLERANCE:
        log("FAIL: numpy features differ from the reference by %.3g, more than %.3g" % (
            check["largest_feature_difference"], FEATURE_TOLERANCE))
        return 1

    # Move the fixed-point bias by the mean score offset near the threshold
    for name, entry in quantized.items():
        before, offset, _ = agreement(check, weights, bias, threshold, entry)
        correction = -int(math.floor(offset + 0.5))
        entry["bias"] += correction
        after, _, differing = agreement(check, weights, bias, threshold, entry)
        report[name] = {"agreement_uncorrected": round(before, 4), "bias_correction": correction,
                        "agreement": round(after, 4), "differing_windows": differing}
        log("%s: scale %.1f, bias %d after a correction of %d, decisions agree with float on %.4f "
            "(%d windows differ, %.4f uncorrected)" % (name, entry["scale"], entry["bias"], correction,
                                                       after, differing, before))

    # Write the classifier files
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "weights_float.txt"), "w") as handle:
        handle.write("# window weights in block and feature order, then the bias; generated by "
                     "tools/train_classifier.py\n")
        for value in weights:
            handle.write("%.17g\n" % value)
        handle.write("%.17g\n" % bias)
    write_hex(os.path.join(arguments.out, "weights_q12.hex"), quantized["q12"]["weights"], 12,
              "12-bit window weights")
    write_hex(os.path.join(arguments.out, "weights_q9.hex"), quantized["q9"]["weights"], 9,
              "9-bit window weights")
    summary = {
        "generated_by": "tools/train_classifier.py",
        "features": FEATURES,
        "float": {"bias": bias, "threshold": threshold},
        "q12": {key: quantized["q12"][key] for key in ("scale", "bias", "threshold")},
        "q9": {key: quantized["q9"][key] for key in ("scale", "bias", "threshold")},
        "training": {"scenes": [os.path.basename(p) for p in paths], "seeds": arguments.seeds,
                     "l2": l2, **figures},
        "reference_check": report,
    }
    with open(os.path.join(arguments.out, "classifier.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    log("classifier files written to " + arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
