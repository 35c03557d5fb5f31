#!/usr/bin/env python3
# Basenji-LME reference model

import argparse
import os
import sys
from collections import namedtuple

REGION = 32
TILE = 16
APRON = 8
REGION_BEATS = 256
TILE_BEATS = 64
PIXELS_PER_BEAT = 4

BINS = 32
BIN_SHIFT = 11
SPLIT_ITERATIONS = 4
Q_LIMIT = 1 << 23
CLAMP_LIMIT = 32768
SOURCE_LIMIT = 495
EMPTY_DEPTH = 0xFFFF
FRAME_SCALE = 32768

MOMENT_NAMES = ("n", "sx", "sy", "sxx", "sxy", "syy",
                "su", "sv", "sxu", "syu", "sxv", "syv")

Pixel = namedtuple("Pixel", "colour depth u v")
LayerFit = namedtuple("LayerFit", "x y qx qy fallback clamp empty")
Fit = namedtuple("Fit", "hist splits threshold near_sums far_sums near far words fit_last")
Sample = namedtuple("Sample", "sx sy colour depth")
TileResult = namedtuple("TileResult", "fit words beats")


# Field helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def limit(value, low, high):
    return max(low, min(high, value))


# Pixel format

def unpack_pixel(word):
    return Pixel(colour=word & 0xFFFFFFFF,
                 depth=(word >> 32) & 0xFFFF,
                 u=to_signed(word >> 48, 8),
                 v=to_signed(word >> 56, 8))


def pack_pixel(pixel):
    return (pixel.colour & 0xFFFFFFFF) \
        | (pixel.depth & 0xFFFF) << 32 \
        | (pixel.u & 0xFF) << 48 \
        | (pixel.v & 0xFF) << 56


def colour_channels(colour):
    return [(colour >> (8 * k)) & 0xFF for k in range(4)]


def channels_colour(channels):
    return sum((c & 0xFF) << (8 * k) for k, c in enumerate(channels))


# Region order

def beat_row(beat):
    if beat < 128:
        return 8 + beat // 8
    if beat < 192:
        return (beat - 128) // 8
    return 24 + (beat - 192) // 8


def beat_column(beat):
    return 4 * (beat % 8)


def region_from_beats(beats):
    region = [[None] * REGION for _ in range(REGION)]
    for beat, data in enumerate(beats):
        row = beat_row(beat)
        column = beat_column(beat)
        for k in range(PIXELS_PER_BEAT):
            region[row][column + k] = unpack_pixel(data >> (64 * k))
    return region


def beats_from_region(region):
    beats = []
    for beat in range(REGION_BEATS):
        row = beat_row(beat)
        column = beat_column(beat)
        data = 0
        for k in range(PIXELS_PER_BEAT):
            data |= pack_pixel(region[row][column + k]) << (64 * k)
        beats.append(data)
    return beats


def interior(region):
    # Return (i, j, pixel) in tile raster order
    return [(i, j, region[j + APRON][i + APRON])
            for j in range(TILE) for i in range(TILE)]


def fitter_beats(region):
    # Pack the interior as the fitter sees it, four {motion, depth} pixels a beat
    beats = []
    for j in range(TILE):
        for quad in range(TILE // PIXELS_PER_BEAT):
            data = 0
            for k in range(PIXELS_PER_BEAT):
                pixel = region[j + APRON][APRON + 4 * quad + k]
                field = pixel.depth | (pixel.u & 0xFF) << 16 | (pixel.v & 0xFF) << 24
                data |= field << (32 * k)
            beats.append(data)
    return beats


# Histogram

def histogram(depths):
    hist = [0] * BINS
    for depth in depths:
        hist[depth >> BIN_SHIFT] += 1
    return hist


# Split

def split_steps(hist):
    used = [b for b in range(BINS) if hist[b]]
    total = sum(hist)
    weighted = sum(b * hist[b] for b in range(BINS))

    # Start between the lowest and highest used bins
    t = (used[0] + used[-1]) // 2 + 1
    steps = [t]

    for _ in range(SPLIT_ITERATIONS):
        n0 = sum(hist[:t])
        n1 = total - n0
        s0 = sum(b * hist[b] for b in range(t))
        s1 = weighted - s0
        if n0 and n1:
            k = n0 * n1
            r = s0 * n1 + s1 * n0
            t = r // (2 * k) + 1
        steps.append(t)
    return steps


def split(hist):
    return split_steps(hist)[-1]


def is_near(depth, threshold):
    return depth < threshold * (1 << BIN_SHIFT)


# Moments

def empty_sums():
    return dict.fromkeys(MOMENT_NAMES, 0)


def accumulate(sums, i, j, u, v):
    x = 2 * i - 15
    y = 2 * j - 15
    sums["n"] += 1
    sums["sx"] += x
    sums["sy"] += y
    sums["sxx"] += x * x
    sums["sxy"] += x * y
    sums["syy"] += y * y
    sums["su"] += u
    sums["sv"] += v
    sums["sxu"] += x * u
    sums["syu"] += y * u
    sums["sxv"] += x * v
    sums["syv"] += y * v


def moments(pixels, threshold):
    near = empty_sums()
    far = empty_sums()
    for i, j, pixel in pixels:
        layer = near if is_near(pixel.depth, threshold) else far
        accumulate(layer, i, j, pixel.u, pixel.v)
    return near, far


# Solve

def adjugate(sums):
    n, sx, sy = sums["n"], sums["sx"], sums["sy"]
    sxx, sxy, syy = sums["sxx"], sums["sxy"], sums["syy"]
    a00 = sxx * syy - sxy * sxy
    a01 = sxy * sy - sx * syy
    a02 = sx * sxy - sxx * sy
    a11 = n * syy - sy * sy
    a12 = sx * sy - n * sxy
    a22 = n * sxx - sx * sx
    det = n * a00 + sx * a01 + sy * a02
    return (a00, a01, a02, a11, a12, a22), det


def numerators(cofactors, s, sxs, sys_):
    a00, a01, a02, a11, a12, a22 = cofactors
    return (a00 * s + a01 * sxs + a02 * sys_,
            a01 * s + a11 * sxs + a12 * sys_,
            a02 * s + a12 * sxs + a22 * sys_)


def fit_quotient(numerator, den):
    # Floor, not truncation, for a negative numerator
    q = numerator * 4096 // den
    return limit(q, -Q_LIMIT, Q_LIMIT - 1)


def time_scaled(q, time_scale):
    return (q * time_scale) >> 17


def axis_quotients(sums, cofactors, det, fallback, axis):
    s, sxs, sys_ = sums["s" + axis], sums["sx" + axis], sums["sy" + axis]

    # Pick the divisor and the numerators
    if fallback:
        den = sums["n"]
        terms = (s, 0, 0)
    else:
        den = det
        n0, n1, n2 = numerators(cofactors, s, sxs, sys_)
        terms = (n0 - 15 * n1 - 15 * n2, 2 * n1, 2 * n2)

    return [fit_quotient(term, den) for term in terms]


def corners(p):
    p0, p1, p2 = p
    return (p0, p0 + 15 * p1, p0 + 15 * p2, p0 + 15 * p1 + 15 * p2)


def centre_translation(p):
    p0, p1, p2 = p
    return [limit((2 * p0 + 15 * p1 + 15 * p2) // 2, -CLAMP_LIMIT, CLAMP_LIMIT), 0, 0]


def clamp_layer(px, py):
    over = any(abs(c) > CLAMP_LIMIT for c in corners(px) + corners(py))
    if over:
        return centre_translation(px), centre_translation(py), True
    return list(px), list(py), False


def solve_layer(sums, time_scale):
    n = sums["n"]
    cofactors, det = adjugate(sums)
    fallback = n < 3 or det == 0

    # Give an empty layer zero motion
    if n == 0:
        return LayerFit(x=[0, 0, 0], y=[0, 0, 0], qx=[0, 0, 0], qy=[0, 0, 0],
                        fallback=fallback, clamp=False, empty=True)

    qx = axis_quotients(sums, cofactors, det, fallback, "u")
    qy = axis_quotients(sums, cofactors, det, fallback, "v")

    # Scale to display time, then clamp
    px = [time_scaled(q, time_scale) for q in qx]
    py = [time_scaled(q, time_scale) for q in qy]
    px, py, clamped = clamp_layer(px, py)
    return LayerFit(x=px, y=py, qx=qx, qy=qy, fallback=fallback, clamp=clamped, empty=False)


# Parameter words and FIT_LAST

def pack_param_word(p, threshold):
    p0, p1, p2 = p
    assert -(1 << 17) <= p0 < (1 << 17), p0
    assert -(1 << 15) <= p1 < (1 << 15), p1
    assert -(1 << 15) <= p2 < (1 << 15), p2
    return (p0 & 0x3FFFF) | (p1 & 0xFFFF) << 18 | (p2 & 0xFFFF) << 34 | (threshold & 0x3F) << 50


def unpack_param_word(word):
    return ([to_signed(word, 18), to_signed(word >> 18, 16), to_signed(word >> 34, 16)],
            (word >> 50) & 0x3F)


def fit_last_value(threshold, near, far):
    return (threshold & 0x3F) \
        | near.fallback << 8 | far.fallback << 9 \
        | near.clamp << 10 | far.clamp << 11 \
        | near.empty << 12 | far.empty << 13


def fit_region(region, time_scale):
    pixels = interior(region)
    hist = histogram(pixel.depth for _, _, pixel in pixels)
    splits = split_steps(hist)
    threshold = splits[-1]
    near_sums, far_sums = moments(pixels, threshold)
    near = solve_layer(near_sums, time_scale)
    far = solve_layer(far_sums, time_scale)
    words = [pack_param_word(near.x, threshold), pack_param_word(near.y, threshold),
             pack_param_word(far.x, threshold), pack_param_word(far.y, threshold)]
    return Fit(hist=hist, splits=splits, threshold=threshold,
               near_sums=near_sums, far_sums=far_sums, near=near, far=far,
               words=words, fit_last=fit_last_value(threshold, near, far))


# Warp

def source_position(p, i, j, along_x):
    p0, p1, p2 = p
    d = p0 + p1 * i + p2 * j
    base = 16 * ((i if along_x else j) + APRON)
    return limit(base - (d >> 8), 0, SOURCE_LIMIT)


def warp_sample(px, py, i, j):
    return source_position(px, i, j, True), source_position(py, i, j, False)


# Filter

def filter_sample(region, sx, sy):
    x0, y0 = sx >> 4, sy >> 4
    fx, fy = sx & 15, sy & 15
    weights = ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)
    taps = (region[y0][x0], region[y0][x0 + 1], region[y0 + 1][x0], region[y0 + 1][x0 + 1])

    channels = []
    for k in range(4):
        total = sum(w * ((p.colour >> (8 * k)) & 0xFF) for w, p in zip(weights, taps))
        channels.append((total + 128) >> 8)
    depth = (sum(w * p.depth for w, p in zip(weights, taps)) + 128) >> 8
    return channels_colour(channels), depth


def layer_sample(region, px, py, i, j):
    sx, sy = warp_sample(px, py, i, j)
    colour, depth = filter_sample(region, sx, sy)
    return Sample(sx, sy, colour, depth)


# Composite

def output_word(colour, depth, covered):
    return (colour & 0xFFFFFFFF) | (depth & 0xFFFF) << 32 | int(covered) << 48


def composite_pixel(near, far, threshold, fill_colour):
    # Write the near sample without a depth test
    if is_near(near.depth, threshold):
        word = output_word(near.colour, near.depth, True)
    else:
        word = output_word(0, EMPTY_DEPTH, False)

    # Merge the far sample into the stored word
    far_valid = not is_near(far.depth, threshold)
    covered = bool(word >> 48 & 1)
    stored_depth = (word >> 32) & 0xFFFF
    if far_valid and (not covered or far.depth < stored_depth):
        word = output_word(far.colour, far.depth, False)

    # Fill a disocclusion from the row's last valid far sample
    if not covered and not far_valid:
        word = output_word(fill_colour, EMPTY_DEPTH, False)

    if far_valid:
        fill_colour = far.colour
    return word, fill_colour


def composite_tile(region, words, trace=None):
    near_x, threshold = unpack_param_word(words[0])
    near_y, _ = unpack_param_word(words[1])
    far_x, _ = unpack_param_word(words[2])
    far_y, _ = unpack_param_word(words[3])

    out = []
    for j in range(TILE):
        fill_colour = 0
        for i in range(TILE):
            near = layer_sample(region, near_x, near_y, i, j)
            far = layer_sample(region, far_x, far_y, i, j)
            word, fill_colour = composite_pixel(near, far, threshold, fill_colour)
            out.append(word)
            if trace is not None:
                trace.append((i, j, near, far, word))
    return out


# Output beats

def output_beats(words):
    beats = []
    for beat in range(TILE_BEATS):
        data = 0
        for k in range(PIXELS_PER_BEAT):
            data |= (words[4 * beat + k] & 0xFFFFFFFF) << (32 * k)
        beats.append(data)
    return beats


# Whole region

def run_region(beats, time_scale, trace=None):
    region = region_from_beats(beats)
    fit = fit_region(region, time_scale)
    words = composite_tile(region, fit.words, trace)
    return TileResult(fit=fit, words=words, beats=output_beats(words))


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(directory):
    count = read_hex(os.path.join(directory, "count.hex"))[0]
    regions = read_hex(os.path.join(directory, "regions.hex"))
    tiles = read_hex(os.path.join(directory, "tiles.hex"))
    meta = read_hex(os.path.join(directory, "meta.hex"))
    params = read_hex(os.path.join(directory, "params.hex"))
    cases = []
    for tile in range(count):
        cases.append(dict(
            beats=regions[REGION_BEATS * tile:REGION_BEATS * (tile + 1)],
            tiles=tiles[TILE_BEATS * tile:TILE_BEATS * (tile + 1)],
            params=params[4 * tile:4 * (tile + 1)],
            time_scale=meta[tile] >> 32,
            tag=(meta[tile] >> 16) & 0xFFFF,
            fit_last=meta[tile] & 0xFFFF))
    return cases


def print_fit(fit):
    print("histogram", " ".join("%d:%d" % (b, h) for b, h in enumerate(fit.hist) if h))
    print("split steps", fit.splits)
    for name, sums, layer in (("near", fit.near_sums, fit.near), ("far", fit.far_sums, fit.far)):
        print(name, " ".join("%s=%d" % (key, sums[key]) for key in MOMENT_NAMES))
        print(name, "qx", layer.qx, "qy", layer.qy, "x", layer.x, "y", layer.y,
              "fallback", int(layer.fallback), "clamp", int(layer.clamp), "empty", int(layer.empty))
    print("words", " ".join("%016x" % word for word in fit.words))
    print("fit_last %04x" % fit.fit_last)


def print_samples(trace):
    print("  i  j   near sx  sy colour   depth   far sx  sy colour   depth  word")
    for i, j, near, far, word in trace:
        print("%3d %2d %8d %3d %08x %5d %8d %3d %08x %5d  %013x"
              % (i, j, near.sx, near.sy, near.colour, near.depth,
                 far.sx, far.sy, far.colour, far.depth, word))


def main():
    parser = argparse.ArgumentParser(description="Recompute a case directory and compare it with the model")
    parser.add_argument("case", help="case directory, for example tests/cases/workload")
    parser.add_argument("--tile", type=int, help="print the fit of one tile")
    parser.add_argument("--samples", action="store_true", help="also print every warp sample of that tile")
    args = parser.parse_args()

    cases = load_case(args.case)
    failures = 0
    for index, case in enumerate(cases):
        trace = [] if args.samples and index == args.tile else None
        result = run_region(case["beats"], case["time_scale"], trace)
        same = (result.beats == case["tiles"] and result.fit.words == case["params"]
                and result.fit.fit_last == case["fit_last"])
        failures += not same
        print("tile %2d tag %04x fit_last %04x %s"
              % (index, case["tag"], result.fit.fit_last, "match" if same else "MISMATCH"))
        if index == args.tile:
            print_fit(result.fit)
            if trace is not None:
                print_samples(trace)
    print("%d tiles, %d mismatched" % (len(cases), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
