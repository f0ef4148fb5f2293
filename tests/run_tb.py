#!/usr/bin/env python3
"""Top-level testbench runner"""

import argparse
import concurrent.futures
import csv
import glob
import hashlib
import inspect
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))
import release  # noqa: E402

BUILD = os.path.join(ROOT, "build", "tb")
CASES = os.path.join(ROOT, "tests", "cases", "tb")
SCENES = os.path.join(ROOT, "tests", "cases", "scenes")
TB = os.path.join(ROOT, "tb")
MODEL = os.path.join(ROOT, "build", "model", "detector_model")
SCENEGEN = os.path.join(ROOT, "tools", "scenegen.py")
WEIGHTS = os.path.join(ROOT, "data", "classifier", "weights_q12.hex")
CLASSIFIER = os.path.join(ROOT, "data", "classifier", "classifier.json")
WEIGHT_WORDS = os.path.join(ROOT, "data", "classifier", "weights_q12_words.hex")
LIBRARIES = {"asic": "rtl/lib/asic.f", "ecp5": "rtl/lib/ecp5.f"}
RTL_LIST = None
EXTRA_PLUSARGS = []
COVERAGE_DIR = None

# Start every register without a reset from a random value (0 zeros, 1 ones)
INITIAL_STATE = 2
INITIAL_SEED = 7

# Wall-clock limit of one simulation in seconds, at least 30 s per simulated ms
WALL_LIMIT = 1800

SENSOR_PIXEL_HZ = 74.25e6

# Scale the 15 ms PLL lock time to short frames, at most 0.45 of a frame period
PLL_LOCK_NS = 500000
SDRAM_PERIOD_NS = 8.0
CORE_PERIOD_NS = 20.0

# Core settings of the specification with their defaults
CORE_DEFAULTS = {
    "WIDTH": 1920, "HEIGHT": 1080, "LINE_PERIOD": 2940, "PAIR_LINES": 1125,
    "U_MARGIN": 2, "FIT_FIRST_BIN": 135, "FIT_LAST_BIN": 259, "FIT_MIN_COUNT": 20, "FIT_MIN_POINTS": 8,
    "DEFAULT_PLANE_A": 32768, "DEFAULT_PLANE_B": -4423680,
    "PROP_MIN_DISPARITY": 4, "PROP_MIN_COUNT": 24, "ROI_WIDTH": 10, "ROI_HEIGHT": 18,
}

TRACE_NAMES = {1: "pair taken", 2: "pair dropped", 3: "stereo lost", 4: "stereo regained",
               5: "proposal", 6: "detection", 7: "end of pair", 8: "replay underrun",
               9: "trace entries lost"}


def log(text):
    print(text, flush=True)


class CaseError(Exception):
    """A case that cannot be prepared or run"""


def release_levels():
    """Read the number of disparity levels of the release build"""
    path = os.path.join(ROOT, "rtl", "top", "release.vh")
    try:
        return release.disparity_levels(path)
    except (OSError, ValueError) as error:
        raise CaseError(str(error))


# Register map

def load_regmap(path):
    """Read the register map of the host port, one register or table a line"""
    registers = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0][:3] != ["address", "domain", "name"]:
        raise CaseError(f"{path}: the first line must name the columns address, domain, name")
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        match = re.fullmatch(r"([A-Z][A-Z0-9_]*)(?:\[(\d+)\])?", row[2])
        if len(row) < 3 or not match:
            raise CaseError(f"{path}:{number}: cannot read '{','.join(row)}'")
        registers[match.group(1)] = {"address": int(row[0], 0), "domain": row[1],
                                     "count": int(match.group(2) or 1), "stride": 1}
    return registers


def register_address(registers, token):
    match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)(?:\[(\d+)\])?", token)
    if not match:
        return int(token, 0)
    name, index = match.group(1), int(match.group(2) or 0)
    if name not in registers:
        raise CaseError(f"register {name} is not in the register map")
    entry = registers[name]
    if index >= entry["count"]:
        raise CaseError(f"register {name}[{index}] is beyond its {entry['count']} entries")
    return entry["address"] + index * entry["stride"]


# Case files

class Case:
    def __init__(self, path):
        self.path = path
        self.name = os.path.splitext(os.path.basename(path))[0]
        self.review = []
        self.ci = False
        self.full = False
        self.ci_libraries = []
        self.scene = None
        self.timing = None
        self.settings = {}
        self.plusargs = []
        self.pairs = ["pair"] * 3
        self.expect = "model"
        self.masks = []
        self.checks = []
        self.script = []
        self.timeout_ms = None
        self.run_ms = None
        self.min_records = None
        self.inject = None
        self.resync_ms = None
        self.run_frames = None
        self.parse()
        if self.expect == "resync" and self.run_ms is None and self.run_frames is None:
            raise CaseError(f"{self.path}: expect resync needs run_ms or run_frames")

    def parse(self):
        in_script = False
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                if in_script:
                    self.script.append((number, line.rstrip("\n")))
                    continue
                text = line.strip()
                if text.startswith(("# Design review", "# Requirement")):
                    self.review.append(text[2:])
                words = text.split("#", 1)[0].split()
                if not words:
                    continue
                key, args = words[0], words[1:]
                where = f"{self.path}:{number}"
                if key == "ci":
                    self.ci = True
                    self.ci_libraries = args or ["asic", "ecp5"]
                    if any(name not in ("asic", "ecp5") for name in self.ci_libraries):
                        raise CaseError(f"{where}: ci takes asic, ecp5 or both")
                elif key == "full":
                    self.full = True
                elif key == "scene":
                    self.scene = args[0]
                elif key == "timing":
                    self.timing = [int(value) for value in args]
                    if len(self.timing) != 4:
                        raise CaseError(f"{where}: timing LINE_TOTAL FRAME_LINES LINE_PERIOD PAIR_LINES")
                elif key == "set":
                    self.settings[args[0]] = args[1] if len(args) == 2 else " ".join(args[1:])
                elif key in ("sensor", "host", "sdram"):
                    prefixes = {"sensor": None, "host": ["host"], "sdram": ["sdram"]}[key]
                    if key == "sensor":
                        side, args = args[0], args[1:]
                        prefixes = {"left": ["sen_l"], "right": ["sen_r"], "both": ["sen_l", "sen_r"]}[side]
                    if len(args) % 2:
                        raise CaseError(f"{where}: {key} options come as name value pairs")
                    for prefix in prefixes:
                        for index in range(0, len(args), 2):
                            self.plusargs.append(f"+{prefix}_{args[index]}={args[index + 1]}")
                elif key == "plusarg":
                    self.plusargs.extend(args)
                elif key == "pairs":
                    if len(args) == 1 and args[0].isdigit():
                        self.pairs = ["pair"] * int(args[0])
                    else:
                        self.pairs = args
                elif key == "expect":
                    self.expect = args[0]
                    if self.expect not in ("model", "resync", "none"):
                        raise CaseError(f"{where}: expect model, resync MS or none")
                    if self.expect == "resync":
                        self.resync_ms = args[1]
                elif key == "mask":
                    self.masks.extend(args)
                elif key == "check":
                    self.checks.append((where, args))
                elif key == "timeout_ms":
                    self.timeout_ms = float(args[0])
                elif key == "run_ms":
                    self.run_ms = float(args[0])
                elif key == "run_frames":
                    self.run_frames = float(args[0])
                elif key == "min_records":
                    self.min_records = int(args[0])
                elif key == "inject_rois":
                    self.inject = args
                elif key == "script":
                    in_script = True
                else:
                    raise CaseError(f"{where}: unknown directive '{key}'")
        if not self.review:
            raise CaseError(f"{self.path}: no '# Design review' or '# Requirement' line names what is covered")
        if self.scene is None:
            raise CaseError(f"{self.path}: no scene")


# Scenes

def scene_geometry(case):
    if case.scene.startswith("pattern"):
        words = case.scene.split(":")
        width, height = (int(words[1]), int(words[2])) if len(words) == 3 else (640, 160)
        return width, height, 0
    path = os.path.join(SCENES, case.scene + ".json")
    with open(path) as handle:
        scene = json.load(handle)
    crop = scene.get("crop", [0, 0, 1920, 1080])
    return crop[2], crop[3], crop[1]


def write_pgm(path, image):
    height, width = len(image), len(image[0])
    with open(path, "wb") as handle:
        handle.write(f"P5\n{width} {height}\n4095\n".encode())
        data = bytearray()
        for row in image:
            for value in row:
                data += bytes((value >> 8, value & 255))
        handle.write(data)


def pattern_pair(width, height):
    """A textured wall 2 pixels apart in the views and two blocks 16 and 24 pixels apart in front of it"""
    import numpy
    generator = numpy.random.default_rng(5)
    coarse = generator.integers(600, 3400, size=(height // 4 + 2, (width + 64) // 4 + 2))
    texture = numpy.kron(coarse, numpy.ones((4, 4)))[:height, :width + 64]
    texture = texture + generator.integers(-300, 300, size=texture.shape)
    left = texture[:, :width]
    right = texture[:, 2:width + 2].copy()
    for first, last, shift in ((width // 4, width // 2, 16), (2 * width // 3, 5 * width // 6, 24)):
        for x in range(first, last):
            right[:, x - shift] = left[:, x]
    return numpy.clip(left, 1, 4094).astype(int), numpy.clip(right, 1, 4094).astype(int)


SCENE_LOCK = threading.Lock()


def prepare_scene(case):
    """Render the scene once and return its folder"""
    # Cases are prepared in parallel threads, and several share a scene
    with SCENE_LOCK:
        return render_scene(case)


def render_scene(case):
    if case.scene.startswith("pattern"):
        width, height, _ = scene_geometry(case)
        folder = os.path.join(BUILD, "scenes", f"pattern_{width}x{height}")
        os.makedirs(folder, exist_ok=True)
        # Render again when the generator's code changes
        digest = hashlib.sha256(inspect.getsource(pattern_pair).encode()).hexdigest()
        stamp = os.path.join(folder, "stamp")
        if not os.path.exists(stamp) or open(stamp).read() != digest:
            left, right = pattern_pair(width, height)
            write_pgm(os.path.join(folder, "left.pgm"), left.tolist())
            write_pgm(os.path.join(folder, "right.pgm"), right.tolist())
            for side in ("left", "right"):
                with open(os.path.join(folder, f"remap_{side}.hex"), "w") as handle:
                    handle.write("00000000\n" * 576)
            with open(stamp, "w") as handle:
                handle.write(digest)
        return folder

    source = os.path.join(SCENES, case.scene + ".json")
    if not os.path.exists(source):
        raise CaseError(f"scene {source} does not exist")
    if not os.path.exists(SCENEGEN):
        raise CaseError("tools/scenegen.py does not exist")
    digest = hashlib.sha256(open(source, "rb").read() + open(SCENEGEN, "rb").read()).hexdigest()
    folder = os.path.join(BUILD, "scenes", case.scene)
    stamp = os.path.join(folder, "stamp")
    if os.path.exists(stamp) and open(stamp).read() == digest:
        return folder
    log(f"  render {case.scene}")
    shutil.rmtree(folder, ignore_errors=True)
    # The sensor model repeats one still, so a walking scene plays its first frame
    result = subprocess.run([sys.executable, SCENEGEN, source, folder, "--frames", "1"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"scenegen failed on {case.scene}: {result.stderr.strip()[-400:]}")
    for name in ("left.pgm", "right.pgm", "remap_left.hex", "remap_right.hex"):
        if not os.path.exists(os.path.join(folder, name)):
            raise CaseError(f"scenegen wrote no {name} for {case.scene}")
    with open(stamp, "w") as handle:
        handle.write(digest)
    return folder


def read_remap(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text and not text.startswith("@"):
                words.append(int(text, 16))
    return words


# Settings shared by the model and the register script

def case_settings(case):
    width, height, crop_y = scene_geometry(case)
    if case.timing:
        line_total, frame_lines, line_period, pair_lines = case.timing
    else:
        # Keep the replayed line slower than the sensor line and the pair within two frames
        line_total = width + 280
        frame_lines = height + 45
        line_period = min(width + 380, int(1.3 * line_total))
        pair_lines = height + 45
    fsync_period = math.ceil(frame_lines * line_total / SENSOR_PIXEL_HZ * 1e9 / SDRAM_PERIOD_NS)

    settings = dict(CORE_DEFAULTS)
    settings.update({"WIDTH": width, "HEIGHT": height, "LINE_PERIOD": line_period, "PAIR_LINES": pair_lines})

    # Move the default plane and the fit bins into the crop's rows
    settings["DEFAULT_PLANE_B"] = crop_y * 8192 - 4423680
    settings["FIT_FIRST_BIN"] = max(0, math.ceil(135 - crop_y / 4))
    settings["FIT_LAST_BIN"] = max(0, math.floor(259 - crop_y / 4))

    if not os.path.exists(CLASSIFIER):
        raise CaseError("data/classifier/classifier.json does not exist")
    with open(CLASSIFIER) as handle:
        classifier = json.load(handle)
    try:
        settings["CLF_BIAS"] = int(classifier["q12"]["bias"])
        settings["CLF_THRESHOLD"] = int(classifier["q12"]["threshold"])
    except (KeyError, TypeError, ValueError):
        raise CaseError("data/classifier/classifier.json has no q12 bias and threshold")

    line_ns = line_total / SENSOR_PIXEL_HZ * 1e9
    design = {"FRAME_WIDTH": width, "FRAME_HEIGHT": height, "FSYNC_PERIOD": fsync_period,
              "SKEW_LIMIT": math.ceil(2 * line_ns / SDRAM_PERIOD_NS) + 4}
    levels = release_levels()
    scale_of_d = release.default_scale_of_d(levels)
    names = {"line_ns": line_ns, "frame_ns": fsync_period * SDRAM_PERIOD_NS,
             "sdram_ns": SDRAM_PERIOD_NS}
    for name, value in case.settings.items():
        if value.startswith("{") and value.endswith("}"):
            expression = value[1:-1]
            if not re.fullmatch(r"[0-9a-z_+\-*/(). ]+", expression):
                raise CaseError(f"{case.path}: cannot evaluate {value}")
            value = str(int(round(eval(expression, {"__builtins__": {}}, names))))
        if name == "SCALE_OF_D":
            # Accept value*count runs, for example 31*4 0*66
            values = []
            for word in value.split():
                entry, _, count = word.partition("*")
                values += [int(entry, 0)] * int(count or 1)
            if len(values) != levels:
                raise CaseError(f"{case.path}: SCALE_OF_D needs {levels} values (DETECTOR_ND), got {len(values)}")
            scale_of_d = values
        elif name in settings:
            settings[name] = int(value, 0)
        else:
            design[name] = int(value, 0)
    geometry = {"width": width, "height": height, "line_total": line_total, "frame_lines": frame_lines,
                "levels": levels}
    return settings, design, scale_of_d, geometry


# Register script

def expand_script(case, registers, settings, design, scale_of_d, scene_folder, geometry, variables):
    """Expand macros, names and {expressions} into the numeric script of the host model"""
    lines = []

    def emit(text, origin):
        lines.append((text, origin))

    def expand(source):
        index = 0
        while index < len(source):
            number, text = source[index]
            words = text.split("#", 1)[0].split()
            if not words:
                index += 1
                continue
            if words[0] == "repeat":
                depth, end = 1, index + 1
                while end < len(source):
                    inner = source[end][1].split()
                    if inner and inner[0] == "repeat":
                        depth += 1
                    elif inner and inner[0] == "end":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                if end == len(source):
                    raise CaseError(f"{case.path}:{number}: repeat without end")
                body = source[index + 1:end]
                for count in range(int(words[1])):
                    expand([(line_number, substitute(body_text, count, line_number))
                            for line_number, body_text in body])
                index = end + 1
                continue
            if "{" in text:
                text = substitute(text, 0, number)
                words = text.split("#", 1)[0].split()
            if words[0] == "configure":
                configure(number)
            elif words[0] in ("w", "r", "poll"):
                fields = [words[0], f"0x{register_address(registers, words[1]):04x}"]
                for word in words[2:]:
                    fields.append(word if word == "*" else f"0x{value_of(word, number) & 0xFFFFFFFF:08x}")
                if words[0] == "poll":
                    fields[-1] = str(value_of(words[-1], number))
                emit(" ".join(fields), (number, words[1], words[0]))
            elif words[0] == "say":
                emit(text.strip(), (number, None, "say"))
            else:
                emit(" ".join(words), (number, None, words[0]))
            index += 1

    def substitute(text, count, number):
        names = dict(variables, i=count)

        def evaluate(match):
            expression = match.group(1)
            if not re.fullmatch(r"[0-9a-z_+\-*/(). ]+", expression):
                raise CaseError(f"{case.path}:{number}: cannot evaluate {{{expression}}}")
            try:
                return str(int(eval(expression, {"__builtins__": {}}, names)))
            except (NameError, SyntaxError, ZeroDivisionError) as error:
                raise CaseError(f"{case.path}:{number}: cannot evaluate {{{expression}}}: {error}")
        return re.sub(r"\{([^}]*)\}", evaluate, text)

    def value_of(word, number):
        if word in settings:
            return settings[word]
        if word in design:
            return design[word]
        try:
            return int(word, 0)
        except ValueError:
            raise CaseError(f"{case.path}:{number}: cannot read value '{word}'")

    def configure(number):
        # Wait until the core and SDRAM register ports are open
        emit(f"poll 0x{register_address(registers, 'DOMAIN_STATUS'):04x} 0x00000003 0x00000003 5000000",
             (number, "DOMAIN_STATUS", "poll"))
        for name, value in settings.items():
            emit(f"w 0x{register_address(registers, name):04x} 0x{value & 0xFFFFFFFF:08x}", (number, name, "w"))
        for name, value in design.items():
            emit(f"w 0x{register_address(registers, name):04x} 0x{value & 0xFFFFFFFF:08x}", (number, name, "w"))

        # Check that the design is the build of the model's level count
        # The table must fill every entry, since an entry left out keeps its reset value in the RTL.
        levels = geometry["levels"]
        if registers.get("SCALE_OF_D", {}).get("count") != levels:
            raise CaseError(f"the register map gives {registers.get('SCALE_OF_D', {}).get('count')} SCALE_OF_D "
                            f"entries, DETECTOR_ND is {levels}")
        emit(f"r 0x{register_address(registers, 'VERSION'):04x} 0x{levels:08x} 0x000000ff",
             (number, "VERSION", "r"))
        for index, value in enumerate(scale_of_d):
            emit(f"w 0x{register_address(registers, f'SCALE_OF_D[{index}]'):04x} 0x{value:08x}",
                 (number, "SCALE_OF_D", "w"))

        # Load only the grid nodes that the frame reads
        columns = min(30, (geometry["width"] - 1) // 64 + 1)
        rows = min(17, (geometry["height"] - 1) // 64 + 1)
        for side, name in (("left", "REMAP_LEFT"), ("right", "REMAP_RIGHT")):
            grid = read_remap(os.path.join(scene_folder, f"remap_{side}.hex"))
            for gy in range(rows + 1):
                for gx in range(columns + 1):
                    node = gy * 32 + gx
                    emit(f"w 0x{register_address(registers, f'{name}[{node}]'):04x} 0x{grid[node]:08x}",
                         (number, name, "w"))

        # Wait for the SDRAM initialization before capture can be enabled
        # A frame taken earlier can overflow a sensor FIFO while the controller
        # still runs its power-up sequence.
        emit(f"poll 0x{register_address(registers, 'BRIDGE_STATUS'):04x} 0x00000080 0x00000080 5000000",
             (number, "BRIDGE_STATUS", "poll"))

    expand(case.script)
    return lines


# Model

def run_model(case, folder, settings, scale_of_d, scene_folder, levels):
    if not os.path.exists(MODEL):
        raise CaseError("build/model/detector_model does not exist")
    if not os.path.exists(WEIGHTS):
        raise CaseError("data/classifier/weights_q12.hex does not exist")
    model_folder = os.path.join(folder, "model")
    os.makedirs(model_folder, exist_ok=True)
    settings_path = os.path.join(model_folder, "settings.txt")
    with open(settings_path, "w") as handle:
        for name, value in settings.items():
            handle.write(f"{name} {value}\n")
        handle.write(f"disparity_levels {levels}\n")
        handle.write("scale_of_d " + " ".join(str(value) for value in scale_of_d) + "\n")
        handle.write(f"remap_left {os.path.join(scene_folder, 'remap_left.hex')}\n")
        handle.write(f"remap_right {os.path.join(scene_folder, 'remap_right.hex')}\n")
        handle.write(f"weights {WEIGHTS}\n")
    pairs_path = os.path.join(model_folder, "pairs.txt")
    with open(pairs_path, "w") as handle:
        for pair in case.pairs:
            words = pair.split(":")
            head = "empty" if words[0] == "empty" else \
                f"{os.path.join(scene_folder, 'left.pgm')} {os.path.join(scene_folder, 'right.pgm')}"
            handle.write(" ".join([head] + words[1:]) + "\n")
    result = subprocess.run([MODEL, "--settings", settings_path, "--pairs", pairs_path, "--out", model_folder,
                             "--quiet"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CaseError(f"model failed: {(result.stdout + result.stderr).strip()[-400:]}")
    return read_records(os.path.join(model_folder, "records.hex"))


def read_records(path):
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if not re.fullmatch(r"[0-9a-fA-F]{16}", text):
                raise CaseError(f"{path}:{number}: cannot read record '{text}'")
            records.append(int(text, 16))
    return records


def record_mask(record, masks):
    mask = (1 << 64) - 1
    if record >> 62 == 2 and "sequence" in masks:
        mask &= ~(0xFFF << 46)
    return mask


def describe(record):
    if record >> 62 == 2:
        return (f"end of frame lost {record >> 61 & 1} empty {record >> 60 & 1} aborted {record >> 59 & 1} "
                f"overflow {record >> 58 & 1} sequence {record >> 46 & 0xFFF} detections {record >> 37 & 0x1FF} "
                f"rois {record >> 29 & 0xFF} dropped {record >> 21 & 0xFF} windows {record & 0x1FFFFF}")
    if record >> 62 == 0:
        score = record & 0xFFFFFFFF
        score -= (1 << 32) if score >> 31 else 0
        return f"detection scale {record >> 57 & 31} x {record >> 45 & 0xFFF} y {record >> 33 & 0xFFF} score {score}"
    return "undefined record type"


# Verilator build

def rtl_sources():
    listed = RTL_LIST or os.path.join(ROOT, "rtl", "rtl.f")
    if RTL_LIST and not os.path.exists(listed):
        raise CaseError(f"{listed} does not exist")
    if os.path.exists(listed):
        return [os.path.join(ROOT, line.strip()) for line in open(listed)
                if line.strip() and not line.startswith(("#", "//"))]
    sources = []
    for folder in sorted(glob.glob(os.path.join(ROOT, "rtl", "*"))):
        if os.path.basename(folder) != "lib" and os.path.isdir(folder):
            sources += sorted(glob.glob(os.path.join(folder, "**", "*.v"), recursive=True))
    return sources


def library_sources(library):
    path = os.path.join(ROOT, LIBRARIES[library])
    if not os.path.exists(path):
        raise CaseError(f"{LIBRARIES[library]} does not exist")
    sources = []
    for line in open(path):
        text = line.split("//", 1)[0].split("#", 1)[0].strip()
        if text:
            sources.append(os.path.join(ROOT, text))
    simulation = os.path.join(ROOT, "rtl", "lib", "ecp5_sim.f")
    if library == "ecp5" and LIBRARIES["ecp5"] == "rtl/lib/ecp5.f" and os.path.exists(simulation):
        for line in open(simulation):
            text = line.split("//", 1)[0].strip()
            if text and os.path.join(ROOT, text) not in sources:
                sources.append(os.path.join(ROOT, text))
    return sources


def build_testbench(library, probes, jobs):
    sources = library_sources(library) + rtl_sources()
    if not any("module detector_top" in open(path, errors="replace").read() for path in sources):
        raise CaseError("no RTL source defines detector_top")
    folder = os.path.join(BUILD, "bin", library + ("_probes" if probes else "") + ("_coverage" if COVERAGE_DIR else ""))
    binary = os.path.join(folder, "tb_top")
    models = sorted(glob.glob(os.path.join(TB, "models", "*.v"))) + [os.path.join(TB, "access_probe.v")]
    command = ["verilator", "--binary", "--timing", "-O3", "--top-module", "tb_top", "-Mdir", folder,
               "-o", "tb_top", "--build-jobs", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-CFLAGS", "-O2",
               f"+define+LIB_PLL_LOCK_TIME_NS={PLL_LOCK_NS}",
               f'+define+TB_WEIGHT_FILE="{WEIGHT_WORDS}"',
               "-I" + TB, "+define+TB_HOOKS"] + (["+define+TB_PROBES"] if probes else []) + models + \
              [os.path.join(TB, "tb_top.v")] + sources + (["--coverage-line"] if COVERAGE_DIR else [])
    # Leave the build parallelism out of the digest, so that --jobs does not force a rebuild
    settings = [word for index, word in enumerate(command)
                if word != "--build-jobs" and (index == 0 or command[index - 1] != "--build-jobs")]
    digest = hashlib.sha256(" ".join(settings).encode())
    for path in models + [os.path.join(TB, "tb_top.v")] + sorted(glob.glob(os.path.join(TB, "*.vh"))) + sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(folder, "stamp")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary
    os.makedirs(folder, exist_ok=True)
    log(f"build testbench with {LIBRARIES[library]}{' and probes' if probes else ''}")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CaseError(f"Verilator build with {LIBRARIES[library]} failed: " + " | ".join(errors[:4]))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    log(f"build with {LIBRARIES[library]} took {time.time() - started:.0f} s")
    return binary


# Checks after a run

def read_log(path):
    entries = []
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) == 5:
                entries.append({"time": float(words[0]), "line": int(words[1]), "kind": words[2],
                                "status": int(words[3]), "data": int(words[4], 16)})
    return entries


def read_timed(path):
    entries = []
    if os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) == 2:
                entries.append((float(words[0]), int(words[1], 16)))
    return entries


def compare(value, operator, wanted):
    return {"==": value == wanted, "!=": value != wanted, ">=": value >= wanted,
            "<=": value <= wanted, ">": value > wanted, "<": value < wanted}[operator]


def run_checks(case, run_folder, line_map, settings, design, model_folder=None):
    """Return a list of failures of the case's own checks"""
    failures = []
    responses = read_log(os.path.join(run_folder, "host.log"))
    records = read_timed(os.path.join(run_folder, "records.hex.time"))
    trace = read_timed(os.path.join(run_folder, "trace.txt"))
    frame_ns = design["FSYNC_PERIOD"] * SDRAM_PERIOD_NS
    pair_ns = settings["PAIR_LINES"] * settings["LINE_PERIOD"] * CORE_PERIOD_NS

    for where, args in case.checks:
        kind = args[0]
        if kind == "register":
            name, operator, wanted = args[1], args[2], int(args[3], 0)
            reads = [entry for entry in responses if entry["kind"] == "r" and entry["status"] == 0 and
                     line_map.get(entry["line"], (None, None))[1] == name]
            if not reads:
                failures.append(f"{where}: no successful read of {name}")
            elif not compare(reads[-1]["data"], operator, wanted):
                failures.append(f"{where}: {name} read {reads[-1]['data']}, wanted {operator} {wanted}")
            else:
                log(f"  check {name} = {reads[-1]['data']} ({operator} {wanted})")
        elif kind == "status":
            name, pattern = args[1], args[2]
            statuses = "".join(str(entry["status"]) for entry in responses
                               if entry["kind"] == "r" and line_map.get(entry["line"], (None, None))[1] == name)
            if not re.fullmatch(pattern, statuses):
                failures.append(f"{where}: statuses of {name} are '{statuses}', wanted {pattern}")
            else:
                log(f"  check statuses of {name}: {statuses}")
        elif kind == "trace":
            entry_type, operator, wanted = int(args[1]), args[2], int(args[3])
            fields = dict(word.split("=") for word in args[4:])
            count = 0
            for _, entry in trace:
                if entry >> 60 != entry_type:
                    continue
                payload = entry & 0xFFFFFFFF
                if "reason" in fields and (payload & 15) != int(fields["reason"]):
                    continue
                count += 1
            if not compare(count, operator, wanted):
                failures.append(f"{where}: {count} trace entries '{TRACE_NAMES.get(entry_type)}' "
                                f"{fields or ''}, wanted {operator} {wanted}")
            else:
                log(f"  check {count} trace entries '{TRACE_NAMES.get(entry_type)}' {fields or ''}")
        elif kind == "eof":
            index, field, operator, wanted = int(args[1]), args[2], args[3], int(args[4])
            ends = [record for _, record in records if record >> 62 == 2]
            if index >= len(ends):
                failures.append(f"{where}: no end-of-frame record {index}")
            else:
                value = eof_field(ends[index], field)
                if not compare(value, operator, wanted):
                    failures.append(f"{where}: end-of-frame record {index} has {field} {value}, wanted {operator} {wanted}")
                else:
                    log(f"  check end-of-frame record {index}: {field} {value}")
        elif kind == "first_access":
            # Fewest domain clocks between the end of a reset and the next access, from the probes
            domain, operator, wanted = args[1], args[2], int(args[3])
            counts = [int(match.group(1)) for match in re.finditer(
                rf"tb: {domain} access (\d+) clocks after its reset ended",
                open(os.path.join(run_folder, "sim.log"), errors="replace").read())]
            if not counts:
                failures.append(f"{where}: no {domain} access after a reset was probed")
            elif not compare(min(counts), operator, wanted):
                failures.append(f"{where}: the earliest {domain} access came {min(counts)} clocks after its "
                                f"reset ended, wanted {operator} {wanted}")
            else:
                log(f"  check earliest {domain} access {min(counts)} clocks after its reset ended")
        elif kind == "drops":
            # Sum of the last reads of every drop counter
            operator, wanted = args[1], int(args[2])
            total, missing = 0, []
            for name in DROP_COUNTERS:
                reads = [entry for entry in responses if entry["kind"] == "r" and entry["status"] == 0 and
                         line_map.get(entry["line"], (None, None))[1] == name]
                if reads:
                    total += reads[-1]["data"]
                else:
                    missing.append(name)
            if missing:
                failures.append(f"{where}: no successful read of {', '.join(missing)}")
            elif not compare(total, operator, wanted):
                failures.append(f"{where}: {total} drops in all, wanted {operator} {wanted}")
            else:
                log(f"  check {total} drops in all ({operator} {wanted})")
        elif kind == "records":
            operator, wanted = args[1], int(args[2])
            if not compare(len(records), operator, wanted):
                failures.append(f"{where}: {len(records)} records, wanted {operator} {wanted}")
        elif kind == "stereo_lost":
            if args[1] == "both":
                # No pair is formed while both clocks are away
                stop_at, returned = clock_stop(run_folder, "both")
                starts = [start for start in read_pair_starts(run_folder)
                          if stop_at + frame_ns < start["time"] < returned]
                if starts:
                    failures.append(f"{where}: {len(starts)} pairs started while both clocks were away, "
                                    f"the first at {starts[0]['time'] / 1e6:.3f} ms")
                else:
                    log(f"  check no pair started while both clocks were away")
                continue
            # Lost end-of-frame records every two frame periods while the clock is away
            stop_at, returned = clock_stop(run_folder, args[1])
            stop_for = returned - stop_at
            lost = [time_ns for time_ns, record in records if record >> 62 == 2 and record >> 61 & 1]
            during = [time_ns for time_ns in lost if stop_at + 2 * frame_ns < time_ns < stop_at + stop_for]
            expected = int((stop_for - 2 * frame_ns) / (2 * frame_ns)) - 1
            gaps = [later - earlier for earlier, later in zip(during, during[1:])]
            unflagged = [time_ns for time_ns, record in records if record >> 62 == 2 and not record >> 61 & 1
                         and stop_at + 2 * frame_ns < time_ns < stop_at + stop_for]
            if len(during) < max(1, expected):
                failures.append(f"{where}: {len(during)} lost end-of-frame records while the clock was away, "
                                f"wanted at least {max(1, expected)}")
            elif any(abs(gap - 2 * frame_ns) > 0.1 * frame_ns for gap in gaps):
                failures.append(f"{where}: lost records {', '.join(f'{gap / 1e6:.3f}' for gap in gaps)} ms apart, "
                                f"wanted {2 * frame_ns / 1e6:.3f}")
            elif unflagged:
                failures.append(f"{where}: an end-of-frame record without stereo lost arrived at "
                                f"{unflagged[0] / 1e6:.3f} ms while the clock was away")
            else:
                log(f"  check {len(during)} lost end-of-frame records while the clock was away")
        elif kind == "recovery":
            # First pair started in the core after the return, neither empty nor lost and not aborted
            frames = float(args[2])
            returned = clock_stop(run_folder, args[1])[1]
            ends = {eof_field(record, "sequence"): record for _, record in records if record >> 62 == 2}
            good = [start for start in read_pair_starts(run_folder)
                    if start["time"] > returned and not start["empty"] and not start["lost"]
                    and start["sequence"] in ends and not eof_field(ends[start["sequence"]], "aborted")]
            if not good:
                failures.append(f"{where}: no pair started in the core after the clock returned")
            else:
                reached = good[0]["time"] - returned
                measured = reached / frame_ns
                if measured > frames:
                    failures.append(f"{where}: first pair started in the core {reached / 1e6:.3f} ms "
                                    f"({measured:.2f} frames) after the clock returned, limit {frames:g} frames")
                else:
                    log(f"  check first pair started in the core {reached / 1e6:.3f} ms, {measured:.2f} frames, "
                        f"after the clock returned (limit {frames:g} frames)")
        elif kind in ("account", "sensor_pins"):
            failures += account_checks(kind, where, args, responses, line_map, run_folder)
        elif kind == "edge_access":
            # Every armed port of the domain took its forced access in the first clock after each reset
            domain, operator, wanted = args[1], args[2], int(args[3])
            text = open(os.path.join(run_folder, "sim.log"), errors="replace").read()
            armed = re.findall(rf"^tb: edge port {domain} (\w+) armed$", text, re.M)
            if not armed:
                failures.append(f"{where}: no port of the {domain} domain was armed (+edge_domain={domain})")
            for port in armed:
                count = len(re.findall(rf"^tb: edge access {domain} {port} landed in clock 1 ", text, re.M))
                if not compare(count, operator, wanted):
                    failures.append(f"{where}: {count} accesses at {domain} {port} in the first clock after a "
                                    f"reset, wanted {operator} {wanted}")
                else:
                    log(f"  check {count} accesses at {domain} {port} in the first clock after a reset")
        elif kind == "trace_stream":
            failures += check_trace_stream(where, trace, records, model_folder, frame_ns, settings,
                                           [word.split("=") for word in args[1:]])
        elif kind == "trace_accounting":
            # Entries received and entries counted lost add up to the events raised
            match = re.search(r"^tb: trace events raised (\d+) bridge (\d+) core$",
                              open(os.path.join(run_folder, "sim.log"), errors="replace").read(), re.M)
            reads = [entry for entry in responses if entry["kind"] == "r" and entry["status"] == 0 and
                     line_map.get(entry["line"], (None, None))[1] == "TRACE_LOST"]
            if not match:
                failures.append(f"{where}: the testbench reported no count of trace events raised")
            elif not reads:
                failures.append(f"{where}: no successful read of TRACE_LOST")
            else:
                raised = int(match.group(1)) + int(match.group(2))
                lost = reads[-1]["data"]
                entries = sum(1 for _, entry in trace if entry >> 60 != 9)
                reported = sum(entry & 0xFFFF for _, entry in trace if entry >> 60 == 9)
                if entries + lost != raised:
                    failures.append(f"{where}: {entries} entries received and {lost} counted lost, "
                                    f"{raised} events raised")
                elif reported != lost:
                    failures.append(f"{where}: entries of type 9 report {reported} lost, TRACE_LOST reads {lost}")
                else:
                    log(f"  check {entries} entries received and {lost} lost ({reported} reported in-band) "
                        f"of {raised} events raised")
        elif kind == "trace_sent":
            # Every trace packet that the device counted reached the host whole
            reads = [entry for entry in responses if entry["kind"] == "r" and entry["status"] == 0 and
                     line_map.get(entry["line"], (None, None))[1] == "TRACE_SENT"]
            if not reads:
                failures.append(f"{where}: no successful read of TRACE_SENT")
            elif reads[-1]["data"] != len(trace):
                failures.append(f"{where}: TRACE_SENT read {reads[-1]['data']}, the host received {len(trace)}")
            else:
                log(f"  check TRACE_SENT {reads[-1]['data']} equals the trace entries received")
        elif kind in ("sdram_reset", "model_pairs"):
            problem = check_sdram_reset(run_folder) if kind == "sdram_reset" else \
                check_model_pairs(records, run_folder, int(args[1]))
            if problem:
                failures.append(f"{where}: {problem}")
        else:
            failures.append(f"{where}: unknown check '{kind}'")
    return failures


def account_checks(kind, where, args, responses, line_map, run_folder):
    """Compare register reads with the testbench tallies, or the sensor pins with their levels"""
    text = open(os.path.join(run_folder, "sim.log"), errors="replace").read()
    if kind == "sensor_pins":
        levels = re.search(r"tb: \S+ ns sensor pins at the USB reset: left reset_n (\d) scl (\d) sda (\d), "
                           r"right reset_n (\d) scl (\d) sda (\d)", text)
        watched = re.search(r"tb: sensor pins watched for (\d+) USB clocks from the first USB reset, (\d+) differences", text)
        if not levels or not watched:
            return [f"{where}: the sensor pins were not watched across a USB reset"]
        wanted = args[1:]
        if list(levels.groups()) != wanted:
            return [f"{where}: sensor pins at the USB reset {' '.join(levels.groups())}, wanted {' '.join(wanted)}"]
        if int(watched.group(2)) != 0 or int(watched.group(1)) == 0:
            return [f"{where}: sensor pins differed {watched.group(2)} times in {watched.group(1)} USB clocks"]
        log(f"  check sensor pins {' '.join(wanted)} held for {watched.group(1)} USB clocks")
        return []

    # Totals wrap at 2^32, so both sides are compared modulo 2^32
    tallies = {name: int(value) for name, value in re.findall(r"^tb: tally (\w+) (\d+)$", text, re.M)}
    records = read_timed(os.path.join(run_folder, "records.hex.time"))
    tallies["ends_received"] = sum(1 for _, record in records if record >> 62 == 2)

    def value(side):
        total, sign, terms = 0, 1, []
        for token in side:
            if token in "+-":
                sign = 1 if token == "+" else -1
                continue
            if re.fullmatch(r"\d+", token):
                term = int(token)
            elif token.isupper():
                reads = [entry for entry in responses if entry["kind"] == "r" and entry["status"] == 0 and
                         line_map.get(entry["line"], (None, None))[1] == token]
                if not reads:
                    raise CaseError(f"{where}: no successful read of {token}")
                term = reads[-1]["data"]
            elif token in tallies:
                term = tallies[token]
            else:
                raise CaseError(f"{where}: the testbench reported no tally {token}")
            if not re.fullmatch(r"\d+", token):
                terms.append(f"{token} {term}")
            total += sign * term
        return total % (1 << 32), terms

    operators = [index for index, word in enumerate(args) if word in ("==", "!=", ">=", "<=", ">", "<")]
    if len(operators) != 1:
        return [f"{where}: an account check needs one comparison"]
    split = operators[0]
    tokens = [re.findall(r"[A-Za-z_]\w*|\d+|[+-]", " ".join(part)) for part in (args[1:split], args[split + 1:])]
    try:
        (left, left_terms), (right, right_terms) = value(tokens[0]), value(tokens[1])
    except CaseError as error:
        return [str(error)]
    shown = f"{' '.join(args[1:])} ({', '.join(left_terms + right_terms)})"
    if not compare(left, args[split], right):
        return [f"{where}: {shown} does not hold"]
    log(f"  check {shown}")
    return []

DROP_COUNTERS = ["DROP_SKEW", "DROP_MISSING", "DROP_NO_BUFFER", "DROP_CORE_BUSY", "DROP_OVERFLOW", "DROP_LINK",
                 "DROP_ABORT"]

def check_sdram_reset(run_folder):
    """Return a problem unless the SDRAM reset probe fired and passed"""
    text = open(os.path.join(run_folder, "sim.log"), errors="replace").read()
    hit = re.search(r"tb: sdram reset hits (.*)", text)
    result = re.search(r"tb: sdram reset (passed|failed): (.*)", text)
    if not hit or not result:
        return "the SDRAM reset probe did not report a reset inside the chosen burst"
    if result.group(1) != "passed":
        return f"SDRAM reset probe: {result.group(2)}"
    log(f"  check SDRAM reset hits {hit.group(1)}, {result.group(2)}")
    return None


def check_model_pairs(records, run_folder, count):
    """Return a problem unless the first pairs received equal the model's first pairs"""
    model_path = os.path.join(os.path.dirname(run_folder), "expected.hex")
    model_pairs, _ = group_pairs(read_records(model_path))
    got_pairs, _ = group_pairs([record for _, record in records])
    if len(model_pairs) < count or len(got_pairs) < count:
        return f"{len(got_pairs)} pairs received and {len(model_pairs)} in the model, {count} needed"
    for index in range(count):
        if got_pairs[index] != model_pairs[index]:
            position = next((k for k, (a, b) in enumerate(zip(got_pairs[index], model_pairs[index])) if a != b),
                            min(len(got_pairs[index]), len(model_pairs[index])))
            got = got_pairs[index][position] if position < len(got_pairs[index]) else None
            wanted = model_pairs[index][position] if position < len(model_pairs[index]) else None
            return (f"pair {index} record {position} differs from the model: received "
                    f"{describe(got) if got is not None else 'none'}, expected "
                    f"{describe(wanted) if wanted is not None else 'none'}")
    log(f"  check the first {count} pairs equal the model")
    return None


EOF_FIELDS = {"lost": (61, 1), "empty": (60, 1), "aborted": (59, 1), "overflow": (58, 1), "sequence": (46, 0xFFF),
              "detections": (37, 0x1FF), "rois": (29, 0xFF), "dropped": (21, 0xFF), "windows": (0, 0x1FFFFF)}


def eof_field(record, field):
    shift, mask = EOF_FIELDS[field]
    return record >> shift & mask


def clock_stop(run_folder, side):
    """Return the stop and return times of a sensor clock from the simulation log"""
    if side == "both":
        left, right = clock_stop(run_folder, "l"), clock_stop(run_folder, "r")
        return max(left[0], right[0]), max(left[1], right[1])
    pattern = re.compile(rf"sen_{side}: clock stopped at ([0-9.]+) ns until ([0-9.]+) ns")
    for line in open(os.path.join(run_folder, "sim.log"), errors="replace"):
        match = pattern.search(line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise CaseError(f"the {side} sensor clock never stopped")


def read_pair_starts(run_folder):
    """Pair starts of the core timeline, from the simulation log"""
    pattern = re.compile(r"^tb: ([0-9.]+) ns pair start sequence (\d+) empty (\d) lost (\d)$")
    starts = []
    for line in open(os.path.join(run_folder, "sim.log"), errors="replace"):
        match = pattern.match(line)
        if match:
            starts.append({"time": float(match.group(1)), "sequence": int(match.group(2)),
                           "empty": match.group(3) == "1", "lost": match.group(4) == "1"})
    return starts


TRACE_TICK_NS = 16 * SDRAM_PERIOD_NS


def read_model_rois(path):
    """Placed ROIs and dropped proposals of one model pair, as trace payload fields"""
    placed, dropped = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 7 and all(word.isdigit() for word in words):
            lane, slot, _, _, scale, column, disparity = [int(word) for word in words]
            placed.append((column, disparity, scale, lane, slot, 0))
        elif len(words) == 4 and words[0] == "drop" and all(word.isdigit() for word in words[1:]):
            reason, column, disparity = [int(word) for word in words[1:]]
            dropped.append((column, disparity, reason))
        elif words:
            raise CaseError(f"{path}:{number}: cannot read '{line.strip()}'")
    return placed, dropped


def check_trace_stream(where, trace, records, model_folder, frame_ns, settings, expected_events):
    """Check every trace entry against the records, the model and the events the case caused"""
    failures = []
    if not trace:
        return [f"{where}: no trace entries received"]

    # Types and timestamps
    stamps = [entry >> 32 & 0xFFFFFFF for _, entry in trace]
    types = [entry >> 60 for _, entry in trace]
    unknown = [index for index, kind in enumerate(types) if kind not in TRACE_NAMES]
    if unknown:
        failures.append(f"{where}: trace entry {unknown[0]} has type {types[unknown[0]]}")
    backwards = [index for index in range(1, len(stamps)) if stamps[index] < stamps[index - 1]]
    if backwards:
        index = backwards[0]
        failures.append(f"{where}: trace entry {index} has timestamp {stamps[index]} after {stamps[index - 1]}")
    late = [index for index, (arrived, _) in enumerate(trace) if stamps[index] * TRACE_TICK_NS > arrived]
    if late:
        failures.append(f"{where}: trace entry {late[0]} carries a timestamp after its arrival")

    # Pairs taken: sequence in steps of one, a buffer or 3 for an empty pair
    taken = [(index, entry & 0xFFFFFFFF) for index, (_, entry) in enumerate(trace) if entry >> 60 == 1]
    ends = [(index, entry & 0xFFFFFFFF) for index, (_, entry) in enumerate(trace) if entry >> 60 == 7]
    for (_, before), (_, after) in zip(taken, taken[1:]):
        if (after & 0xFFF) != ((before & 0xFFF) + 1) % 4096:
            failures.append(f"{where}: pair taken with sequence {after & 0xFFF} after {before & 0xFFF}")
            break

    # Spacing of the pair starts, two frame periods, or three after a drop, unless a sensor went down between
    # The pair taken at the first take period after a resynchronization can wait for the core, so the two
    # gaps around it are not timed
    regained = [index for index, kind in enumerate(types) if kind in (3, 4)]
    drops = [index for index, kind in enumerate(types) if kind == 2]
    line_ns = frame_ns / (settings["HEIGHT"] + 45)
    spacing = []
    untimed = 0
    for (first, _), (second, _) in zip(taken, taken[1:]):
        if any(first < index < second for index in regained):
            untimed = 2
        if untimed:
            untimed -= 1
            continue
        gap = (stamps[second] - stamps[first]) * TRACE_TICK_NS
        periods = 3 if any(first < index < second for index in drops) else 2
        spacing.append(gap / frame_ns)
        if abs(gap - periods * frame_ns) > 4 * line_ns:
            failures.append(f"{where}: pairs taken {gap / 1e6:.4f} ms apart, wanted {periods} frame periods "
                            f"({periods * frame_ns / 1e6:.4f} ms) within 4 lines")
            break
    else:
        log(f"  check {len(taken)} pairs taken, spaced {', '.join(f'{gap:.3f}' for gap in spacing)} frame periods")

    # End-of-pair entries against the end-of-frame records
    eof = [record for _, record in records if record >> 62 == 2]
    if len(ends) != len(eof):
        failures.append(f"{where}: {len(ends)} end-of-pair entries, {len(eof)} end-of-frame records")
    for (_, payload), record in zip(ends, eof):
        fields = (payload & 0xFFF, payload >> 12 & 1, payload >> 13 & 1, payload >> 14 & 1)
        wanted = (eof_field(record, "sequence"), eof_field(record, "lost"), eof_field(record, "empty"),
                  eof_field(record, "aborted"))
        if fields != wanted:
            failures.append(f"{where}: end-of-pair entry (sequence, lost, empty, aborted) {fields}, "
                            f"record {wanted}")
            break

    # Detection entries against the detection records of each pair
    got_groups, current = [], []
    for _, entry in trace:
        if entry >> 60 == 6:
            payload = entry & 0xFFFFFFFF
            current.append((payload >> 27 & 31, payload >> 15 & 0xFFF, payload >> 3 & 0xFFF))
        elif entry >> 60 == 7:
            got_groups.append(current)
            current = []
    record_groups, current = [], []
    for _, record in records:
        if record >> 62 == 0:
            current.append((record >> 57 & 31, record >> 45 & 0xFFF, record >> 33 & 0xFFF))
        elif record >> 62 == 2:
            record_groups.append(current)
            current = []
    detections = sum(len(group) for group in record_groups)
    for index, (got, wanted) in enumerate(zip(got_groups, record_groups)):
        if got != wanted:
            failures.append(f"{where}: pair {index} has detection entries {got[:4]}, records {wanted[:4]}")
            break
    else:
        log(f"  check {sum(len(group) for group in got_groups)} detection entries equal {detections} "
            f"detection records")

    # Proposal entries of each pair against the model's ROIs and dropped proposals
    proposals = {}
    sequence = None
    for _, entry in trace:
        if entry >> 60 == 1:
            sequence = entry & 0xFFF
        elif entry >> 60 == 5:
            if sequence is None:
                failures.append(f"{where}: proposal entry before the first pair taken")
                break
            payload = entry & 0xFFFFFFFF
            column, disparity, scale = payload & 0xFF, payload >> 8 & 0x7F, payload >> 15 & 31
            lane, slot, reason = payload >> 20 & 3, payload >> 22 & 31, payload >> 27 & 7
            group = proposals.setdefault(sequence, ([], []))
            if reason == 0:
                group[0].append((column, disparity, scale, lane, slot, 0))
            else:
                group[1].append((column, disparity, reason))
    compared = 0
    for _, payload in ends:
        pair = payload & 0xFFF
        if payload >> 13 & 3:
            continue
        path = os.path.join(model_folder, f"rois_{pair}.txt")
        if not os.path.exists(path):
            failures.append(f"{where}: the model has no pair {pair}")
            break
        placed, dropped = read_model_rois(path)
        got = proposals.get(pair, ([], []))
        if got[0] != placed or got[1] != dropped:
            failures.append(f"{where}: pair {pair} proposals placed {got[0][:3]} dropped {got[1][:3]}, "
                            f"model placed {placed[:3]} dropped {dropped[:3]}")
            break
        compared += len(placed) + len(dropped)
    else:
        log(f"  check {compared} proposal entries equal the model's proposals")

    # Bridge events in the order the case caused them
    names = {1: "taken", 2: "drop", 3: "lost", 4: "regained", 9: "entries_lost"}
    events = []
    for _, entry in trace:
        kind, payload = entry >> 60, entry & 0xFFFFFFFF
        if kind == 2:
            events.append(f"drop:{payload & 15}")
        elif kind == 3:
            events.append(f"lost:{payload & 3}")
        elif kind in names:
            events.append(names[kind])
    if expected_events:
        wanted = [f"{name}:{value}" if value else name for name, *rest in expected_events
                  for value in [rest[0] if rest else ""]]
        got = [event for event in events if event != "taken" or "taken" in [name for name, *_ in expected_events]]
        if got[:len(wanted)] != wanted or len(got) != len(wanted):
            failures.append(f"{where}: bridge events {' '.join(got)}, wanted {' '.join(wanted)}")
        else:
            log(f"  check bridge events {' '.join(got)}")
    return failures


def resync_time(case, run_folder, frame_ns):
    if case.resync_ms.startswith("return_"):
        return clock_stop(run_folder, case.resync_ms[7:].replace("left", "l").replace("right", "r"))[1]
    if case.resync_ms.startswith("frames:"):
        return float(case.resync_ms[7:]) * frame_ns
    return float(case.resync_ms) * 1e6


def group_pairs(records):
    """Split records into pairs, each ending with its end-of-frame record"""
    pairs, current = [], []
    for item in records:
        current.append(item)
        record = item[1] if isinstance(item, tuple) else item
        if record >> 62 == 2:
            pairs.append(current)
            current = []
    return pairs, current


def compare_resync(received, expected, resync_ns, pair_ns):
    """Compare the pairs that started after a resynchronization with the model's pairs"""
    sequence_mask = ~(0xFFF << 46) & ((1 << 64) - 1)
    model_pairs, _ = group_pairs(expected)
    got_pairs, _ = group_pairs(received)
    after = [pair for pair in got_pairs if pair[-1][0] - pair_ns >= resync_ns]
    while after and len(after[0]) == 1 and (after[0][0][1] >> 60 & 1 or after[0][0][1] >> 61 & 1):
        after.pop(0)
    if len(after) < 2:
        return f"{len(after)} pairs after the resynchronization at {resync_ns / 1e6:.3f} ms, at least 2 needed"
    masked = [[record & sequence_mask for record in pair] for pair in model_pairs]
    steady = len(masked) >= 2 and masked[-1] == masked[-2]
    first_problem = None
    for start in range(len(masked)):
        problem = None
        for index, pair in enumerate(after):
            model_index = start + index
            if model_index >= len(masked):
                if not steady:
                    break
                model_index = len(masked) - 1
            got = [record & sequence_mask for _, record in pair]
            if got != masked[model_index]:
                position = next((k for k, (a, b) in enumerate(zip(got, masked[model_index])) if a != b),
                                min(len(got), len(masked[model_index])))
                wanted = model_pairs[model_index][position] if position < len(model_pairs[model_index]) else None
                problem = (f"pair {index} after the resynchronization (model pair {model_index}), record "
                           f"{position}: received {pair[position][1] if position < len(pair) else 0:016x} "
                           f"({describe(pair[position][1]) if position < len(pair) else 'none'}), expected "
                           f"{wanted if wanted is not None else 0:016x} ({describe(wanted) if wanted is not None else 'none'})")
                break
        if problem is None:
            log(f"  {len(after)} pairs after {resync_ns / 1e6:.3f} ms match the model from its pair {start}")
            return None
        first_problem = first_problem or problem
    return first_problem


def compare_probes(run_folder, model_folder, pairs):
    """Compare the probed disparity and window dumps with the model dumps"""
    failures = []
    dumps = sorted(glob.glob(os.path.join(run_folder, "disparity_s*.txt")),
                   key=lambda path: int(re.search(r"_s(\d+)", path).group(1)))
    if not dumps:
        return ["probes wrote no disparity dump"]
    for path in dumps[:len(pairs)]:
        sequence = int(re.search(r"_s(\d+)", path).group(1))
        pair = dumps.index(path)

        # Skip an aborted pair, which the RTL can stop at any line
        if "abort" in pairs[pair].split(":")[1:]:
            continue

        # Check that an empty pair produced no disparity
        if pairs[pair].split(":")[0] == "empty":
            values = [word for line in open(path) for word in line.split() if word != "-2"]
            if values:
                failures.append(f"disparity of sequence {sequence}: the empty pair produced {len(values)} values")
            continue
        wanted_path = os.path.join(model_folder, f"disparity_{pair}.txt")
        if not os.path.exists(wanted_path):
            failures.append(f"disparity of sequence {sequence}: the model wrote no dump for pair {pair}")
            continue
        got = [line.split() for line in open(path)]
        wanted = [line.split() for line in open(wanted_path)]
        if len(got) != len(wanted):
            failures.append(f"disparity of sequence {sequence}: {len(got)} rows, model {len(wanted)}")
            continue
        for y, (row, wanted_row) in enumerate(zip(got, wanted)):
            if row != wanted_row:
                x = next((x for x, (a, b) in enumerate(zip(row, wanted_row)) if a != b), min(len(row), len(wanted_row)))
                failures.append(f"disparity of sequence {sequence} first differs at ({x}, {y}): "
                                f"{row[x] if x < len(row) else 'none'}, model {wanted_row[x] if x < len(wanted_row) else 'none'}")
                break
        windows_path = os.path.join(run_folder, f"windows_s{sequence}.txt")
        wanted_path = os.path.join(model_folder, f"windows_{pair}.txt")
        missing = [path for path in (windows_path, wanted_path) if not os.path.exists(path)]
        if missing:
            failures.append(f"windows of sequence {sequence}: no file {', '.join(missing)}")
        else:
            def key(line):
                values = [int(word) for word in line.split()]
                return (values[0], values[2], values[1], values[3])
            got = sorted((line.strip() for line in open(windows_path) if line.strip()), key=key)
            wanted = sorted((line.strip() for line in open(wanted_path) if line.strip()), key=key)
            if got != wanted:
                first = next((index for index, (a, b) in enumerate(zip(got, wanted)) if a != b), min(len(got), len(wanted)))
                failures.append(f"windows of sequence {sequence}: {len(got)} against {len(wanted)} in the model, "
                                f"first difference at {first}: "
                                f"{got[first] if first < len(got) else 'none'} / {wanted[first] if first < len(wanted) else 'none'}")
    return failures


# One case

def prepare_case(case, registers):
    folder = os.path.join(BUILD, case.name)
    os.makedirs(folder, exist_ok=True)
    scene_folder = prepare_scene(case)
    settings, design, scale_of_d, geometry = case_settings(case)
    expected = run_model(case, folder, settings, scale_of_d, scene_folder, geometry["levels"]) \
        if case.expect != "none" else []
    variables = {"records": len(expected), "pairs": len(case.pairs),
                 "frame_ns": design["FSYNC_PERIOD"] * SDRAM_PERIOD_NS,
                 "line_ns": geometry["line_total"] / SENSOR_PIXEL_HZ * 1e9,
                 "pair_ns": settings["PAIR_LINES"] * settings["LINE_PERIOD"] * CORE_PERIOD_NS}
    script = expand_script(case, registers, settings, design, scale_of_d, scene_folder, geometry, variables)
    script_path = os.path.join(folder, "script.txt")
    line_map = {}
    with open(script_path, "w") as handle:
        for number, (text, origin) in enumerate(script, 1):
            handle.write(text + "\n")
            line_map[number] = (origin[0], origin[1])
    expect_path = os.path.join(folder, "expected.hex")
    mask_path = os.path.join(folder, "expected_mask.hex")
    with open(expect_path, "w") as handle:
        handle.writelines(f"{record:016x}\n" for record in expected)
    with open(mask_path, "w") as handle:
        handle.writelines(f"{record_mask(record, case.masks):016x}\n" for record in expected)
    inject_path = None
    if case.inject:
        # Place 128 scale-0 ROIs side by side, lane by lane, on one row
        if case.inject[0] != "row" or len(case.inject) != 2:
            raise CaseError(f"{case.path}: inject_rois row Y0")
        inject_path = os.path.join(folder, "inject_rois.txt")
        with open(inject_path, "w") as handle:
            for index in range(128):
                handle.write(f"{index % 4} {index // 4} {14 * index} {int(case.inject[1])} 0\n")
    return {"folder": folder, "scene": scene_folder, "inject": inject_path, "settings": settings, "design": design,
            "geometry": geometry, "expected": expected, "script": script_path, "line_map": line_map,
            "expect_path": expect_path, "mask_path": mask_path}


def plusarg_value(case, text, names):
    """Replace each {expression} of a plusarg by its value in ns"""
    def evaluate(match):
        expression = match.group(1)
        if not re.fullmatch(r"[0-9a-z_+\-*/(). ]+", expression):
            raise CaseError(f"{case.path}: cannot evaluate {{{expression}}} in {text}")
        try:
            return f"{float(eval(expression, {'__builtins__': {}}, names)):.1f}"
        except (NameError, SyntaxError, ZeroDivisionError) as error:
            raise CaseError(f"{case.path}: cannot evaluate {{{expression}}} in {text}: {error}")
    return re.sub(r"\{([^}]*)\}", evaluate, text)


def simulate(case, prepared, library, binary):
    folder = os.path.join(prepared["folder"], library)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    geometry, design, settings = prepared["geometry"], prepared["design"], prepared["settings"]
    frame_ns = design["FSYNC_PERIOD"] * SDRAM_PERIOD_NS
    run_ns = case.run_ms * 1e6 if case.run_ms else (case.run_frames or 0) * frame_ns
    timeout_ms = case.timeout_ms or (max(2 * frame_ns * (len(case.pairs) + 4), run_ns) + 2e6) / 1e6
    arguments = [f"+case={case.name}", f"+out_dir={folder}", f"+timeout_ns={timeout_ms * 1e6:.0f}",
                 f"+verilator+rand+reset+{INITIAL_STATE}", f"+verilator+seed+{INITIAL_SEED}",
                 f"+width={geometry['width']}", f"+height={geometry['height']}",
                 f"+line_total={geometry['line_total']}", f"+frame_lines={geometry['frame_lines']}",
                 f"+sen_l_pgm={os.path.join(prepared['scene'], 'left.pgm')}",
                 f"+sen_r_pgm={os.path.join(prepared['scene'], 'right.pgm')}",
                 "+sen_r_phase=1.7",
                 f"+host_script={prepared['script']}", f"+host_records={os.path.join(folder, 'records.hex')}",
                 f"+host_trace={os.path.join(folder, 'trace.txt')}", f"+host_log={os.path.join(folder, 'host.log')}"]
    if case.expect == "model":
        arguments += [f"+expect={prepared['expect_path']}", f"+expect_mask={prepared['mask_path']}"]
    if prepared["inject"]:
        arguments.append(f"+inject_rois={prepared['inject']}")
    if case.min_records:
        arguments.append(f"+min_records={case.min_records}")
    if case.run_ms:
        arguments.append(f"+run_ns={case.run_ms * 1e6:.0f}")
    if case.run_frames:
        arguments.append(f"+run_ns={case.run_frames * frame_ns:.0f}")
    arguments += [plusarg_value(case, text, {"frame_ns": frame_ns, "line_ns": geometry["line_total"] /
                                             SENSOR_PIXEL_HZ * 1e9}) for text in case.plusargs] + EXTRA_PLUSARGS
    with open(os.path.join(folder, "command.txt"), "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in [binary] + arguments) + "\n")
    started = time.time()
    with open(os.path.join(folder, "sim.log"), "w") as output:
        result = subprocess.run([binary] + arguments, stdout=output, stderr=subprocess.STDOUT, cwd=folder,
                                timeout=max(WALL_LIMIT, 30 * timeout_ms))
    elapsed = time.time() - started
    text = open(os.path.join(folder, "sim.log"), errors="replace").read()
    failures = []
    if COVERAGE_DIR:
        # Keep the line coverage of every run, which the generated main writes on $finish
        if os.path.exists(os.path.join(folder, "coverage.dat")):
            shutil.copy(os.path.join(folder, "coverage.dat"), os.path.join(COVERAGE_DIR, f"{case.name}_{library}.dat"))
        else:
            failures.append("no coverage.dat was written")
    if result.returncode != 0:
        failures.append(f"simulation exited with status {result.returncode}")
    if f"PASS {case.name}" not in text:
        reasons = [line for line in text.splitlines()
                   if line.startswith(("tb: MISMATCH", "tb:   ", "tb: time-out", "tb: host", "tb: SDRAM"))
                   or "probe mismatches" in line
                   or "ERROR" in line or "FATAL" in line or "%Error" in line]
        failures.append("testbench: " + (" | ".join(reasons[:6]) if reasons else "no PASS line"))
    return folder, elapsed, failures


def run_case(case, registers, libraries, binaries, probes, ci, slots):
    """Run one case with every library and return (passed, lines)"""
    if ci:
        libraries = [name for name in libraries if name in case.ci_libraries]
    try:
        with slots:
            prepared = prepare_case(case, registers)
    except CaseError as error:
        return False, [f"FAIL {case.name}: {error}"]

    # Run the libraries side by side, each simulation on its own slot
    def run_library(library):
        if isinstance(binaries.get(library), CaseError):
            return [f"{binaries[library]}"], 0.0, None
        received = None
        with slots:
            try:
                folder, elapsed, failures = simulate(case, prepared, library, binaries[library])
                received = read_records(os.path.join(folder, "records.hex")) if \
                    os.path.exists(os.path.join(folder, "records.hex")) else []
                if case.expect == "resync":
                    problem = compare_resync(read_timed(os.path.join(folder, "records.hex.time")),
                                             prepared["expected"],
                                             resync_time(case, folder,
                                                         prepared["design"]["FSYNC_PERIOD"] * SDRAM_PERIOD_NS),
                                             prepared["settings"]["PAIR_LINES"] *
                                             prepared["settings"]["LINE_PERIOD"] * CORE_PERIOD_NS)
                    if problem:
                        failures.append(problem)
                failures += run_checks(case, folder, prepared["line_map"], prepared["settings"], prepared["design"],
                                       os.path.join(prepared["folder"], "model"))
                if probes and case.expect == "model":
                    failures += compare_probes(folder, os.path.join(prepared["folder"], "model"), case.pairs)
            except subprocess.TimeoutExpired as error:
                failures, elapsed = [f"simulation stopped after {error.timeout:.0f} s of wall-clock time"], \
                    error.timeout
            except (CaseError, OSError) as error:
                failures, elapsed = [str(error)], 0.0
        return failures, elapsed, received

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(libraries))) as executor:
        outcomes = list(executor.map(run_library, libraries))

    lines = []
    records_by_library = {}
    passed = True
    for library, (failures, elapsed, received) in zip(libraries, outcomes):
        if received is None and isinstance(binaries.get(library), CaseError):
            passed = False
            lines.append(f"FAIL {case.name} [{library}]: {failures[0]}")
            continue
        if received is not None:
            records_by_library[library] = received
        if failures:
            passed = False
            lines.append(f"FAIL {case.name} [{library}] ({elapsed:.0f} s): " + "; ".join(failures))
        else:
            lines.append(f"PASS {case.name} [{library}] ({elapsed:.0f} s, {len(records_by_library[library])} records)")
    if len(records_by_library) == 2 and len(set(tuple(value) for value in records_by_library.values())) != 1:
        passed = False
        lines.append(f"FAIL {case.name}: the two library file lists give different records")
    return passed, lines


# Model self-tests

SELFTESTS = {
    "sensor": ("sensor_selftest", ["lvds_sensor.v"], [
        ("plain frames", [], True),
        ("offset, drift and skew", ["+sen_ppm=-150", "+sen_drift=30", "+sen_ppm_limit=200",
                                    "+expect_ppm_end=-33.0", "+sen_skew1=1500", "+sen_skew2=4000",
                                    "+sen_skew3=6000", "+expect_skew1=1.5", "+expect_skew2=4.0",
                                    "+expect_skew3=6.0"], True),
        ("image with clipping", ["+sen_pgm={pgm}", "+expect_hex={hex}"], True),
        ("bit error where announced", ["+sen_pgm={pgm}", "+expect_hex={hex}", "+sen_biterr0=1,7,10,2,11",
                                       "+expect_biterr=1,7,10,2,11"], True),
        ("word replaced where announced", ["+sen_pgm={pgm}", "+expect_hex={hex}", "+sen_replace0=1,7,10,2,fff",
                                           "+expect_replace=1,7,10,2,fff"], True),
        ("clock stop and restart", ["+frames=3", "+sen_stop_at=2500000", "+sen_stop_for=300000",
                                    "+expect_frames=3", "+expect_ignored=2"], True),
        ("bad input: unannounced bit error", ["+sen_pgm={pgm}", "+expect_hex={hex}",
                                              "+sen_biterr0=1,7,10,2,11"], False),
        ("bad input: unannounced replaced word", ["+sen_pgm={pgm}", "+expect_hex={hex}",
                                                  "+sen_replace0=1,7,10,2,fff"], False),
        ("bad input: wrong frequency", ["+sen_ppm=40", "+expect_ppm=0"], False),
        ("bad input: wrong skew", ["+sen_skew2=2000", "+expect_skew2=1.0"], False),
    ]),
    "sdram": ("sdram_selftest", ["sdram_model.v"], [
        ("legal traffic", [], True),
    ] + [(f"bad input: {name}", [f"+scenario={name}"] + extra, True) for name, extra in [
        ("tRCD", []), ("tRP", []), ("tRAS", []), ("tRC", ["+period=3"]), ("tWR", []), ("tRRD", []),
        ("tRFC", []), ("tMRD", []), ("refresh", []), ("CL", []), ("state", []),
        ("active", ["+expect=state"]), ("init", []), ("unwritten", ["+sdram_unwritten_fatal"]),
        ("setup", []), ("hold", []), ("contention", [])]] + [
        ("bad input: violation the test does not announce", ["+scenario=tRCD", "+expect=tRP"], False),
    ]),
    "host": ("host_selftest", ["host_fifo.v"], [
        ("loopback", ["+host_script={scripts}/host_loopback.txt"], True),
        ("stalls, gaps and clock offset", ["+host_script={scripts}/host_loopback.txt", "+host_stall=100",
                                           "+host_stall_max=40", "+host_gap=100", "+host_ppm=-300",
                                           "+host_tco=1.0"], True),
        ("commands read late, time-out from the read", ["+host_script={scripts}/host_loopback.txt",
                                                        "+fault=late_read", "+host_response_timeout=20000"], True),
        ("bad input: corrupted read data", ["+host_script={scripts}/host_loopback.txt", "+fault=corrupt"], False),
        ("bad input: RD# without OE#", ["+host_script={scripts}/host_loopback.txt", "+fault=oe"], False),
        ("bad input: unknown packet", ["+host_script={scripts}/host_loopback.txt", "+fault=header"], False),
        ("bad input: bus contention", ["+host_script={scripts}/host_loopback.txt", "+fault=contention"], False),
        ("bad input: wrong expectation", ["+host_script={scripts}/host_wrong_expect.txt"], False),
        ("bad input: access never answered", ["+host_script={scripts}/host_loopback.txt", "+fault=silent"], False),
    ]),
}


def run_selftests():
    folder = os.path.join(BUILD, "selftest")
    os.makedirs(folder, exist_ok=True)

    # Make a small image with out-of-range pixels and its clipped values
    width, height = 64, 12
    image = [[(x * 67 + y * 1009) % 4096 for x in range(width)] for y in range(height)]
    image[0][0], image[1][5], image[2][9] = 0, 4095, 4095
    pgm = os.path.join(folder, "pattern.pgm")
    write_pgm(pgm, image)
    hex_path = os.path.join(folder, "pattern.hex")
    with open(hex_path, "w") as handle:
        for row in image:
            for value in row:
                handle.write(f"{min(4094, max(1, value)):03x}\n")
    image_args = {"pgm": pgm, "hex": hex_path, "scripts": os.path.join(TB, "selftest", "scripts")}

    passed = failed = 0
    for model, (top, sources, runs) in SELFTESTS.items():
        binary = os.path.join(folder, f"obj_{model}", top)
        command = ["verilator", "--binary", "--timing", "--top-module", top, "-Mdir",
                   os.path.join(folder, f"obj_{model}"), "-o", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-ZERODLY"] + [os.path.join(TB, "models", name) for name in sources] + \
                  [os.path.join(TB, "selftest", top + ".v")]
        log(f"build {top}")
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(binary):
            log(f"FAIL {top}: build failed")
            log((result.stdout + result.stderr)[-2000:])
            failed += len(runs)
            continue
        for title, arguments, should_pass in runs:
            geometry = ["+width=64", "+height=12", "+line_total=96", "+fsync_period=24000"] \
                if model == "sensor" and "{pgm}" in " ".join(arguments) else []
            arguments = [argument.format(**image_args) for argument in arguments]
            result = subprocess.run([binary] + geometry + arguments, capture_output=True, text=True, cwd=folder)
            output = result.stdout + result.stderr
            saw_pass = re.search(r"^PASS ", output, re.M) is not None and result.returncode == 0
            if saw_pass == should_pass:
                passed += 1
                log(f"PASS {model}: {title}")
            else:
                failed += 1
                log(f"FAIL {model}: {title}")
                log("\n".join(line for line in output.splitlines() if "FAIL" in line or "ERROR" in line)[:2000])
    # The probe comparison passes equal dumps and fails on a difference or a
    # missing dump of either side
    probe_folder = os.path.join(folder, "probes")
    for title, remove, change, pairs, should_fail in (
            ("equal dumps pass", None, None, ["pair", "pair"], False),
            ("a differing disparity fails", None, "disparity_1.txt", ["pair", "pair"], True),
            ("a missing model disparity fails", "model/disparity_1.txt", None, ["pair", "pair"], True),
            ("a missing model window list fails", "model/windows_0.txt", None, ["pair", "pair"], True),
            ("a missing probed window list fails", "run/windows_s5.txt", None, ["pair", "pair"], True),
            ("an aborted pair is not compared", None, "disparity_1.txt", ["pair", "pair:abort"], False),
            ("an empty pair with a disparity fails", None, None, ["pair", "empty:lost"], True),
            ("an empty pair without a disparity passes", "empty", None, ["pair", "empty:lost"], False)):
        shutil.rmtree(probe_folder, ignore_errors=True)
        os.makedirs(os.path.join(probe_folder, "run"))
        os.makedirs(os.path.join(probe_folder, "model"))
        for pair, sequence in enumerate((4, 5)):
            for name, text in ((f"disparity_s{sequence}.txt", "1 2 3\n4 5 6\n"),
                               (f"windows_s{sequence}.txt", "1 2 3 4 5\n")):
                with open(os.path.join(probe_folder, "run", name), "w") as handle:
                    handle.write(text)
            for name, text in ((f"disparity_{pair}.txt", "1 2 3\n4 5 6\n"), (f"windows_{pair}.txt", "1 2 3 4 5\n")):
                with open(os.path.join(probe_folder, "model", name), "w") as handle:
                    handle.write(text)
        if remove == "empty":
            with open(os.path.join(probe_folder, "run", "disparity_s5.txt"), "w") as handle:
                handle.write("-2 -2 -2\n-2 -2 -2\n")
        elif remove:
            os.remove(os.path.join(probe_folder, remove))
        if change:
            with open(os.path.join(probe_folder, "model", change), "w") as handle:
                handle.write("1 2 3\n4 5 7\n")
        problems = compare_probes(os.path.join(probe_folder, "run"), os.path.join(probe_folder, "model"), pairs)
        if bool(problems) == should_fail:
            passed += 1
            log(f"PASS probes: {title}")
        else:
            failed += 1
            log(f"FAIL probes: {title}: {problems}")
    return passed, failed


# Main

def main():
    global RTL_LIST, EXTRA_PLUSARGS, INITIAL_STATE, INITIAL_SEED, COVERAGE_DIR
    parser = argparse.ArgumentParser(description="Run the top-level testbench cases")
    parser.add_argument("cases", nargs="*", help="case names or files (default: every case)")
    parser.add_argument("--ci", action="store_true", help="run only the cases marked ci")
    parser.add_argument("--full", action="store_true", help="also run the full-size cases")
    parser.add_argument("--lib", choices=["asic", "ecp5", "both"], default="both")
    parser.add_argument("--jobs", type=int, default=3, help="simulations side by side, over cases and libraries (default 3)")
    parser.add_argument("--no-probes", action="store_true", help="build without the stream probes")
    parser.add_argument("--selftest", action="store_true", help="run the model self-tests only")
    parser.add_argument("--list", action="store_true", help="list the cases and the findings they cover")
    parser.add_argument("--regmap", default=os.path.join(ROOT, "rtl", "host", "regmap.csv"),
                        help="register map of the host port")
    parser.add_argument("--rtl", help="file list of the design sources instead of rtl/rtl.f")
    parser.add_argument("--plusarg", action="append", default=[], help="extra simulation plusarg")
    parser.add_argument("--initial", choices=["random", "zero", "ones"], default="random",
                        help="initial value of registers without a reset (default random)")
    parser.add_argument("--seed", type=int, default=7,
                        help="seed of the random initial values (default 7)")
    parser.add_argument("--library-list", action="append", default=[], metavar="LIB=PATH",
                        help="build with another file list for a library")
    parser.add_argument("--coverage", metavar="DIR",
                        help="build with line coverage and copy the data of every run into DIR")
    options = parser.parse_args()

    if options.coverage:
        COVERAGE_DIR = os.path.abspath(options.coverage)
        os.makedirs(COVERAGE_DIR, exist_ok=True)

    if options.selftest:
        passed, failed = run_selftests()
        log(f"{passed} passed, {failed} failed")
        return 1 if failed else 0

    paths = sorted(glob.glob(os.path.join(CASES, "*.case")))
    if options.cases:
        paths = [path for path in paths if os.path.splitext(os.path.basename(path))[0] in options.cases] + \
                [path for path in options.cases if path.endswith(".case") and os.path.exists(path)]
    cases, failed_lines = [], []
    for path in paths:
        try:
            case = Case(path)
        except (CaseError, ValueError, IndexError, KeyError) as error:
            failed_lines.append(f"FAIL {os.path.basename(path)}: {error}")
            continue
        if (options.ci and not case.ci) or (case.full and not options.full and not options.cases):
            continue
        cases.append(case)
    if options.list:
        for case in cases:
            log(f"{case.name:22s} {'+'.join(case.ci_libraries) if case.ci else '-':9s} {'; '.join(case.review)}")
        return 0
    if not cases and not failed_lines:
        log("no cases selected")
        log("0 passed, 1 failed")
        return 1

    RTL_LIST, EXTRA_PLUSARGS = options.rtl, options.plusarg
    INITIAL_STATE = {"zero": 0, "ones": 1, "random": 2}[options.initial]
    INITIAL_SEED = options.seed
    if options.seed < 1:
        log(f"FAIL --seed {options.seed}: give a positive seed")
        return 1
    try:
        registers = load_regmap(options.regmap)
    except (CaseError, OSError, ValueError) as error:
        log(f"FAIL register map: {error}")
        log(f"0 passed, {len(cases)} failed")
        return 1

    for item in options.library_list:
        name, _, path = item.partition("=")
        if name not in LIBRARIES or not path:
            log(f"FAIL --library-list {item}: give asic=PATH or ecp5=PATH")
            return 1
        LIBRARIES[name] = os.path.relpath(os.path.abspath(path), ROOT)
        log(f"library {name} from {LIBRARIES[name]}")
    libraries = ["asic", "ecp5"] if options.lib == "both" else [options.lib]
    if options.ci:
        libraries = [name for name in libraries if any(name in case.ci_libraries for case in cases)]
    probes = not options.no_probes
    # Build the testbench of each library side by side
    # Each build keeps the compile jobs of a build on its own, because a
    # single-job build of tb_top takes several minutes.
    binaries = {}
    build_jobs = max(1, min(4, options.jobs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(libraries))) as executor:
        builds = {library: executor.submit(build_testbench, library, probes, build_jobs) for library in libraries}
    for library, future in builds.items():
        try:
            binaries[library] = future.result()
        except CaseError as error:
            log(f"FAIL build [{library}]: {error}")
            binaries[library] = error
    if not probes:
        log("probes off: intermediate streams are not compared")

    passed = failed = 0
    for line in failed_lines:
        log(line)
        failed += 1
    log(f"running {len(cases)} cases with {', '.join(LIBRARIES[name] for name in libraries)}")
    started = time.time()
    # Start every case, the slots bound the simulations that run at once
    slots = threading.Semaphore(max(1, options.jobs))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(cases))) as pool:
        futures = {pool.submit(run_case, case, registers, libraries, binaries, probes, options.ci, slots): case
                   for case in cases}
        for future in concurrent.futures.as_completed(futures):
            case_passed, lines = future.result()
            for line in lines:
                log(line)
            if case_passed:
                passed += 1
            else:
                failed += 1
    log(f"cases took {time.time() - started:.0f} s")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
