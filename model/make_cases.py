#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import random
import sys
import time

import lme_model as model
from lme_model import Pixel, REGION, APRON, TILE

MOTION_MIN = -128
MOTION_MAX = 127
DEPTH_MAX = 0xFFFF


# Pixel helpers

def hash_noise(seed, x, y):
    # Mix the coordinates into 16 bits so a texture does not depend on visiting order
    value = (seed * 0x9E3779B1 + x * 0x85EBCA77 + y * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value & 0xFFFF


def round_half_up(value):
    return int(math.floor(value + 0.5))


def motion_value(value):
    return model.limit(round_half_up(value), MOTION_MIN, MOTION_MAX)


def depth_value(value):
    return model.limit(round_half_up(value), 0, DEPTH_MAX)


def rgba(red, green, blue, alpha=255):
    return model.channels_colour([red, green, blue, alpha])


def build_region(pixel_at):
    return [[pixel_at(x, y) for x in range(REGION)] for y in range(REGION)]


# Textures

def random_colour(rng):
    return [rng.randrange(256) for _ in range(3)]


def make_texture(rng, kind=None):
    kind = kind or rng.choice(("flat", "gradient", "checker", "stripes", "noise", "rings"))
    first = random_colour(rng)
    second = random_colour(rng)
    alpha = 255 if rng.random() < 0.7 else rng.randrange(128, 256)
    period = rng.randrange(2, 9)
    angle = rng.random() * math.pi
    seed = rng.getrandbits(30)
    grain = rng.randrange(0, 24)
    centre = (rng.uniform(0, REGION), rng.uniform(0, REGION))

    def mix_at(x, y):
        if kind == "flat":
            return 0.0
        if kind == "gradient":
            return 0.5 + 0.5 * math.sin((x * math.cos(angle) + y * math.sin(angle)) / (4.0 * period))
        if kind == "checker":
            return float(((x // period) + (y // period)) % 2)
        if kind == "stripes":
            return float(int((x * math.cos(angle) + y * math.sin(angle)) / period) % 2)
        if kind == "rings":
            return float(int(math.hypot(x - centre[0], y - centre[1]) / period) % 2)
        return hash_noise(seed + 1, x, y) / 65535.0

    def colour_at(x, y):
        mix = mix_at(x, y)
        channels = []
        for k in range(3):
            value = first[k] * (1.0 - mix) + second[k] * mix
            value += (hash_noise(seed, x, y + 64 * k) % (2 * grain + 1)) - grain if grain else 0
            channels.append(model.limit(round_half_up(value), 0, 255))
        return rgba(*channels, alpha)

    return colour_at


# Motion fields

def affine_motion(translation, zoom, rotation, centre):
    # Quarter pixels per frame at region pixel (x, y)
    tx, ty = translation
    cx, cy = centre

    def motion_at(x, y):
        dx, dy = x - cx, y - cy
        u = 4.0 * (tx + zoom * dx - rotation * dy)
        v = 4.0 * (ty + rotation * dx + zoom * dy)
        return motion_value(u), motion_value(v)

    return motion_at


def random_motion(rng, speed, spin):
    translation = (rng.uniform(-speed, speed), rng.uniform(-speed, speed))
    centre = (rng.uniform(4, 28), rng.uniform(4, 28))
    return affine_motion(translation, rng.uniform(-spin, spin), rng.uniform(-spin, spin), centre)


def planar_depth(base, slope_x, slope_y, seed, grain):
    def depth_at(x, y):
        noise = (hash_noise(seed, x, y) % (2 * grain + 1)) - grain if grain else 0
        return depth_value(base + slope_x * (x - 16) + slope_y * (y - 16) + noise)
    return depth_at


# Scenes

class Layer:
    def __init__(self, inside, depth_at, colour_at, motion_at):
        self.inside = inside
        self.depth_at = depth_at
        self.colour_at = colour_at
        self.motion_at = motion_at


def render(layers):
    def pixel_at(x, y):
        best = None
        for layer in layers:
            if layer.inside(x, y):
                depth = layer.depth_at(x, y)
                if best is None or depth < best[0]:
                    best = (depth, layer)
        depth, layer = best
        u, v = layer.motion_at(x, y)
        return Pixel(layer.colour_at(x, y), depth, u, v)
    return build_region(pixel_at)


def random_shape(rng):
    # Keep most objects overlapping the tile interior
    if rng.random() < 0.5:
        width = rng.randrange(3, 20)
        height = rng.randrange(3, 20)
        left = rng.randrange(APRON - width + 2, APRON + TILE - 1)
        top = rng.randrange(APRON - height + 2, APRON + TILE - 1)
        return lambda x, y: left <= x < left + width and top <= y < top + height
    radius = rng.uniform(2.5, 11.0)
    cx = rng.uniform(APRON - 2, APRON + TILE + 2)
    cy = rng.uniform(APRON - 2, APRON + TILE + 2)
    return lambda x, y: (x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2 <= radius * radius


def background_layer(rng, speed=1.5, spin=0.03):
    if rng.random() < 0.3:
        motion_at = affine_motion((0.0, 0.0), 0.0, 0.0, (16, 16))
    else:
        motion_at = random_motion(rng, speed, spin)
    depth_at = planar_depth(rng.randrange(36000, 62000), rng.uniform(-90, 90), rng.uniform(-90, 90),
                            rng.getrandbits(30), rng.randrange(0, 200))
    return Layer(lambda x, y: True, depth_at, make_texture(rng), motion_at)


def object_layer(rng, speed=6.0, spin=0.08):
    depth_at = planar_depth(rng.randrange(1500, 26000), rng.uniform(-60, 60), rng.uniform(-60, 60),
                            rng.getrandbits(30), rng.randrange(0, 120))
    return Layer(random_shape(rng), depth_at, make_texture(rng), random_motion(rng, speed, spin))


def scene_region(rng, objects, speed=6.0, spin=0.08):
    layers = [background_layer(rng)]
    layers += [object_layer(rng, speed, spin) for _ in range(objects)]
    return render(layers)


def workload_regions(rng):
    regions = []
    for index in range(24):
        objects = (0, 1, 2, 1, 2, 1)[index % 6]
        regions.append(scene_region(rng, objects))
    return regions


def timescale_regions(rng):
    regions = []
    for index in range(8):
        regions.append(scene_region(rng, 1 + index % 2, speed=5.0, spin=0.1))
    return regions


# Degenerate tiles

def uniform_pixel(colour_at, depth, motion=(0, 0)):
    return lambda x, y: Pixel(colour_at(x, y), depth, motion[0], motion[1])


def marked_pixels(colour_at, marks, mark_depth, mark_motion, rest_depth, rest_motion):
    # Put region pixels listed in marks at mark_depth, the rest at rest_depth
    def pixel_at(x, y):
        if (x, y) in marks:
            u, v = mark_motion(x, y)
            return Pixel(colour_at(x, y), mark_depth, u, v)
        u, v = rest_motion(x, y)
        return Pixel(colour_at(x, y), rest_depth, u, v)
    return pixel_at


def interior_point(i, j):
    return (i + APRON, j + APRON)


def still(x, y):
    return (0, 0)


def degenerate_regions(rng):
    tiles = []

    def add(name, pixel_at, expect):
        tiles.append((name, build_region(pixel_at), expect))

    # One depth everywhere
    texture = make_texture(rng, "gradient")
    motion = affine_motion((1.5, -0.75), 0.05, 0.02, (16, 16))
    add("one depth, far empty", lambda x, y: Pixel(texture(x, y), 30000, *motion(x, y)),
        lambda fit: fit.far.empty and not fit.near.empty)

    # Fallback with one and two near pixels
    texture = make_texture(rng, "noise")
    add("one near pixel",
        marked_pixels(texture, {interior_point(5, 9)}, 4000, lambda x, y: (23, -41),
                      45000, affine_motion((0.5, 0.25), 0.0, 0.0, (16, 16))),
        lambda fit: fit.near_sums["n"] == 1 and fit.near.fallback)
    texture = make_texture(rng, "checker")
    add("two near pixels",
        marked_pixels(texture, {interior_point(0, 0), interior_point(15, 15)}, 2500,
                      lambda x, y: (x - 10, -y), 50000, still),
        lambda fit: fit.near_sums["n"] == 2 and fit.near.fallback)

    # Collinear near pixels
    row = {interior_point(i, 6) for i in range(16)}
    add("near pixels on one row",
        marked_pixels(make_texture(rng), row, 8000, lambda x, y: (2 * (x - 16), 5), 52000, still),
        lambda fit: fit.near_sums["n"] == 16 and fit.near.fallback)
    column = {interior_point(11, j) for j in range(2, 14)}
    add("near pixels on one column",
        marked_pixels(make_texture(rng), column, 6000, lambda x, y: (-7, y - 16), 44000, still),
        lambda fit: fit.near_sums["n"] == 12 and fit.near.fallback)
    diagonal = {interior_point(k, k) for k in range(16)}
    add("near pixels on the diagonal",
        marked_pixels(make_texture(rng), diagonal, 9000, lambda x, y: (x - 16, 16 - y), 41000,
                      affine_motion((-1.0, 1.0), 0.0, 0.0, (16, 16))),
        lambda fit: fit.near_sums["n"] == 16 and fit.near.fallback)

    # Maximum motion
    add("motion +127 everywhere",
        lambda x, y: Pixel(texture(x, y), 12000 if (x + y) % 7 else 47000, MOTION_MAX, MOTION_MAX),
        lambda fit: fit.near.clamp and fit.far.clamp)
    add("motion -128 everywhere",
        lambda x, y: Pixel(texture(x, y), 20000 if x < 16 else 60000, MOTION_MIN, MOTION_MIN),
        lambda fit: fit.near.clamp and fit.far.clamp)
    corner = {interior_point(15, 15): (MOTION_MAX, MOTION_MIN),
              interior_point(14, 15): (MOTION_MIN, MOTION_MAX),
              interior_point(15, 14): (MOTION_MIN, MOTION_MAX)}
    add("three near pixels with opposite maximum motion",
        marked_pixels(make_texture(rng), set(corner), 3000, lambda x, y: corner[(x, y)], 39000, still),
        lambda fit: fit.near.clamp and quotient_saturated(fit.near))

    # Gradients over the clamp
    add("zoom gradient over the clamp",
        lambda x, y: Pixel(texture(x, y), 35000, motion_value(8 * (x - 15.5)), motion_value(-6 * (y - 15.5))),
        lambda fit: fit.near.clamp)
    add("translation at the clamp limit",
        lambda x, y: Pixel(texture(x, y), 8000 if y < 16 else 40000, 32, -32 if y < 16 else 33),
        lambda fit: not fit.near.clamp and fit.far.clamp)

    # Depth extremes
    add("all depth 0xFFFF", uniform_pixel(make_texture(rng), DEPTH_MAX, (-9, 14)),
        lambda fit: fit.threshold == 32 and fit.far.empty)
    add("all depth 0", uniform_pixel(make_texture(rng), 0, (6, -3)),
        lambda fit: fit.threshold == 1 and fit.far.empty)
    add("depth on both sides of a bin edge",
        lambda x, y: Pixel(texture(x, y), 24575 if (x // 2 + y) % 2 else 24576, (x - 16) // 4, 3),
        lambda fit: fit.threshold == 12)

    # Near layer over all but a few pixels
    holes = {interior_point(3, 12), interior_point(12, 4)}
    add("far layer of two pixels",
        marked_pixels(make_texture(rng), holes, 58000, lambda x, y: (-20, 20), 7000,
                      affine_motion((2.0, 0.0), 0.04, -0.03, (16, 16))),
        lambda fit: fit.far_sums["n"] == 2 and fit.far.fallback)
    holes = {interior_point(i, j) for i, j in ((0, 0), (7, 3), (15, 9), (4, 15), (10, 10))}
    add("far layer of five pixels",
        marked_pixels(make_texture(rng), holes, 61000, lambda x, y: (x - 16, y - 16), 5000,
                      affine_motion((-2.5, 1.0), -0.05, 0.0, (16, 16))),
        lambda fit: fit.far_sums["n"] == 5 and not fit.far.fallback)
    return tiles


def quotient_saturated(layer):
    return any(q in (-model.Q_LIMIT, model.Q_LIMIT - 1) for q in layer.qx + layer.qy)


# Disocclusion tiles

def disocclusion_region(rng, width, motion, horizontal_bar=False):
    background = make_texture(rng, "noise")
    foreground = make_texture(rng, "stripes")

    def pixel_at(x, y):
        along = y if horizontal_bar else x
        if 16 <= along < 16 + width:
            return Pixel(foreground(x, y), 10000, motion[0], motion[1])
        return Pixel(background(x, y), 40000, 0, 0)

    return build_region(pixel_at)


def disocclusion_regions(rng):
    variants = ((4, (16, 0), False), (8, (16, 0), False), (12, (16, 0), False),
                (4, (-16, 0), False), (8, (-16, 0), False), (12, (-16, 0), False),
                (4, (0, 16), True), (4, (32, 0), False))
    return [disocclusion_region(rng, width, motion, bar) for width, motion, bar in variants]


# Case files

def stress_regions(rng, count=24):
    regions = []
    for index in range(count):
        kind = index % 6
        rows = []
        for y in range(32):
            row = []
            for x in range(32):
                # Pick pixels that push the sums, the split and the clamp to their ends
                if kind == 0:
                    pixel = Pixel(rng.getrandbits(32), rng.randrange(65536),
                                  rng.randrange(-128, 128), rng.randrange(-128, 128))
                elif kind == 1:
                    depth = 1000 if (x + y) % 2 else 64000
                    pixel = Pixel(rng.getrandbits(32), depth, 127 if x >= 16 else -128,
                                  -128 if y >= 16 else 127)
                elif kind == 2:
                    pixel = Pixel(rng.getrandbits(32), rng.randrange(65536),
                                  max(-128, min(127, 17 * (x - 16))), max(-128, min(127, -17 * (y - 16))))
                elif kind == 3:
                    near = rng.random() < 0.02
                    pixel = Pixel(rng.getrandbits(32), 100 if near else 60000,
                                  rng.randrange(-128, 128), rng.randrange(-128, 128))
                elif kind == 4:
                    pixel = Pixel(rng.getrandbits(32), 500 if y % 4 == 0 else 50000,
                                  127 if x % 2 else -128, rng.randrange(-128, 128))
                else:
                    pixel = Pixel(rng.getrandbits(32), rng.choice((0, 65535, 2047, 2048, 30000)),
                                  rng.choice((-128, 127, 0)), rng.choice((-128, 127, 1)))
                row.append(pixel)
            rows.append(row)
        regions.append(rows)
    return regions


def edge_regions(rng):
    # Put the y corner of a sloped field exactly on the 8-pixel clamp limit
    def clamp_pixel(x, y):
        v = max(-128, min(127, 2 * (y - 8) + 2))
        return Pixel(rng.getrandbits(32), 20000, 0, v)

    # Give the split a midpoint exactly on bin 16, with half-pixel motion so
    # that filtered depths fall between the two thresholds it could choose
    def split_pixel(x, y):
        near = 14 <= x <= 16 and 14 <= y <= 16
        return Pixel(rng.getrandbits(32), 4196 if near else 61540, 0, 2)

    clamp = [[clamp_pixel(x, y) for x in range(32)] for y in range(32)]
    split = [[split_pixel(x, y) for x in range(32)] for y in range(32)]
    return [clamp, split]


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(root, name, regions, time_scale, seed):
    assert 0 < len(regions) <= 32
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    tags = random.Random(seed).sample(range(1 << 16), len(regions))

    region_lines, tile_lines, meta_lines, param_lines = [], [], [], []
    flags = {"fallback": 0, "clamp": 0, "empty": 0}
    for region, tag in zip(regions, tags):
        beats = model.beats_from_region(region)
        result = model.run_region(beats, time_scale)
        fit = result.fit
        region_lines += ["%064x" % beat for beat in beats]
        tile_lines += ["%032x" % beat for beat in result.beats]
        meta_lines.append("%04x%04x%04x" % (time_scale, tag, fit.fit_last))
        param_lines += ["%016x" % word for word in fit.words]
        for layer in (fit.near, fit.far):
            flags["fallback"] += layer.fallback and not layer.empty
            flags["clamp"] += layer.clamp
            flags["empty"] += layer.empty

    write_lines(os.path.join(directory, "count.hex"), ["%02x" % len(regions)])
    write_lines(os.path.join(directory, "regions.hex"), region_lines)
    write_lines(os.path.join(directory, "tiles.hex"), tile_lines)
    write_lines(os.path.join(directory, "meta.hex"), meta_lines)
    write_lines(os.path.join(directory, "params.hex"), param_lines)
    print("wrote %-16s %2d tiles, time_scale %04x, layers: %d fallback, %d clamped, %d empty"
          % (name, len(regions), time_scale, flags["fallback"], flags["clamp"], flags["empty"]))


def check_degenerate(tiles):
    failures = 0
    for name, region, expect in tiles:
        fit = model.fit_region(region, 0x8000)
        ok = expect(fit)
        failures += not ok
        print("  degenerate %-48s t %2d fit_last %04x %s" % (name, fit.threshold, fit.fit_last, "ok" if ok else "NOT MET"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    default_root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=default_root, help="case root directory")
    args = parser.parse_args()
    root = os.path.normpath(args.out)
    start = time.time()

    print("writing cases to %s" % root)
    write_case(root, "workload", workload_regions(random.Random(1101)), 0x8000, 2101)

    degenerate = degenerate_regions(random.Random(1102))
    failures = check_degenerate(degenerate)
    write_case(root, "degenerate", [region for _, region, _ in degenerate], 0x8000, 2102)

    write_case(root, "timescale", timescale_regions(random.Random(1103)), 0x4000, 2103)
    write_case(root, "timescale_fast", timescale_regions(random.Random(1104)), 0xC000, 2104)
    write_case(root, "disocclusion", disocclusion_regions(random.Random(1105)), 0x8000, 2105)
    write_case(root, "stress", stress_regions(random.Random(1106)), 0xFFFF, 2106)
    write_case(root, "edges", edge_regions(random.Random(1107)), 0x8000, 2107)

    print("done in %.1f s, %d degenerate conditions not met" % (time.time() - start, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
