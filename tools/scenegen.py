#!/usr/bin/env python3
"""Synthetic stereo scene generator

    python3 tools/scenegen.py SCENE.json OUTDIR [--seed N] [--frames N] [--no-noise]

A scene file is one JSON object. Lengths are metres in the left camera frame
(x to the right, z forward, heights above the road), levels are 12-bit linear
values and velocities are m/s. Only "figures" is required.

  name           case name
  seed           seed of textures, clothing, poses and noise (default 1)
  crop           [x0, y0, width, height] window of the 1920x1080 image
  frames         sequence length (default 1)
  frame_period   seconds between frames (default 1/30)
  background     {"type": "wall", "depth": 150, "level": 1400, "contrast": 0.35}
                 or {"type": "sky", "horizon": 2600, "zenith": 3400}
  road           {"level": 900, "contrast": 0.35}
  sensor         {"read_noise": 12, "shot_gain": 0.25, "gain_left": 1.0,
                  "gain_right": 1.03, "temporal_noise": false}
  rectification  {"left": MAP, "right": MAP}, MAP = {"rotation": rad,
                  "scale": s, "offset_x": px, "offset_y": px}
  figures        [{"id", "x", "z", "height", "width", "arms", "arm_swing",
                   "stance", "top", "bottom", "skin", "hair",
                   "velocity": [vx, vz]}, ...]
  occluders      [{"type": "plate", "x": [x0, x1], "z": z, "bottom": h0,
                   "top": h1, "level", "contrast"},
                  {"type": "box", "x": [x0, x1], "z": [z0, z1], "top": h1,
                   "level", "contrast"}, ...]

Figure keys other than x and z are drawn from the seed when they are absent.
"""

import argparse
import json
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import release  # noqa: E402

FOCAL = 2000.0
CENTER_X = 960.0
CENTER_Y = 540.0
BASELINE = 0.30
CAMERA_HEIGHT = 1.20
FULL_WIDTH = 1920
FULL_HEIGHT = 1080

GRID_STEP = 64
GRID_COLUMNS = 31
GRID_ROWS = 18
GRID_PITCH = 32

WINDOW_FIGURE_HEIGHT = 48.0
SCALE_COUNT = 24
NO_SCALE = 31

# Disparities from 64 up share the 16-cell scale
NEAR_SCALE = 24
NEAR_LEVELS = release.disparity_levels()

# Fade texture components between these image frequencies (rad/px) to avoid aliasing
FADE_START = math.pi / 3.0
FADE_END = 2.0 * math.pi / 3.0

DEFAULT_MAPS = {
    "left": {"rotation": 0.0006, "scale": 1.0010, "offset_x": 5.0, "offset_y": 0.35},
    "right": {"rotation": -0.0007, "scale": 0.9990, "offset_x": -4.0, "offset_y": -0.30},
}


def log(message):
    print("scenegen: " + message, flush=True)


def scale_of_disparity(disparity):
    """Default SCALE_OF_D entry of the detector for an integer disparity."""
    if disparity < 4 or disparity >= NEAR_LEVELS:
        return NO_SCALE
    if disparity >= 64:
        return NEAR_SCALE
    return min(SCALE_COUNT - 1, int(math.floor(6.0 * math.log2(disparity / 4.0) + 0.5)))


# Textures

class Texture:
    """Sum of sinusoids anchored to surface coordinates, band-limited per pixel."""

    def __init__(self, rng, level, contrast, shortest, longest, per_octave=6):
        octaves = math.log2(longest / shortest)
        count = max(2, int(round(octaves * per_octave)))
        position = (np.arange(count) + rng.uniform(0.0, 1.0, count)) / count
        wavelength = shortest * (longest / shortest) ** position

        # Spread orientations by the golden angle so no octave is one-sided
        angle = (rng.uniform(0.0, math.pi) + np.arange(count) * math.pi * 0.6180339887) % math.pi
        wavenumber = 2.0 * math.pi / wavelength
        self.ku = (wavenumber * np.cos(angle)).astype(np.float32)
        self.kv = (wavenumber * np.sin(angle)).astype(np.float32)
        self.kmag = wavenumber
        self.phase = rng.uniform(0.0, 2.0 * math.pi, count).astype(np.float32)
        self.level = float(level)
        self.amplitude = np.float32(float(level) * float(contrast) * math.sqrt(2.0 / count))

    def shade(self, u, v, jacobian):
        if u.size == 0 or self.amplitude == 0.0:
            return np.full(u.shape, self.level)

        # Bound the image frequency of every component over this patch
        ux, uy, vx, vy = (np.asarray(j, dtype=np.float32) for j in jacobian)
        norm = np.sqrt(ux * ux + uy * uy + vx * vx + vy * vy)
        smallest = np.abs(ux * vy - uy * vx) / np.maximum(norm, np.float32(1e-30))
        norm_max = float(norm.max())
        smallest_min = float(smallest.min())

        u = u.astype(np.float32)
        v = v.astype(np.float32)
        out = np.zeros(u.shape, dtype=np.float32)
        wave = np.empty(u.shape, dtype=np.float32)
        for i in range(self.ku.size):
            k = self.kmag[i]
            if k * smallest_min >= FADE_END:
                continue
            np.multiply(u, self.ku[i], out=wave)
            wave += self.kv[i] * v
            wave += self.phase[i]
            np.sin(wave, out=wave)
            if k * norm_max > FADE_START:
                fx = self.ku[i] * ux + self.kv[i] * vx
                fy = self.ku[i] * uy + self.kv[i] * vy
                frequency = np.sqrt(fx * fx + fy * fy)
                wave *= np.clip((np.float32(FADE_END) - frequency) * np.float32(1.0 / (FADE_END - FADE_START)), 0.0, 1.0)
            out += wave
        return self.level + self.amplitude * out.astype(np.float64)


# Ray and plane geometry

def intersect(xs, ys, camera_x, axis, offset):
    """Return depth, plane point and its image derivatives for a plane x, y or z = offset.

    Plane coordinates are (x, height) for axis 2, (z, height) for axis 0 and
    (x, z) for axis 1, with height = CAMERA_HEIGHT - y (camera y points down).
    """
    rx = (xs - CENTER_X) / FOCAL
    ry = (ys - CENTER_Y) / FOCAL
    with np.errstate(divide="ignore", invalid="ignore"):
        if axis == 2:
            t = np.full(xs.shape, float(offset))
            u = camera_x + t * rx
            v = CAMERA_HEIGHT - t * ry
            tf = t / FOCAL
            zero = np.zeros_like(t)
            jacobian = (tf, zero, zero, -tf)
        elif axis == 1:
            t = offset / ry
            u = camera_x + t * rx
            v = t
            dt_dy = -t / (ys - CENTER_Y)
            zero = np.zeros_like(t)
            jacobian = (t / FOCAL, rx * dt_dy, zero, dt_dy)
        else:
            t = (offset - camera_x) / rx
            u = t
            v = CAMERA_HEIGHT - t * ry
            dt_dx = -t / (xs - CENTER_X)
            zero = np.zeros_like(t)
            jacobian = (dt_dx, zero, -ry * dt_dx, -t / FOCAL)
    valid = np.isfinite(t) & (t > 0.05)
    return t, u, v, jacobian, valid


def project(camera_x, x, y_height, z):
    """Image position of a point given by x, height above road and depth."""
    return (CENTER_X + FOCAL * (x - camera_x) / z,
            CENTER_Y + FOCAL * (CAMERA_HEIGHT - y_height) / z)


# Signed distances in plane coordinates

def sdf_rectangle(u, v, u0, u1, v0, v1):
    qu = np.abs(u - 0.5 * (u0 + u1)) - 0.5 * (u1 - u0)
    qv = np.abs(v - 0.5 * (v0 + v1)) - 0.5 * (v1 - v0)
    outside = np.hypot(np.maximum(qu, 0.0), np.maximum(qv, 0.0))
    return outside + np.minimum(np.maximum(qu, qv), 0.0)


def sdf_rounded(u, v, cu, cv, half_u, half_v, radius):
    qu = np.abs(u - cu) - (half_u - radius)
    qv = np.abs(v - cv) - (half_v - radius)
    outside = np.hypot(np.maximum(qu, 0.0), np.maximum(qv, 0.0))
    return outside + np.minimum(np.maximum(qu, qv), 0.0) - radius


def sdf_capsule(u, v, a, b, radius):
    pu = u - a[0]
    pv = v - a[1]
    bu = b[0] - a[0]
    bv = b[1] - a[1]
    h = np.clip((pu * bu + pv * bv) / (bu * bu + bv * bv), 0.0, 1.0)
    return np.hypot(pu - bu * h, pv - bv * h) - radius


def sdf_ellipse(u, v, cu, cv, au, av):
    k = np.hypot((u - cu) / au, (v - cv) / av)
    return (k - 1.0) * min(au, av)


# Scene objects

class PlanarPart:
    """One planar surface of an object, drawn with its own coverage and shade."""

    def __init__(self, axis, offset, sdf, shade):
        self.axis = axis
        self.offset = offset
        self.sdf = sdf
        self.shade = shade


class Figure:
    def __init__(self, spec, index, seed, reference_level):
        rng = np.random.default_rng([seed, 1000 + index])
        self.id = int(spec.get("id", index + 1))
        self.x = float(spec["x"])
        self.z = float(spec["z"])
        self.height = float(spec.get("height", rng.uniform(1.5, 1.9)))
        self.width = float(spec.get("width", rng.uniform(0.46, 0.54)))
        self.arms = bool(spec.get("arms", rng.uniform() < 0.7))
        self.arm_swing = float(spec.get("arm_swing", rng.uniform(-0.04, 0.06)))
        self.stance = float(spec.get("stance", rng.uniform(0.0, 0.08)))
        self.velocity = [float(c) for c in spec.get("velocity", [0.0, 0.0])]

        # Pick clothing that is moderately darker or brighter than the scene
        def clothing():
            factor = rng.uniform(0.45, 0.75) if rng.uniform() < 0.5 else rng.uniform(1.35, 1.9)
            return float(np.clip(reference_level * factor, 250.0, 3600.0))

        self.top = float(spec.get("top", clothing()))
        self.bottom = float(spec.get("bottom", clothing()))
        self.skin = float(spec.get("skin", rng.uniform(900.0, 2200.0)))
        self.hair = float(spec.get("hair", rng.uniform(200.0, 900.0)))
        self.texture = Texture(rng, 1.0, 0.07, 0.01, 0.3, per_octave=3)

    def at_time(self, seconds):
        moved = Figure.__new__(Figure)
        moved.__dict__.update(self.__dict__)
        moved.x = self.x + self.velocity[0] * seconds
        moved.z = self.z + self.velocity[1] * seconds
        return moved

    def depth_key(self):
        return self.z

    def corners(self):
        half = 0.5 * self.width + 0.05
        return [(self.x + sx * half, h, self.z) for sx in (-1, 1) for h in (0.0, self.height + 0.02)]

    def _parts(self, u, v):
        s = self.height / 1.75
        w = self.width / 0.5
        height = self.height
        hip = 0.50 * height
        shoulder = 0.81 * height
        head_cv = height - 0.115 * s
        foot_u = 0.075 * w + self.stance
        hand_u = (0.215 + self.arm_swing) * w

        parts = {
            "head": sdf_ellipse(u, v, 0.0, head_cv, 0.078 * s * w, 0.113 * s),
            "neck": sdf_capsule(u, v, (0.0, height - 0.27 * s), (0.0, height - 0.2 * s), 0.042 * s * w),
            "torso": sdf_rounded(u, v, 0.0, 0.5 * (hip + shoulder) + 0.015 * s,
                                 0.165 * s * w, 0.5 * (shoulder - hip) + 0.03 * s, 0.06 * s),
            "leg_left": sdf_capsule(u, v, (-0.08 * w, hip), (-foot_u, 0.07 * s), 0.066 * s * w),
            "leg_right": sdf_capsule(u, v, (0.08 * w, hip), (foot_u, 0.07 * s), 0.066 * s * w),
            "foot_left": sdf_capsule(u, v, (-foot_u - 0.03 * s, 0.035 * s), (-foot_u + 0.05 * s, 0.035 * s), 0.035 * s),
            "foot_right": sdf_capsule(u, v, (foot_u - 0.05 * s, 0.035 * s), (foot_u + 0.03 * s, 0.035 * s), 0.035 * s),
        }
        if self.arms:
            parts["arm_left"] = sdf_capsule(u, v, (-0.185 * s * w, shoulder - 0.03 * s),
                                            (-hand_u, 0.45 * height), 0.045 * s * w)
            parts["arm_right"] = sdf_capsule(u, v, (0.185 * s * w, shoulder - 0.03 * s),
                                             (hand_u, 0.45 * height), 0.045 * s * w)
        return parts, head_cv

    def planar_parts(self):
        def sdf(u, v):
            parts, _ = self._parts(u - self.x, v)
            return np.minimum.reduce(list(parts.values()))

        def shade(u, v, jacobian):
            parts, head_cv = self._parts(u - self.x, v)
            names = list(parts.keys())
            nearest = np.argmin(np.stack([parts[n] for n in names]), axis=0)
            levels = np.empty(u.shape)
            for i, name in enumerate(names):
                if name in ("head", "neck"):
                    level = self.skin
                elif name.startswith("foot"):
                    level = 0.55 * self.bottom
                elif name.startswith("leg"):
                    level = self.bottom
                else:
                    level = self.top
                levels[nearest == i] = level
            hair = (nearest == names.index("head")) & (v > head_cv + 0.02 * self.height / 1.75)
            levels[hair] = self.hair
            return levels * self.texture.shade(u, v, jacobian)

        return [PlanarPart(2, self.z, sdf, shade)]


class Plate:
    def __init__(self, spec, index, seed):
        rng = np.random.default_rng([seed, 2000 + index])
        self.id = 1000 + index
        self.x0, self.x1 = (float(c) for c in spec["x"])
        self.z = float(spec["z"])
        self.bottom = float(spec.get("bottom", 0.0))
        self.top = float(spec["top"])
        level = float(spec.get("level", rng.uniform(600.0, 2400.0)))
        self.texture = Texture(rng, level, float(spec.get("contrast", 0.25)), 0.005, 1.0)

    def at_time(self, seconds):
        return self

    def depth_key(self):
        return self.z

    def corners(self):
        return [(x, h, self.z) for x in (self.x0, self.x1) for h in (self.bottom, self.top)]

    def planar_parts(self):
        def sdf(u, v):
            return sdf_rectangle(u, v, self.x0, self.x1, self.bottom, self.top)

        return [PlanarPart(2, self.z, sdf, self.texture.shade)]


class Box:
    def __init__(self, spec, index, seed):
        rng = np.random.default_rng([seed, 3000 + index])
        self.id = 1000 + index
        self.x0, self.x1 = (float(c) for c in spec["x"])
        self.z0, self.z1 = (float(c) for c in spec["z"])
        self.top = float(spec["top"])
        level = float(spec.get("level", rng.uniform(600.0, 2400.0)))
        contrast = float(spec.get("contrast", 0.25))
        self.textures = [Texture(rng, level * factor, contrast, 0.005, 1.0) for factor in (1.0, 0.8, 1.15)]

    def at_time(self, seconds):
        return self

    def depth_key(self):
        return self.z0

    def corners(self):
        return [(x, h, z) for x in (self.x0, self.x1) for h in (0.0, self.top) for z in (self.z0, self.z1)]

    def planar_parts_for(self, camera_x):
        parts = []

        # Draw hidden-side faces first, the front face last
        if self.top < CAMERA_HEIGHT:
            def top_sdf(u, v):
                return sdf_rectangle(u, v, self.x0, self.x1, self.z0, self.z1)
            parts.append(PlanarPart(1, CAMERA_HEIGHT - self.top, top_sdf, self.textures[2].shade))
        for side_x, visible in ((self.x0, camera_x < self.x0), (self.x1, camera_x > self.x1)):
            if visible:
                def side_sdf(u, v):
                    return sdf_rectangle(u, v, self.z0, self.z1, 0.0, self.top)
                parts.append(PlanarPart(0, side_x, side_sdf, self.textures[1].shade))

        def front_sdf(u, v):
            return sdf_rectangle(u, v, self.x0, self.x1, 0.0, self.top)
        parts.append(PlanarPart(2, self.z0, front_sdf, self.textures[0].shade))
        return parts


# Sampling positions

class Sampling:
    """Full-image rectified coordinates of every output pixel of one view."""

    def __init__(self, xs, ys, camera_x, origin_x, origin_y, slack):
        self.xs = xs
        self.ys = ys
        self.camera_x = camera_x
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.slack = slack

    @staticmethod
    def grid(x0, y0, width, height, camera_x):
        ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
        return Sampling(xs + x0, ys + y0, camera_x, x0, y0, 0.0)

    def window(self, x_min, x_max, y_min, y_max):
        rows, columns = self.xs.shape
        margin = self.slack + 2.0
        c0 = max(0, int(math.floor(x_min - self.origin_x - margin)))
        c1 = min(columns, int(math.ceil(x_max - self.origin_x + margin)) + 1)
        r0 = max(0, int(math.floor(y_min - self.origin_y - margin)))
        r1 = min(rows, int(math.ceil(y_max - self.origin_y + margin)) + 1)
        if c1 - c0 < 2 or r1 - r0 < 2:
            return None
        return slice(r0, r1), slice(c0, c1)


# Remap grid

class CameraMap:
    """Raw position of a rectified point: center + scale * rotation * (p - center) + offset."""

    def __init__(self, spec):
        self.rotation = float(spec.get("rotation", 0.0))
        self.scale = float(spec.get("scale", 1.0))
        self.offset_x = float(spec.get("offset_x", 0.0))
        self.offset_y = float(spec.get("offset_y", 0.0))

    def offsets(self, x, y):
        px = x - CENTER_X
        py = y - CENTER_Y
        c = math.cos(self.rotation)
        s = math.sin(self.rotation)
        raw_x = CENTER_X + self.scale * (c * px - s * py) + self.offset_x
        raw_y = CENTER_Y + self.scale * (s * px + c * py) + self.offset_y
        return raw_x - x, raw_y - y


class RemapGrid:
    def __init__(self, camera_map, x0, y0, width, height):
        self.columns_used = (width - 1) // GRID_STEP + 2
        self.rows_used = (height - 1) // GRID_STEP + 2
        self.dx16 = np.zeros((GRID_ROWS, GRID_COLUMNS), dtype=np.int64)
        self.dy16 = np.zeros((GRID_ROWS, GRID_COLUMNS), dtype=np.int64)
        gy, gx = np.mgrid[0:self.rows_used, 0:self.columns_used]
        dx, dy = camera_map.offsets(x0 + GRID_STEP * gx.astype(np.float64), y0 + GRID_STEP * gy.astype(np.float64))
        self.dx16[:self.rows_used, :self.columns_used] = np.floor(dx * 16.0 + 0.5).astype(np.int64)
        self.dy16[:self.rows_used, :self.columns_used] = np.floor(dy * 16.0 + 0.5).astype(np.int64)
        self.dx_max = float(np.abs(dx).max())
        self.dy_max = float(np.abs(dy).max())
        if self.dx_max >= 30.0 or self.dy_max >= 1.9:
            raise ValueError("remap offsets too large: |dx| %.3f px, |dy| %.3f px" % (self.dx_max, self.dy_max))
        if self.dy16.min() < -32 or self.dy16.max() > 31 or self.dx16.min() < -512 or self.dx16.max() > 511:
            raise ValueError("remap node outside the grid word range")

    def offsets(self, x, y):
        """Bilinear offsets of the quantized grid in pixels, without the detector's rounding.

        Cells are clamped to the used ones, so points just outside the crop
        extrapolate the edge cell instead of reading unused nodes.
        """
        cell_x = np.clip(np.floor(x * (1.0 / GRID_STEP)), 0, self.columns_used - 2)
        cell_y = np.clip(np.floor(y * (1.0 / GRID_STEP)), 0, self.rows_used - 2)
        fx = x * (1.0 / GRID_STEP) - cell_x
        fy = y * (1.0 / GRID_STEP) - cell_y
        index = (cell_y * GRID_COLUMNS + cell_x).astype(np.intp)
        result = []
        for nodes in (self.dx16, self.dy16):
            flat = nodes.astype(np.float64).ravel() / 16.0
            n00 = flat.take(index)
            n01 = flat.take(index + 1)
            n10 = flat.take(index + GRID_COLUMNS)
            n11 = flat.take(index + GRID_COLUMNS + 1)
            top = n00 + (n01 - n00) * fx
            bottom = n10 + (n11 - n10) * fx
            result.append(top + (bottom - top) * fy)
        return result[0], result[1]

    def words(self):
        lines = []
        for gy in range(GRID_ROWS):
            for gx in range(GRID_PITCH):
                if gx < GRID_COLUMNS:
                    word = (int(self.dy16[gy, gx]) & 0x3FF) << 16 | (int(self.dx16[gy, gx]) & 0x3FF)
                else:
                    word = 0
                lines.append("%08x" % word)
        return lines

    def raw_sampling(self, x0, y0, width, height, camera_x):
        """Rectified positions of the raw pixels, found by fixed-point iteration."""
        rows, columns = np.mgrid[0:height, 0:width].astype(np.float64)
        x = columns.copy()
        y = rows.copy()
        for _ in range(4):
            dx, dy = self.offsets(x, y)
            x = columns - dx
            y = rows - dy
        slack = max(self.dx_max, self.dy_max) + 1.0
        return Sampling(x + x0, y + y0, camera_x, x0, y0, slack)


# Scene

class Scene:
    def __init__(self, description, seed_override=None):
        self.description = description
        self.name = description.get("name", "scene")
        self.seed = int(description.get("seed", 1) if seed_override is None else seed_override)
        crop = description.get("crop", [0, 0, FULL_WIDTH, FULL_HEIGHT])
        self.x0, self.y0, self.width, self.height = (int(c) for c in crop)
        if self.width % 8 or self.height % 4:
            raise ValueError("crop width must be a multiple of 8 and height a multiple of 4")
        if self.x0 < 0 or self.y0 < 0 or self.x0 + self.width > FULL_WIDTH or self.y0 + self.height > FULL_HEIGHT:
            raise ValueError("crop outside the 1920x1080 image")
        self.frames = int(description.get("frames", 1))
        self.frame_period = float(description.get("frame_period", 1.0 / 30.0))

        rng = np.random.default_rng([self.seed, 1])
        road = description.get("road", {})
        self.road = Texture(rng, road.get("level", 900.0), road.get("contrast", 0.35), 0.004, 4.0)
        background = description.get("background", {"type": "wall"})
        self.background_type = background.get("type", "wall")
        if self.background_type == "wall":
            self.wall_depth = float(background.get("depth", 150.0))
            self.wall = Texture(rng, background.get("level", 1400.0), background.get("contrast", 0.35), 0.1, 20.0)
        elif self.background_type == "sky":
            self.wall_depth = math.inf
            self.sky_horizon = float(background.get("horizon", 2600.0))
            self.sky_zenith = float(background.get("zenith", 3400.0))
        else:
            raise ValueError("unknown background type " + self.background_type)

        sensor = description.get("sensor", {})
        self.read_noise = float(sensor.get("read_noise", 12.0))
        self.shot_gain = float(sensor.get("shot_gain", 0.25))
        self.gains = {"left": float(sensor.get("gain_left", 1.0)), "right": float(sensor.get("gain_right", 1.03))}
        self.temporal_noise = bool(sensor.get("temporal_noise", False))

        maps = description.get("rectification", {})
        self.maps = {}
        self.grids = {}
        for side in ("left", "right"):
            spec = dict(DEFAULT_MAPS[side])
            spec.update(maps.get(side, {}))
            self.maps[side] = CameraMap(spec)
            self.grids[side] = RemapGrid(self.maps[side], self.x0, self.y0, self.width, self.height)

        reference = float(road.get("level", 900.0))
        self.figures = [Figure(f, i, self.seed, reference) for i, f in enumerate(description.get("figures", []))]
        ids = [f.id for f in self.figures]
        if len(set(ids)) != len(ids):
            raise ValueError("figure ids must be unique")
        self.occluders = []
        for i, spec in enumerate(description.get("occluders", [])):
            if spec.get("type", "plate") == "plate":
                self.occluders.append(Plate(spec, i, self.seed))
            elif spec["type"] == "box":
                self.occluders.append(Box(spec, i, self.seed))
            else:
                raise ValueError("unknown occluder type " + spec["type"])

    def objects_at(self, frame):
        seconds = frame * self.frame_period
        objects = [f.at_time(seconds) for f in self.figures] + [o.at_time(seconds) for o in self.occluders]
        return sorted(objects, key=lambda o: -o.depth_key())

    def camera_x(self, side):
        return 0.0 if side == "left" else BASELINE


# Rendering

def background_levels(scene, sampling):
    rows = sampling.xs.shape[0]
    out = np.empty(sampling.xs.shape)
    band = 16
    for r0 in range(0, rows, band):
        xs = sampling.xs[r0:r0 + band].ravel()
        ys = sampling.ys[r0:r0 + band].ravel()
        level = np.zeros(xs.shape)

        # Blend road and background over the one pixel that holds their boundary
        boundary = CENTER_Y + FOCAL * CAMERA_HEIGHT / scene.wall_depth
        road_share = np.clip(ys - boundary + 0.5, 0.0, 1.0)
        road = road_share > 0.0
        rest = road_share < 1.0

        # Shade road pixels, flat within a millipixel of the horizon where the depth diverges
        flat = road & (ys < CENTER_Y + 1e-3)
        level[flat] = road_share[flat] * scene.road.level
        road &= ~flat
        if road.any():
            _, u, v, jacobian, _ = intersect(xs[road], ys[road], sampling.camera_x, 1, CAMERA_HEIGHT)
            level[road] = road_share[road] * scene.road.shade(u, v, jacobian)

        # Shade wall or sky behind the road
        if rest.any():
            if scene.background_type == "wall":
                _, u, v, jacobian, _ = intersect(xs[rest], ys[rest], sampling.camera_x, 2, scene.wall_depth)
                shade = scene.wall.shade(u, v, jacobian)
            else:
                rise = np.clip((CENTER_Y - ys[rest]) / CENTER_Y, 0.0, 1.0)
                shade = scene.sky_horizon + (scene.sky_zenith - scene.sky_horizon) * rise
            level[rest] += (1.0 - road_share[rest]) * shade
        out[r0:r0 + band] = level.reshape(sampling.xs[r0:r0 + band].shape)
    if not np.isfinite(out).all():
        raise ValueError("background shading produced non-finite values")
    return out


def parts_of(item, camera_x):
    if isinstance(item, Box):
        return item.planar_parts_for(camera_x)
    return item.planar_parts()


def image_extent(item, camera_x):
    points = [project(camera_x, x, h, z) for x, h, z in item.corners()]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return min(xs), max(xs), min(ys), max(ys)


def part_coverage(part, sampling, window):
    xs = sampling.xs[window]
    ys = sampling.ys[window]
    t, u, v, jacobian, valid = intersect(xs, ys, sampling.camera_x, part.axis, part.offset)
    u = np.where(valid, u, 1e6)
    v = np.where(valid, v, 1e6)
    distance = part.sdf(u, v)

    # Take the pixel footprint from the sampled distance field itself
    grad_r, grad_c = np.gradient(distance)
    footprint = np.maximum(np.hypot(grad_r, grad_c), 1e-9)
    coverage = np.clip(0.5 - distance / footprint, 0.0, 1.0)
    coverage[~valid] = 0.0
    return coverage, u, v, jacobian


def render(scene, objects, sampling, shade=True, only=None):
    """Composite the objects far to near over the background.

    Returns the levels (None when shade is False) and the id of the nearest
    object covering at least half of each pixel (0 for road and background).
    """
    levels = background_levels(scene, sampling) if shade else None
    ids = np.zeros(sampling.xs.shape, dtype=np.int32)
    for item in objects:
        if only is not None and item.id not in only:
            continue
        x_min, x_max, y_min, y_max = image_extent(item, sampling.camera_x)
        window = sampling.window(x_min, x_max, y_min, y_max)
        if window is None:
            continue
        for part in parts_of(item, sampling.camera_x):
            coverage, u, v, jacobian = part_coverage(part, sampling, window)
            covered = coverage > 0.0
            if not covered.any():
                continue
            sub_ids = ids[window]
            sub_ids[coverage >= 0.5] = item.id
            if shade:
                sub = levels[window]
                alpha = coverage[covered]
                value = part.shade(u[covered], v[covered], tuple(j[covered] for j in jacobian))
                sub[covered] = sub[covered] * (1.0 - alpha) + alpha * value
    return levels, ids


def finite(levels):
    if not np.isfinite(levels).all():
        raise ValueError("rendering produced non-finite values")
    return levels


def sensor_image(scene, levels, side, frame, noise):
    gain = scene.gains[side]
    signal = finite(levels) * gain
    if noise:
        stream = [scene.seed, 7, 0 if side == "left" else 1, frame if scene.temporal_noise else 0]
        rng = np.random.default_rng(stream)
        sigma = np.sqrt(scene.read_noise ** 2 + scene.shot_gain * np.maximum(signal, 0.0))
        signal = signal + sigma * rng.standard_normal(signal.shape)
    return np.clip(np.floor(signal + 0.5), 1, 4094).astype(np.uint16)


def ideal_image(levels):
    return np.clip(np.floor(finite(levels) + 0.5), 1, 4094).astype(np.uint16)


# Ground truth

def figure_truth(scene, objects, figure):
    camera_x = scene.camera_x("left")
    x_min, x_max, y_min, y_max = image_extent(figure, camera_x)
    c0 = int(math.floor(x_min)) - 2
    c1 = int(math.ceil(x_max)) + 2
    r0 = int(math.floor(y_min)) - 2
    r1 = int(math.ceil(y_max)) + 2
    sampling = Sampling.grid(c0, r0, c1 - c0 + 1, r1 - r0 + 1, camera_x)

    _, own = render(scene, objects, sampling, shade=False, only={figure.id})
    _, ids = render(scene, objects, sampling, shade=False)
    full = own == figure.id
    visible = ids == figure.id
    columns = sampling.xs.astype(np.int64) - scene.x0
    rows = sampling.ys.astype(np.int64) - scene.y0
    inside = (columns >= 0) & (columns < scene.width) & (rows >= 0) & (rows < scene.height)
    shown = visible & inside

    def box(mask):
        if not mask.any():
            return None
        return [int(columns[mask].min()), int(rows[mask].min()), int(columns[mask].max()), int(rows[mask].max())]

    full_count = int(full.sum())
    disparity = 0.5 * FOCAL * BASELINE / figure.z
    height_pixels = FOCAL * figure.height / figure.z
    scale_fit = 6.0 * math.log2(height_pixels / WINDOW_FIGURE_HEIGHT)
    return {
        "id": figure.id,
        "x": round(figure.x, 4),
        "z": round(figure.z, 4),
        "height": round(figure.height, 4),
        "bbox_full": box(full),
        "bbox_visible": box(shown),
        "pixels_full": full_count,
        "occluded": round(1.0 - float(visible.sum()) / max(full_count, 1), 4),
        "in_crop": round(float((full & inside).sum()) / max(full_count, 1), 4),
        "disparity": round(disparity, 4),
        "scale": scale_of_disparity(int(math.floor(disparity + 0.5))),
        "scale_of_height": int(min(SCALE_COUNT - 1, max(0, math.floor(scale_fit + 0.5)))),
    }


def truth_record(scene, frame, objects):
    plane_b = (scene.y0 - 540) * 8192
    first_bin = max(0, -((scene.y0 - 540) // 4))
    return {
        "scene": scene.name,
        "seed": scene.seed,
        "frame": frame,
        "time": round(frame * scene.frame_period, 6),
        "crop": [scene.x0, scene.y0, scene.width, scene.height],
        "camera": {"focal": FOCAL, "center": [CENTER_X, CENTER_Y], "baseline": BASELINE,
                   "height": CAMERA_HEIGHT},
        "road_plane": {"plane_a": 32768, "plane_b": plane_b, "fit_first_bin": first_bin},
        "remap": {side: {"dx_max": round(scene.grids[side].dx_max, 4),
                         "dy_max": round(scene.grids[side].dy_max, 4)} for side in ("left", "right")},
        "figures": [figure_truth(scene, objects, f) for f in sorted(
            (o for o in objects if isinstance(o, Figure)), key=lambda f: f.id)],
        "occluders": len(scene.occluders),
    }


# Output files

def write_pgm(path, image):
    height, width = image.shape
    with open(path, "wb") as handle:
        handle.write(b"P5\n%d %d\n4095\n" % (width, height))
        handle.write(image.astype(">u2").tobytes())


def read_pgm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    position += 1
    if fields[0] != b"P5":
        raise ValueError(path + ": not a binary PGM")
    width, height, maxval = int(fields[1]), int(fields[2]), int(fields[3])
    dtype = ">u2" if maxval > 255 else "u1"
    return np.frombuffer(data, dtype=dtype, count=width * height, offset=position).reshape(height, width)


def render_frame(scene, frame, noise=True, ideal=True):
    objects = scene.objects_at(frame)
    result = {}
    for side in ("left", "right"):
        camera_x = scene.camera_x(side)
        raw_sampling = scene.grids[side].raw_sampling(scene.x0, scene.y0, scene.width, scene.height, camera_x)
        levels, _ = render(scene, objects, raw_sampling)
        result[side] = sensor_image(scene, levels, side, frame, noise)
        if ideal:
            grid = Sampling.grid(scene.x0, scene.y0, scene.width, scene.height, camera_x)
            levels, _ = render(scene, objects, grid)
            result[side + "_ideal"] = ideal_image(levels)
    return result, objects


def generate(scene, folder, frames=None, noise=True):
    os.makedirs(folder, exist_ok=True)
    for side in ("left", "right"):
        with open(os.path.join(folder, "remap_%s.hex" % side), "w") as handle:
            handle.write("\n".join(scene.grids[side].words()) + "\n")

    count = scene.frames if frames is None else frames
    for frame in range(count):
        started = time.time()
        images, objects = render_frame(scene, frame, noise)
        suffix = "" if count == 1 else "_%03d" % frame
        for name, image in images.items():
            write_pgm(os.path.join(folder, name + suffix + ".pgm"), image)
        truth = truth_record(scene, frame, objects)
        with open(os.path.join(folder, "truth" + suffix + ".json"), "w") as handle:
            json.dump(truth, handle, indent=1)
            handle.write("\n")
        log("%s frame %d of %d written (%dx%d, %d figures, %.1f s)" % (
            scene.name, frame + 1, count, scene.width, scene.height, len(truth["figures"]), time.time() - started))


def main():
    parser = argparse.ArgumentParser(description="Render a synthetic stereo scene.")
    parser.add_argument("scene", help="scene description (JSON)")
    parser.add_argument("folder", help="output folder")
    parser.add_argument("--seed", type=int, help="override the scene seed")
    parser.add_argument("--frames", type=int, help="override the sequence length")
    parser.add_argument("--no-noise", action="store_true", help="write raw images without sensor noise")
    arguments = parser.parse_args()

    with open(arguments.scene) as handle:
        description = json.load(handle)
    try:
        scene = Scene(description, arguments.seed)
    except (ValueError, KeyError) as error:
        print("scenegen: %s: %s" % (arguments.scene, error), file=sys.stderr)
        return 1
    log("%s: seed %d, crop %s" % (scene.name, scene.seed, [scene.x0, scene.y0, scene.width, scene.height]))
    generate(scene, arguments.folder, arguments.frames, not arguments.no_noise)
    return 0


if __name__ == "__main__":
    sys.exit(main())
