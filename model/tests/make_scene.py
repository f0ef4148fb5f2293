#!/usr/bin/env python3
"""Small stereo test scene for the detector model."""

import argparse
import os

import numpy as np

FOCAL = 2000.0
CENTRE_X = 960.0
CENTRE_Y = 540.0
BASELINE = 0.30
CAMERA_HEIGHT = 1.20
WALL_DEPTH = 150.0


def lattice_noise(u, v, pitch, seed):
    """Value noise on a square lattice of the given pitch, in [0, 1)."""
    gu = u / pitch
    gv = v / pitch
    iu = np.floor(gu).astype(np.int64)
    iv = np.floor(gv).astype(np.int64)
    fu = gu - iu
    fv = gv - iv

    def hashed(a, b):
        h = (a.astype(np.uint64) * np.uint64(0x9E3779B97F4A7C15)) ^ (
            b.astype(np.uint64) * np.uint64(0xC2B2AE3D27D4EB4F)) ^ np.uint64(seed * 0x165667B1)
        h ^= h >> np.uint64(29)
        h *= np.uint64(0xBF58476D1CE4E5B9)
        h ^= h >> np.uint64(32)
        return (h & np.uint64(0xFFFFFF)).astype(np.float64) / float(1 << 24)

    top = hashed(iu, iv) * (1 - fu) + hashed(iu + 1, iv) * fu
    bottom = hashed(iu, iv + 1) * (1 - fu) + hashed(iu + 1, iv + 1) * fu
    return top * (1 - fv) + bottom * fv


def texture(u, v, seed):
    return (0.5 * lattice_noise(u, v, 0.03, seed) + 0.3 * lattice_noise(u, v, 0.10, seed + 1)
            + 0.2 * lattice_noise(u, v, 0.40, seed + 2))


def render(width, height, crop_x, crop_y, camera_x, boxes, shift_x, shift_y):
    """Ideal view of a camera at lateral position camera_x, sampled at pixel + shift."""
    with np.errstate(over="ignore"):
        ys, xs = np.mgrid[0:height, 0:width].astype(np.float64)
        px = xs + crop_x - shift_x
        py = ys + crop_y - shift_y
        ray_x = (px - CENTRE_X) / FOCAL
        ray_y = (py - CENTRE_Y) / FOCAL

        # Wall behind everything
        depth = np.full(px.shape, WALL_DEPTH)
        world_x = ray_x * WALL_DEPTH + camera_x
        image = 700 + 500 * texture(world_x, ray_y * WALL_DEPTH, 11)

        # Road below the horizon
        below = ray_y > 1e-6
        road_depth = np.where(below, CAMERA_HEIGHT / np.maximum(ray_y, 1e-6), 1e9)
        on_road = road_depth < depth
        road_x = ray_x * road_depth + camera_x
        road_value = 900 + 900 * texture(road_x, road_depth, 21)
        image = np.where(on_road, road_value, image)
        depth = np.where(on_road, road_depth, depth)

        # Upright boxes standing on the road
        for index, (box_x, box_z, box_width, box_height, brightness) in enumerate(boxes):
            hit_x = ray_x * box_z + camera_x
            hit_y = ray_y * box_z
            inside = ((np.abs(hit_x - box_x) <= box_width / 2) & (hit_y <= CAMERA_HEIGHT)
                      & (hit_y >= CAMERA_HEIGHT - box_height) & (box_z < depth))
            value = brightness + 600 * (texture(hit_x, hit_y, 31 + index) - 0.5)
            image = np.where(inside, value, image)
            depth = np.where(inside, box_z, depth)
    return image


def write_pgm(path, image):
    data = np.clip(np.rint(image), 1, 4094).astype(">u2")
    with open(path, "wb") as handle:
        handle.write(b"P5\n%d %d\n4095\n" % (image.shape[1], image.shape[0]))
        handle.write(data.tobytes())


def write_remap(path, dx, dy):
    word = ((dy & 0x3FF) << 16) | (dx & 0x3FF)
    with open(path, "w") as handle:
        handle.write("// constant remap, dx %d dy %d in 1/16 pixel\n" % (dx, dy))
        for index in range(576):
            handle.write("%08x\n" % (word if index % 32 < 31 else 0))


def toy_weights(seed):
    """Weights that favour vertical edges near the window's sides, as 12-bit and float."""
    generator = np.random.default_rng(seed)
    weights = np.zeros((15, 7, 4, 8))
    for by in range(15):
        for bx in range(7):
            side = 1.0 if bx in (0, 1, 5, 6) else -0.3
            weights[by, bx, :, 0] = 3.0 * side
            weights[by, bx, :, 4] = -1.0
    weights += generator.normal(0.0, 0.5, weights.shape)
    scale = 2047.0 / np.max(np.abs(weights))
    quantized = np.clip(np.rint(weights * scale), -2048, 2047).astype(np.int64)
    return weights.reshape(-1), quantized.reshape(-1), scale


def main():
    parser = argparse.ArgumentParser(
        description="Writes a rendered stereo pair, remap grids, toy weights, settings and a pair list.")
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--height", type=int, default=320)
    parser.add_argument("--crop-x", type=int, default=640)
    parser.add_argument("--crop-y", type=int, default=400)
    parser.add_argument("--box", action="append", default=[],
                        help="x,z,width,height,brightness of an upright box in metres")
    parser.add_argument("--pairs", type=int, default=3)
    parser.add_argument("--noise", type=float, default=8.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(arguments.folder, exist_ok=True)
    boxes = [tuple(float(v) for v in text.split(",")) for text in arguments.box] or [(0.0, 40.0, 0.5, 1.8, 2600.0)]
    generator = np.random.default_rng(arguments.seed)

    # Render raw views that rectify back to the ideal ones
    shift_left = (3.0, 0.0)
    shift_right = (-1.0, 1.0)
    views = {}
    for name, camera_x, shift in (("left", 0.0, shift_left), ("right", BASELINE, shift_right)):
        ideal = render(arguments.width, arguments.height, arguments.crop_x, arguments.crop_y, camera_x,
                       boxes, shift[0], shift[1])
        views[name] = ideal + generator.normal(0.0, arguments.noise, ideal.shape)
        write_pgm(os.path.join(arguments.folder, name + ".pgm"), views[name])
        print("wrote %s view %dx%d" % (name, arguments.width, arguments.height))
    write_remap(os.path.join(arguments.folder, "remap_left.hex"), int(shift_left[0] * 16), int(shift_left[1] * 16))
    write_remap(os.path.join(arguments.folder, "remap_right.hex"), int(shift_right[0] * 16),
                int(shift_right[1] * 16))

    # Write a toy classifier in both forms
    weights, quantized, scale = toy_weights(arguments.seed)
    with open(os.path.join(arguments.folder, "weights_q12.hex"), "w") as handle:
        handle.write("// toy weights for model tests\n")
        for value in quantized:
            handle.write("%03x\n" % (value & 0xFFF))
    with open(os.path.join(arguments.folder, "weights_float.txt"), "w") as handle:
        for value in quantized:
            handle.write("%.9g\n" % (value / scale))
        handle.write("0\n")

    # Place the road plane in crop coordinates
    plane_b = int(round((CENTRE_Y - arguments.crop_y) / -8.0 * 65536))
    settings = [
        "WIDTH %d" % arguments.width,
        "HEIGHT %d" % arguments.height,
        "DEFAULT_PLANE_A 32768",
        "DEFAULT_PLANE_B %d" % plane_b,
        "FIT_FIRST_BIN %d" % max(0, (540 - arguments.crop_y) // 4 + 4),
        "CLF_BIAS 0",
        "CLF_THRESHOLD 0",
        "clf_threshold_float 0",
        "remap_left remap_left.hex",
        "remap_right remap_right.hex",
        "weights weights_q12.hex",
        "weights_float weights_float.txt",
    ]
    with open(os.path.join(arguments.folder, "settings.txt"), "w") as handle:
        handle.write("\n".join(settings) + "\n")
    with open(os.path.join(arguments.folder, "pairs.txt"), "w") as handle:
        for _ in range(arguments.pairs):
            handle.write("left.pgm right.pgm\n")
    with open(os.path.join(arguments.folder, "sequence.txt"), "w") as handle:
        handle.write("left.pgm right.pgm\nleft.pgm right.pgm lost\nempty\nleft.pgm right.pgm\n"
                     "left.pgm right.pgm\nleft.pgm right.pgm abort\nleft.pgm right.pgm\nleft.pgm right.pgm\n")
    print("wrote settings.txt, pairs.txt for %d pairs and sequence.txt (quantization scale %.3f)"
          % (arguments.pairs, scale))


if __name__ == "__main__":
    main()
