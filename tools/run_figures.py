#!/usr/bin/env python3
"""Agreement and detection figures"""

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import release  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCENE_FOLDER = os.path.join(ROOT, "tests", "cases", "scenes")
BUILD_FOLDER = os.path.join(ROOT, "build", "figures")
MODEL = os.path.join(ROOT, "build", "model", "detector_model")
SCENEGEN = os.path.join(ROOT, "tools", "scenegen.py")
AGREEMENT = os.path.join(ROOT, "tools", "agreement.py")
CLASSIFIER = os.path.join(ROOT, "data", "classifier")
LEVELS = release.disparity_levels()
FORMER_LEVELS = 64
AGREEMENT_RECORD = os.path.join(ROOT, "runs", "agreement-%d" % LEVELS)
DETECTION_RECORD = os.path.join(ROOT, "runs", "detection-%d" % LEVELS)

AGREEMENT_LIMIT = 0.97
PAIR_COUNT = 3
SCORED_PAIRS = (1, 2)
FRAME_STRIDE = 2
IOU_LIMIT = 0.5
OCCLUDED_LIMIT = 0.2
STANDARD_ASPECT = 0.41
RANGE_BANDS = [(0, 4.35), (4.35, 5), (5, 10), (10, 20), (20, 30), (30, 40), (40, 50), (50, 60), (60, 70)]
NEAR_SCALE = 24

WIDTHS = [("q12", 12, "weights_q12.hex"), ("q9", 9, "weights_q9.hex")]

# Model runs: folder, weight width, weight file, disparity levels, floating-point reference
RUNS = [("q12", 12, "weights_q12.hex", LEVELS, True), ("q9", 9, "weights_q9.hex", LEVELS, True)]
if FORMER_LEVELS != LEVELS:
    RUNS.append(("q12_%d" % FORMER_LEVELS, 12, "weights_q12.hex", FORMER_LEVELS, False))
DETECTION_RUNS = [(levels, tag) for tag, bits, _, levels, _ in RUNS if bits == 12]
DETECTION_RUNS.sort()

STEP = [4096, 4598, 5161, 5793, 6502, 7298, 8192, 9195, 10321, 11585, 13004, 14596,
        16384, 18390, 20643, 23170, 26008, 29193, 32768, 36781, 41285, 46341, 52016, 58386,
        65536, 73562, 82570, 92682, 104032, 116772, 131072]

DROP_REASONS = {1: "no scale", 2: "too large", 3: "no lane", 4: "over the cap", 5: "duplicate"}

# Defaults of the core settings, in register order
CORE_DEFAULTS = [
    ("WIDTH", 1920), ("HEIGHT", 1080), ("LINE_PERIOD", 2940), ("PAIR_LINES", 1125),
    ("U_MARGIN", 2), ("FIT_FIRST_BIN", 135), ("FIT_LAST_BIN", 259), ("FIT_MIN_COUNT", 20),
    ("FIT_MIN_POINTS", 8), ("DEFAULT_PLANE_A", 32768), ("DEFAULT_PLANE_B", -4423680),
    ("PROP_MIN_DISPARITY", 4), ("PROP_MIN_COUNT", 24), ("ROI_WIDTH", 10), ("ROI_HEIGHT", 18),
]

print_lock = threading.Lock()


class Failure(Exception):
    pass


def log(message):
    with print_lock:
        print("figures: " + message, flush=True)


def run_logged(command, log_path):
    with open(log_path, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    return result.returncode


def short_commit():
    result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("git rev-parse failed: " + result.stderr.strip())
    return result.stdout.strip()


def modified_inputs():
    paths = ["tools/scenegen.py", "tools/agreement.py", "tools/run_figures.py", "tools/release.py", "model/src",
             "model/include", "data/classifier", "tests/cases/scenes"]
    result = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--"] + paths,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("git status failed: " + result.stderr.strip())
    return [line[3:] for line in result.stdout.splitlines() if line.strip()]


# Scene rendering

def frame_files(folder, frames):
    if frames == 1:
        return [("left.pgm", "right.pgm", "truth.json")] * PAIR_COUNT
    if frames < FRAME_STRIDE * (PAIR_COUNT - 1) + 1:
        raise Failure("%s: a sequence needs at least %d frames" % (folder, FRAME_STRIDE * (PAIR_COUNT - 1) + 1))

    # Take every second frame, as the bridge takes every second pair
    files = []
    for pair in range(PAIR_COUNT):
        frame = pair * FRAME_STRIDE
        files.append(("left_%03d.pgm" % frame, "right_%03d.pgm" % frame, "truth_%03d.json" % frame))
    return files


def render(scene_path, folder, fresh):
    with open(scene_path) as handle:
        scene = json.load(handle)
    frames = int(scene.get("frames", 1))
    files = frame_files(folder, frames)
    outputs = [os.path.join(folder, name) for triple in files for name in triple]
    outputs += [os.path.join(folder, "remap_left.hex"), os.path.join(folder, "remap_right.hex")]

    # Skip a rendering that is newer than its inputs
    newest_input = max(os.path.getmtime(scene_path), os.path.getmtime(SCENEGEN))
    if not fresh and all(os.path.exists(path) and os.path.getmtime(path) > newest_input for path in outputs):
        return files, False

    os.makedirs(folder, exist_ok=True)
    status = run_logged([sys.executable, SCENEGEN, scene_path, folder], os.path.join(folder, "scenegen.log"))
    if status != 0:
        raise Failure("scenegen failed on %s (status %d, see %s/scenegen.log)" % (scene_path, status, folder))
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        raise Failure("scenegen did not write " + ", ".join(missing))
    return files, True


# Model runs

def write_settings(path, scene_folder, truth, classifier, tag, bits, weights, levels):
    plane = truth.get("road_plane")
    if not plane or any(key not in plane for key in ("plane_a", "plane_b", "fit_first_bin")):
        raise Failure("%s: road_plane settings missing from truth" % scene_folder)
    crop = truth.get("crop")
    values = dict(CORE_DEFAULTS)
    values["WIDTH"] = int(crop[2])
    values["HEIGHT"] = int(crop[3])
    values["DEFAULT_PLANE_A"] = int(plane["plane_a"])
    values["DEFAULT_PLANE_B"] = int(plane["plane_b"])
    values["FIT_FIRST_BIN"] = int(plane["fit_first_bin"])

    lines = ["# %s, %d-bit weights, %d levels" % (truth["scene"], bits, levels)]
    lines += ["%s %d" % (name, values[name]) for name, _ in CORE_DEFAULTS]
    lines.append("disparity_levels %d" % levels)
    lines.append("scale_of_d " + " ".join(str(value) for value in release.default_scale_of_d(levels)))
    lines.append("CLF_BIAS %d" % classifier[tag]["bias"])
    lines.append("CLF_THRESHOLD %d" % classifier[tag]["threshold"])
    lines.append("clf_bias_float %.17g" % classifier["float"]["bias"])
    lines.append("clf_threshold_float %.17g" % classifier["float"]["threshold"])
    lines.append("remap_left " + os.path.join(scene_folder, "remap_left.hex"))
    lines.append("remap_right " + os.path.join(scene_folder, "remap_right.hex"))
    lines.append("weights " + os.path.join(CLASSIFIER, weights))
    lines.append("weight_bits %d" % bits)
    lines.append("weights_float " + os.path.join(CLASSIFIER, "weights_float.txt"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def process_scene(name, classifier, fresh):
    scene_path = os.path.join(SCENE_FOLDER, name + ".json")
    folder = os.path.join(BUILD_FOLDER, name)
    scene_folder = os.path.join(folder, "scene")

    # Render the scene
    started = time.time()
    log("%s: rendering" % name)
    files, rendered = render(scene_path, scene_folder, fresh)
    log("%s: %s in %.0f s" % (name, "rendered" if rendered else "rendering is up to date", time.time() - started))
    truths = []
    for _, _, truth_name in files:
        with open(os.path.join(scene_folder, truth_name)) as handle:
            truths.append(json.load(handle))

    # Run the fixed-point model with its floating-point reference
    pair_list = os.path.join(folder, "pairs.txt")
    with open(pair_list, "w") as handle:
        for left, right, _ in files:
            handle.write("%s %s\n" % (os.path.join(scene_folder, left), os.path.join(scene_folder, right)))
    for tag, bits, weights, levels, with_float in RUNS:
        settings = os.path.join(folder, "settings_%s.txt" % tag)
        write_settings(settings, scene_folder, truths[0], classifier, tag.split("_")[0], bits, weights, levels)
        out = os.path.join(folder, "run_" + tag)
        os.makedirs(out, exist_ok=True)
        for stale in glob.glob(os.path.join(out, "*")):
            os.remove(stale)
        started = time.time()
        command = [MODEL, "--settings", settings, "--pairs", pair_list, "--out", out, "--quiet"]
        if with_float:
            command.append("--float")
        status = run_logged(command, os.path.join(folder, "model_%s.log" % tag))
        if status != 0:
            raise Failure("%s: detector_model failed with %d-bit weights at %d levels (status %d, see %s/model_%s.log)"
                          % (name, bits, levels, status, folder, tag))
        log("%s: model run with %d-bit weights at %d levels in %.0f s" % (name, bits, levels, time.time() - started))
    return truths


# Agreement

PAIR_LINE = re.compile(r"^pair (\d+): (\d+) of (\d+) windows agree$")
DIFFER_HEAD = "differing windows (pair scale x y: fixed score, detect / float score, detect):"
DIFFER_LINE = re.compile(r"^  pair (\d+) scale (\d+) x (\d+) y (\d+): (-?\d+) ([01]) / (\S+) ([01])$")
SUMMARY_LINE = re.compile(r"^agreement ([0-9.]+) \((\d+) of (\d+) windows\), limit ([0-9.]+): (PASS|FAIL)$")


def run_agreement(run_folder):
    result = subprocess.run([sys.executable, AGREEMENT, run_folder, "--limit", str(AGREEMENT_LIMIT)],
                            capture_output=True, text=True, cwd=ROOT)
    pairs = {}
    differing = []
    summary = None
    for line in result.stdout.splitlines():
        match = PAIR_LINE.match(line)
        if match:
            pairs[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            continue
        match = DIFFER_LINE.match(line)
        if match:
            pair, scale, x, y, fixed, fixed_detect, floating, float_detect = match.groups()
            differing.append((int(pair), int(scale), int(x), int(y), int(fixed), floating))
            continue
        match = SUMMARY_LINE.match(line)
        if match:
            summary = (int(match.group(2)), int(match.group(3)), match.group(5))
            continue
        if line == DIFFER_HEAD:
            continue
        raise Failure("agreement on %s: cannot parse '%s'" % (run_folder, line))
    if summary is None:
        raise Failure("agreement on %s gave no summary (status %d): %s"
                      % (run_folder, result.returncode, result.stderr.strip()))
    agree, total, verdict = summary
    if sum(value[0] for value in pairs.values()) != agree or sum(value[1] for value in pairs.values()) != total:
        raise Failure("agreement on %s: pair lines do not add up to the summary" % run_folder)
    if len(differing) != total - agree:
        raise Failure("agreement on %s: %d differing windows listed for %d disagreements"
                      % (run_folder, len(differing), total - agree))
    if (result.returncode == 0) != (verdict == "PASS"):
        raise Failure("agreement on %s: status %d does not match %s" % (run_folder, result.returncode, verdict))
    return {"pairs": pairs, "agree": agree, "total": total, "differing": differing, "verdict": verdict}


# Model dumps

def read_records(path, pair_count):
    if not os.path.exists(path):
        raise Failure(path + " is missing")
    pairs = []
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not re.match(r"^[0-9a-f]{16}$", text):
                raise Failure("%s:%d: cannot parse '%s'" % (path, number, text))
            value = int(text, 16)
            kind = value >> 62
            if kind == 0:
                score = value & 0xFFFFFFFF
                if score >= 1 << 31:
                    score -= 1 << 32
                pending.append({"scale": (value >> 57) & 31, "x": (value >> 45) & 4095,
                                "y": (value >> 33) & 4095, "score": score})
            elif kind == 2:
                sequence = (value >> 46) & 4095
                sent = (value >> 37) & 511
                if sequence != len(pairs) or sent != len(pending):
                    raise Failure("%s:%d: end of pair %d with %d detections after %d records of pair %d"
                                  % (path, number, sequence, sent, len(pending), len(pairs)))
                pairs.append({"detections": pending, "overflow": bool((value >> 58) & 1),
                              "windows": value & 0x1FFFFF})
                pending = []
            else:
                raise Failure("%s:%d: record type %d" % (path, number, kind))
    if pending or len(pairs) != pair_count:
        raise Failure("%s: %d complete pairs, expected %d" % (path, len(pairs), pair_count))
    return pairs


def read_rois(path):
    if not os.path.exists(path):
        raise Failure(path + " is missing")
    placed, dropped = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 7 and all(re.match(r"^-?\d+$", word) for word in words):
                lane, slot, x0, y0, scale, column, disparity = (int(word) for word in words)
                placed.append({"lane": lane, "x0": x0, "y0": y0, "scale": scale,
                               "column": column, "disparity": disparity})
            elif len(words) == 4 and words[0] == "drop" and all(re.match(r"^\d+$", w) for w in words[1:]):
                reason, column, disparity = (int(word) for word in words[1:])
                dropped.append({"reason": reason, "column": column, "disparity": disparity})
            else:
                raise Failure("%s:%d: cannot parse '%s'" % (path, number, line.rstrip("\n")))
    return placed, dropped


def read_windows(path):
    if not os.path.exists(path):
        raise Failure(path + " is missing")
    windows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\d+) (\d+) (\d+) (-?\d+) ([01])$", line.rstrip("\n"))
            if not match:
                raise Failure("%s:%d: cannot parse '%s'" % (path, number, line.rstrip("\n")))
            scale, x, y, score, detect = (int(value) for value in match.groups())
            windows.append({"scale": scale, "x": x, "y": y, "score": score, "detect": detect == 1})
    return windows


# Overlap rules

def window_box(scale, x, y):
    step = STEP[scale]
    return (x, y, x + ((32 * step) >> 12), y + ((64 * step) >> 12))


def truth_box(figure):
    x_min, y_min, x_max, y_max = figure["bbox_full"]
    return (x_min, y_min, x_max + 1, y_max + 1)


def window_figure_box(scale, x, y):
    # Place the figure that a window expects at rows 12 to 60 of 64, centred, at the standard aspect
    left, top, right, bottom = window_box(scale, x, y)
    height = bottom - top
    upper = top + height * 12.0 / 64.0
    lower = top + height * 60.0 / 64.0
    centre = (left + right) / 2.0
    half = STANDARD_ASPECT * (lower - upper) / 2.0
    return (centre - half, upper, centre + half, lower)


def standard_truth_box(figure):
    left, top, right, bottom = truth_box(figure)
    centre = (left + right) / 2.0
    half = STANDARD_ASPECT * (bottom - top) / 2.0
    return (centre - half, top, centre + half, bottom)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    if width <= 0 or height <= 0:
        return 0.0
    inner = width * height
    area = (first[2] - first[0]) * (first[3] - first[1]) + (second[2] - second[0]) * (second[3] - second[1])
    return inner / (area - inner)


def merge_overlap(first, second):
    left = window_box(first["scale"], first["x"], first["y"])
    right = window_box(second["scale"], second["x"], second["y"])
    width = min(left[2] - left[0], right[2] - right[0])
    height = min(left[3] - left[1], right[3] - right[1])
    return (abs((left[0] + left[2]) - (right[0] + right[2])) < width and
            abs((left[1] + left[3]) - (right[1] + right[3])) < height)


def overlap_window(item, figure):
    return overlap(window_box(item["scale"], item["x"], item["y"]), truth_box(figure))


def overlap_standard(item, figure):
    return overlap(window_figure_box(item["scale"], item["x"], item["y"]), standard_truth_box(figure))


# Detection figures

def band_label(low, high):
    if low == 0:
        return "under %g m" % high
    return "%g-%g m" % (low, high)


def band_of(depth):
    for low, high in RANGE_BANDS:
        if low <= depth < high or (high == RANGE_BANDS[-1][1] and depth == high):
            return band_label(low, high)
    return "beyond 70 m"


def miss_reason(figure, windows, detections, placed, dropped, overflow, levels):
    cause = cause_of_miss(figure, windows, detections, placed, dropped, overflow)
    if figure["disparity"] > levels - 0.5:
        return "beyond the search (disparity %.1f, largest level %d): %s" % (figure["disparity"], levels - 1, cause)
    return cause


def cause_of_miss(figure, windows, detections, placed, dropped, overflow):
    matching = [item for item in windows if overlap_standard(item, figure) >= IOU_LIMIT]
    detected = [item for item in matching if item["detect"]]
    if detected:
        best = max(detected, key=lambda item: item["score"])
        text = "suppressed by merge (window scale %d at %d,%d, score %d" % (
            best["scale"], best["x"], best["y"], best["score"])
        keepers = [item for item in detections if merge_overlap(item, best)]
        if keepers:
            keeper = keepers[0]
            text += ", by scale %d at %d,%d, score %d" % (keeper["scale"], keeper["x"], keeper["y"], keeper["score"])
        text += ")"
        if overflow:
            text += ", pair over 256 detections"
        return text
    if matching:
        best = max(matching, key=lambda item: item["score"])
        return "window scored below threshold (best score %d, scale %d at %d,%d)" % (
            best["score"], best["scale"], best["x"], best["y"])

    # Look for proposals at the figure's columns
    box = figure["bbox_visible"] or figure["bbox_full"]
    first_bin, last_bin = box[0] // 8, box[2] // 8
    placed_here = [roi for roi in placed if first_bin <= roi["column"] <= last_bin]
    dropped_here = [drop for drop in dropped if first_bin <= drop["column"] <= last_bin]
    if placed_here:
        best = max(windows, key=lambda item: overlap_standard(item, figure), default=None)
        scales = sorted(set(roi["scale"] for roi in placed_here))
        disparities = sorted(set(roi["disparity"] for roi in placed_here))
        text = "no window of its ROIs matches (ROI scale %s, disparity %s" % (
            "/".join(map(str, scales)), "/".join(map(str, disparities)))
        if best is not None:
            text += ", best overlap %.3f" % overlap_standard(best, figure)
        return text + ")"
    if dropped_here:
        parts = sorted(set("%s at disparity %d" % (DROP_REASONS.get(drop["reason"], "code %d" % drop["reason"]),
                                                    drop["disparity"]) for drop in dropped_here))
        return "ROI dropped (%s)" % ", ".join(parts)
    return "no proposal at its column"


def evaluate_scene(name, truths, run_folder, levels):
    records = read_records(os.path.join(run_folder, "records.hex"), PAIR_COUNT)
    if read_windows(os.path.join(run_folder, "windows_0.txt")):
        raise Failure("%s: the first pair scored windows, but it has no ROIs" % run_folder)
    instances = []
    pair_results = []
    near_windows = []
    for pair in SCORED_PAIRS:
        figures = truths[pair]["figures"]
        detections = records[pair]["detections"]
        windows = read_windows(os.path.join(run_folder, "windows_%d.txt" % pair))
        placed, dropped = read_rois(os.path.join(run_folder, "rois_%d.txt" % (pair - 1)))
        if records[pair]["windows"] != len(windows):
            raise Failure("%s pair %d: %d windows in the record, %d in windows_%d.txt"
                          % (run_folder, pair, records[pair]["windows"], len(windows), pair))

        # Match the kept detections to the figures
        false_standard = sum(1 for item in detections
                             if all(overlap_standard(item, figure) < IOU_LIMIT for figure in figures))
        false_window = sum(1 for item in detections
                           if all(overlap_window(item, figure) < IOU_LIMIT for figure in figures))
        pair_results.append({"pair": pair, "detections": len(detections), "false_standard": false_standard,
                             "false_window": false_window, "windows": len(windows), "rois": len(placed)})
        for figure in figures:
            best_window = max([overlap_window(item, figure) for item in detections], default=0.0)
            best_standard = max([overlap_standard(item, figure) for item in detections], default=0.0)
            found = best_standard >= IOU_LIMIT
            instance = {"scene": name, "pair": pair, "id": figure["id"], "z": figure["z"],
                        "disparity": figure["disparity"],
                        "height": figure["height"], "occluded": figure["occluded"],
                        "found_standard": found, "found_window": best_window >= IOU_LIMIT,
                        "best_window": best_window, "best_standard": best_standard, "reason": ""}
            if not found:
                instance["reason"] = miss_reason(figure, windows, detections, placed, dropped,
                                                 records[pair]["overflow"], levels)
            instances.append(instance)

        # Note where each scale-24 window holds the figure it overlaps most
        for item in windows:
            if item["scale"] != NEAR_SCALE:
                continue
            figure = max(figures, key=lambda entry: overlap_standard(item, entry), default=None)
            near = {"scene": name, "pair": pair, "x": item["x"], "y": item["y"], "score": item["score"],
                    "detect": item["detect"], "kept": any(kept["scale"] == item["scale"] and kept["x"] == item["x"]
                                                          and kept["y"] == item["y"] for kept in detections),
                    "figure": None}
            if figure is not None and overlap_standard(item, figure) > 0.0:
                height = (64 * STEP[NEAR_SCALE]) >> 12
                rows = 64.0 / height
                near.update({"figure": figure["id"], "z": figure["z"], "overlap": overlap_standard(item, figure),
                             "head": (figure["bbox_full"][1] - item["y"]) * rows,
                             "feet": (figure["bbox_full"][3] + 1 - item["y"]) * rows,
                             "centre": ((figure["bbox_full"][0] + figure["bbox_full"][2] + 1) / 2.0 - item["x"]) * rows})
            near_windows.append(near)
    return instances, pair_results, near_windows


# Run records

def share(agree, total):
    return agree / total if total else 0.0


def write_miss_list(path, rows):
    with open(path, "w") as handle:
        handle.write("# scene pair scale x y fixed_score float_score\n")
        for row in rows:
            handle.write("%s %d %d %d %d %d %s\n" % row)


def write_agreement_record(commit, modified, names, agreement, classifier, cause_lines):
    os.makedirs(AGREEMENT_RECORD, exist_ok=True)
    lines = ["# Fixed-point against floating-point agreement", ""]
    lines.append(
        "The bit-exact model (`build/model/detector_model --float`) scores every window twice, once in fixed "
        "point and once with the floating-point reference, at %d disparity levels. The run covers the %d "
        "full-size scenes of `tests/cases/scenes`, each given as three pairs, and compares the detect decisions "
        "of the second and third pairs, which are scored with the plane and proposals of the pair before. "
        "Static scenes repeat the same pair. The `full_08_walkers` sequence takes frames 0, 2 and 4, as the "
        "bridge takes every second pair." % (LEVELS, len(names)))
    lines.append("")
    lines.append(source_sentence(commit, modified))
    lines.append("")
    lines.append(
        "The thresholds are those of `data/classifier/classifier.json` (12-bit bias %d, 9-bit bias %d, "
        "floating-point bias %.6f, every threshold 0). A window agrees when both decisions are equal, and the "
        "requirement is at least %d%% of the scored windows." % (
            classifier["q12"]["bias"], classifier["q9"]["bias"], classifier["float"]["bias"],
            round(AGREEMENT_LIMIT * 100)))
    lines.append("")
    lines.append("## Results")
    lines.append("")
    lines.append("| Scene | Windows | 12-bit agree | 12-bit share | 9-bit agree | 9-bit share |")
    lines.append("|---|---:|---:|---:|---:|---:|")
    totals = {tag: [0, 0] for tag, _, _ in WIDTHS}
    for name in names:
        cells = [name]
        windows = agreement[name]["q12"]["total"]
        cells.append(str(windows))
        for tag, _, _ in WIDTHS:
            result = agreement[name][tag]
            totals[tag][0] += result["agree"]
            totals[tag][1] += result["total"]
            cells.append(str(result["agree"]))
            value = share(result["agree"], result["total"])
            cells.append("%.4f%s" % (value, "" if value >= AGREEMENT_LIMIT else " (below)"))
        lines.append("| " + " | ".join(cells) + " |")
    cells = ["all", str(totals["q12"][1])]
    for tag, _, _ in WIDTHS:
        value = share(*totals[tag])
        cells += [str(totals[tag][0]), "**%.4f**%s" % (value, "" if value >= AGREEMENT_LIMIT else " (below)")]
    lines.append("| " + " | ".join(cells) + " |")
    lines.append("")
    below = ["`%s` (%d-bit)" % (name, bits) for name in names for tag, bits, _ in WIDTHS
             if share(agreement[name][tag]["agree"], agreement[name][tag]["total"]) < AGREEMENT_LIMIT]
    if below:
        lines.append("These scenes are below the bar on their own, although the requirement counts the "
                     "scored windows of all scenes together: %s." % ", ".join(below))
        lines.append("")
    for tag, bits, _ in WIDTHS:
        value = share(*totals[tag])
        lines.append(
            "With %d-bit weights %d of %d windows differ, and the overall share of %.4f is %s the bar of %.2f. "
            "Every differing window is listed in `misses_%s.txt` with its scene, pair, scale, position, "
            "fixed-point score and floating-point score." % (
                bits, totals[tag][1] - totals[tag][0], totals[tag][1], value,
                "above" if value >= AGREEMENT_LIMIT else "below", AGREEMENT_LIMIT, tag))
        lines.append("")
    if cause_lines:
        lines.append("## Where the decisions differ")
        lines.append("")
        lines += cause_lines
    lines += kept_sections(os.path.join(AGREEMENT_RECORD, "README.md"))
    with open(os.path.join(AGREEMENT_RECORD, "README.md"), "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


KEPT_HEADINGS = ["## Cause of the differences", "## Commands", "## Findings", "## Not run"]


def source_sentence(commit, modified):
    if not modified:
        return "You reproduce it with `make figures` from commit `%s`. The inputs matched that commit." % commit
    return ("You reproduce it with `make figures` from the working tree on %s, whose inputs differed from that "
            "commit in %s." % (commit, ", ".join("`%s`" % path for path in modified)))


def kept_sections(path):
    # Carry the written analysis over from the previous record, because the figures above it are regenerated
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        text = handle.read().splitlines()
    lines = []
    for heading in KEPT_HEADINGS:
        if heading not in text:
            continue
        start = text.index(heading)
        end = next((n for n in range(start + 1, len(text)) if text[n].startswith("## ")), len(text))
        lines += text[start:end]
        if lines[-1] != "":
            lines.append("")
    return lines


def describe_misses(agreement, names, classifier):
    lines = []
    sets = [set((name,) + row[:4] for name in names for row in agreement[name][tag]["differing"])
            for tag, _, _ in WIDTHS]
    if all(item == sets[0] for item in sets):
        lines.append("The same %d windows differ with both weight widths." % len(sets[0]))
        lines.append("")
    for tag, bits, _ in WIDTHS:
        scale = classifier[tag]["scale"]
        gaps = []
        for name in names:
            for row in agreement[name][tag]["differing"]:
                fixed = row[4]
                floating = float(row[5])
                gaps.append((fixed / scale, floating))
        if not gaps:
            continue
        near = sum(1 for fixed, floating in gaps if abs(floating) < 0.5)
        largest = max(abs(fixed - floating) for fixed, floating in gaps)
        largest_float = max(abs(floating) for fixed, floating in gaps)
        lines.append(
            "With %d-bit weights the fixed-point score, divided by the weight scale of %.0f, lies within "
            "%.3f of the floating-point score on every differing window, and %d of the %d differing windows "
            "have a floating-point score within 0.5 of the threshold (the largest is %.3f)." % (
                bits, scale, largest, near, len(gaps), largest_float))
        lines.append("")
    return lines


def level_rows(instances, test):
    cells = []
    for levels, _ in DETECTION_RUNS:
        chosen = [item for item in instances[levels] if test(item)]
        cells.append((len(chosen), sum(1 for item in chosen if item["found_standard"]),
                      sum(1 for item in chosen if item["found_window"])))
    return cells


def write_detection_record(commit, modified, instances, pair_results, near_windows, names):
    os.makedirs(DETECTION_RECORD, exist_ok=True)
    counts = [levels for levels, _ in DETECTION_RUNS]
    scored_pairs = sum(len(pair_results[LEVELS][name]) for name in names)
    lines = ["# Detection figures on the full-size scenes at %s levels" % " and ".join(map(str, counts)), ""]
    lines.append(
        "The detections are the kept detection records (`records.hex`) of the bit-exact model with 12-bit "
        "weights, once at %s disparity levels with the default `SCALE_OF_D` of each level count, from "
        "the same renderings as the agreement figures. Every full-size scene is given as three pairs and the "
        "second and third pairs are scored, so each figure counts once per scored pair. Static scenes repeat "
        "one pair, and `full_08_walkers` takes frames 0, 2 and 4 with the truth of each frame. %s" % (
            " and once at ".join(map(str, counts)), source_sentence(commit, modified)))
    lines.append("")
    lines.append("## Matching rule")
    lines.append("")
    lines.append(
        "A figure is found when a kept detection matches it under the rule of `runs/detection`: the detection "
        "is reduced to the figure box that the window expects (rows 12 to 60 of 64, centred), the truth box "
        "keeps its height and centre, both boxes get the width %.2f times their height, and they must overlap "
        "by an intersection over union of at least %.1f. The last columns apply the unreduced window against "
        "the full box, which no detection can meet. Figures more than %d%% hidden are counted apart from the "
        "range bands, and figures whose feet leave the frame keep their full box." % (
            STANDARD_ASPECT, IOU_LIMIT, round(OCCLUDED_LIMIT * 100)))
    lines.append("")

    # Range table
    lines.append("## Figures found by range")
    lines.append("")
    head = "| Range | Figures | " + " | ".join("Found at %d" % levels for levels in counts) + " | " + \
        " | ".join("Window rule at %d" % levels for levels in counts) + " |"
    lines.append(head)
    lines.append("|---|---:|" + "---:|" * (2 * len(counts)))
    rows = [(band_label(*band), lambda item, band=band_label(*band):
             band_of(item["z"]) == band and item["occluded"] <= OCCLUDED_LIMIT) for band in RANGE_BANDS]
    rows.append(("partly occluded", lambda item: item["occluded"] > OCCLUDED_LIMIT))
    rows.append(("all", lambda item: True))
    for label, test in rows:
        cells = level_rows(instances, test)
        if cells[0][0] == 0:
            continue
        lines.append("| %s | %d | %s | %s |" % (label, cells[0][0], " | ".join(str(cell[1]) for cell in cells),
                                                 " | ".join(str(cell[2]) for cell in cells)))
    lines.append("")

    # Scenes
    lines.append("## Figures and false detections by scene")
    lines.append("")
    lines.append("| Scene | Figure instances | " + " | ".join("Found at %d | False at %d" % (levels, levels)
                                                          for levels in counts) + " |")
    lines.append("|---|---:|" + "---:|---:|" * len(counts))
    totals = {levels: [0, 0] for levels in counts}
    for name in names:
        cells = []
        for levels in counts:
            chosen = [item for item in instances[levels] if item["scene"] == name]
            found = sum(1 for item in chosen if item["found_standard"])
            false = sum(item["false_standard"] for item in pair_results[levels][name])
            totals[levels][0] += found
            totals[levels][1] += false
            cells.append("%d | %d" % (found, false))
        figures = sum(1 for item in instances[LEVELS] if item["scene"] == name)
        lines.append("| %s | %d | %s |" % (name, figures, " | ".join(cells)))
    lines.append("| all | %d | %s |" % (len(instances[LEVELS]), " | ".join(
        "%d | %d" % tuple(totals[levels]) for levels in counts)))
    lines.append("")
    for levels in counts:
        detections = sum(item["detections"] for name in names for item in pair_results[levels][name])
        lines.append("At %d levels the detector keeps %d detections over %d scored pairs, of which %d match no "
                     "figure (%.2f per pair)." % (levels, detections, scored_pairs, totals[levels][1],
                                                  totals[levels][1] / max(scored_pairs, 1)))
        lines.append("")

    # Gains and losses
    if len(counts) > 1:
        lines.append("## Changes between %d and %d levels" % (counts[0], counts[-1]))
        lines.append("")
        key = lambda item: (item["scene"], item["pair"], item["id"])
        former = {key(item): item for item in instances[counts[0]]}
        changed = [(former[key(item)], item) for item in instances[counts[-1]]
                   if key(item) in former and former[key(item)]["found_standard"] != item["found_standard"]]
        if changed:
            lines.append("| Scene | Pair | Figure | Range (m) | Disparity | At %d | At %d |" % (counts[0], counts[-1]))
            lines.append("|---|---:|---:|---:|---:|---|---|")
            for old, new in changed:
                lines.append("| %s | %d | %d | %.2f | %.1f | %s | %s |" % (
                    new["scene"], new["pair"], new["id"], new["z"], new["disparity"],
                    "found" if old["found_standard"] else old["reason"],
                    "found" if new["found_standard"] else new["reason"]))
        else:
            lines.append("No figure instance changes between found and missed.")
        lines.append("")
        false_changes = [(name, sum(item["false_standard"] for item in pair_results[counts[0]][name]),
                          sum(item["false_standard"] for item in pair_results[counts[-1]][name])) for name in names]
        false_changes = [entry for entry in false_changes if entry[1] != entry[2]]
        if false_changes:
            lines.append("False detections change on %s." % ", ".join(
                "`%s` (%d to %d)" % entry for entry in false_changes))
        else:
            lines.append("The false detections are the same scene by scene.")
        lines.append("")

    # Scale-24 windows
    lines.append("## Windows of scale %d" % NEAR_SCALE)
    lines.append("")
    if near_windows:
        lines.append(
            "Every window of scale %d scored at %d levels is listed with the figure that it overlaps most. The "
            "figure's rows are given in the 64 rows of the window, where training puts the head at row 12 and "
            "the feet at row 60, and its centre in the 32 columns, where training puts it at 15.5." % (
                NEAR_SCALE, LEVELS))
        lines.append("")
        lines.append("| Scene | Pair | x | y | Score | Detect | Kept | Figure | Range (m) | Head row | Feet row | "
                     "Centre column | Overlap |")
        lines.append("|---|---:|---:|---:|---:|---|---|---:|---:|---:|---:|---:|---:|")
        for item in near_windows:
            if item["figure"] is None:
                lines.append("| %s | %d | %d | %d | %d | %s | %s | none | | | | | |" % (
                    item["scene"], item["pair"], item["x"], item["y"], item["score"],
                    "yes" if item["detect"] else "no", "yes" if item["kept"] else "no"))
            else:
                lines.append("| %s | %d | %d | %d | %d | %s | %s | %d | %.2f | %.1f | %.1f | %.1f | %.2f |" % (
                    item["scene"], item["pair"], item["x"], item["y"], item["score"],
                    "yes" if item["detect"] else "no", "yes" if item["kept"] else "no", item["figure"],
                    item["z"], item["head"], item["feet"], item["centre"], item["overlap"]))
    else:
        lines.append("No window of scale %d was scored." % NEAR_SCALE)
    lines.append("")

    # Miss lists
    for levels in reversed(counts):
        lines.append("## Missed figures at %d levels" % levels)
        lines.append("")
        misses = [item for item in instances[levels] if not item["found_standard"]]
        if misses:
            lines.append(
                "The reason is read from the model's dumps of the pair, as in `runs/detection`. A figure "
                "nearer than the largest level reaches is marked as beyond the search first.")
            lines.append("")
            lines.append("| Scene | Pair | Figure | Range (m) | Hidden | Reason |")
            lines.append("|---|---:|---:|---:|---:|---|")
            for item in misses:
                lines.append("| %s | %d | %d | %.2f | %.0f%% | %s |" % (
                    item["scene"], item["pair"], item["id"], item["z"], 100 * item["occluded"], item["reason"]))
        else:
            lines.append("No figure was missed.")
        lines.append("")
    lines += kept_sections(os.path.join(DETECTION_RECORD, "README.md"))
    with open(os.path.join(DETECTION_RECORD, "README.md"), "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description="Agreement and detection figures on the full-size scenes")
    parser.add_argument("--jobs", type=int, default=4, help="scenes processed side by side, at most 4")
    parser.add_argument("--scenes", nargs="*", help="scene names, all full-size scenes when absent")
    parser.add_argument("--fresh", action="store_true", help="render every scene again")
    arguments = parser.parse_args()
    jobs = max(1, min(4, arguments.jobs))

    # Check the tools and inputs
    if not os.access(MODEL, os.X_OK):
        print("figures: %s is missing, build it with make -f model/model.mk" % MODEL)
        return 1
    names = arguments.scenes or sorted(os.path.basename(path)[:-5]
                                       for path in glob.glob(os.path.join(SCENE_FOLDER, "full_*.json")))
    if not names:
        print("figures: no full-size scenes in " + SCENE_FOLDER)
        return 1
    with open(os.path.join(CLASSIFIER, "classifier.json")) as handle:
        classifier = json.load(handle)
    commit = short_commit()
    modified = modified_inputs()
    log("commit %s, %d levels against %d, %d scenes, %d jobs%s" % (commit, LEVELS, FORMER_LEVELS, len(names), jobs,
                                              ", modified inputs: " + " ".join(modified) if modified else ""))

    # Render and run every scene
    failures = []
    truths = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(process_scene, name, classifier, arguments.fresh): name for name in names}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            try:
                truths[name] = future.result()
            except (Failure, OSError, ValueError, KeyError) as error:
                failures.append("%s: %s" % (name, error))
                log("%s: FAILED: %s" % (name, error))
    done = [name for name in names if name in truths]

    # Compare fixed and floating-point decisions
    agreement = {}
    for name in done:
        agreement[name] = {}
        for tag, bits, _ in WIDTHS:
            try:
                result = run_agreement(os.path.join(BUILD_FOLDER, name, "run_" + tag))
            except Failure as error:
                failures.append(str(error))
                log("FAILED: %s" % error)
                continue
            agreement[name][tag] = result
            value = share(result["agree"], result["total"])
            log("%s: %d-bit agreement %.4f (%d of %d windows)%s" % (
                name, bits, value, result["agree"], result["total"],
                "" if value >= AGREEMENT_LIMIT else ", below %.2f" % AGREEMENT_LIMIT))
            # The requirement counts scored windows over all scenes, so a single scene below the bar
            # is listed in the record but does not fail the run.
    complete = [name for name in done if len(agreement[name]) == len(WIDTHS)]
    for tag, bits, _ in WIDTHS:
        agree = sum(agreement[name][tag]["agree"] for name in complete)
        total = sum(agreement[name][tag]["total"] for name in complete)
        value = share(agree, total)
        log("all scenes: %d-bit agreement %.4f (%d of %d windows)" % (bits, value, agree, total))
        if total == 0 or value < AGREEMENT_LIMIT:
            failures.append("overall %d-bit agreement %.4f below %.2f" % (bits, value, AGREEMENT_LIMIT))

    # Write the miss lists and the agreement record
    if complete:
        os.makedirs(AGREEMENT_RECORD, exist_ok=True)
        for tag, _, _ in WIDTHS:
            rows = [(name,) + row for name in complete for row in agreement[name][tag]["differing"]]
            write_miss_list(os.path.join(AGREEMENT_RECORD, "misses_%s.txt" % tag), rows)
        write_agreement_record(commit, modified, complete, agreement, classifier,
                               describe_misses(agreement, complete, classifier))
        log("wrote %s" % os.path.relpath(AGREEMENT_RECORD, ROOT))

    # Score the detections against the truth at every level count
    instances = {levels: [] for levels, _ in DETECTION_RUNS}
    pair_results = {levels: {} for levels, _ in DETECTION_RUNS}
    near_windows = []
    for name in done:
        for levels, tag in DETECTION_RUNS:
            try:
                scene_instances, results, near = evaluate_scene(
                    name, truths[name], os.path.join(BUILD_FOLDER, name, "run_" + tag), levels)
            except (Failure, KeyError, TypeError) as error:
                failures.append("%s at %d levels: %s" % (name, levels, error))
                log("%s: FAILED at %d levels: %s" % (name, levels, error))
                continue
            instances[levels] += scene_instances
            pair_results[levels][name] = results
            if levels == LEVELS:
                near_windows += near
            found = sum(1 for item in scene_instances if item["found_standard"])
            false = sum(item["false_standard"] for item in results)
            log("%s: %d levels, %d of %d figures found, %d false detections in %d pairs, %d windows of scale %d" % (
                name, levels, found, len(scene_instances), false, len(results), len(near), NEAR_SCALE))
    scored = [name for name in names if all(name in pair_results[levels] for levels, _ in DETECTION_RUNS)]
    if scored:
        write_detection_record(commit, modified, instances, pair_results, near_windows, scored)
        log("wrote %s" % os.path.relpath(DETECTION_RECORD, ROOT))

    if failures or len(scored) != len(names) or len(complete) != len(names):
        for failure in failures:
            print("figures: FAIL: " + failure)
        print("figures: FAIL")
        return 1
    print("figures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
