#!/usr/bin/env python3
# Reference model self-check

import argparse
import math
import random
import sys
from fractions import Fraction

import lme_model as model
from lme_model import Pixel, Sample, REGION, APRON, TILE

results = []


def report(name, passed, detail=""):
    results.append(passed)
    print("%-4s %s%s" % ("PASS" if passed else "FAIL", name, ("  (" + detail + ")") if detail else ""))


# Region builders

def build_region(pixel_at):
    return [[pixel_at(x, y) for x in range(REGION)] for y in range(REGION)]


def noise_colour(rng):
    table = [[rng.getrandbits(32) for _ in range(REGION)] for _ in range(REGION)]
    return lambda x, y: table[y][x]


# Exact least squares

def exact_fit(points):
    # Solve the normal equations in rationals, in tile coordinates i and j
    rows = [[Fraction(0)] * 4 for _ in range(3)]
    for i, j, value in points:
        basis = (1, i, j)
        for r in range(3):
            for c in range(3):
                rows[r][c] += basis[r] * basis[c]
            rows[r][3] += basis[r] * value
    for pivot in range(3):
        best = max(range(pivot, 3), key=lambda r: abs(rows[r][pivot]))
        rows[pivot], rows[best] = rows[best], rows[pivot]
        for r in range(3):
            if r != pivot and rows[r][pivot]:
                factor = rows[r][pivot] / rows[pivot][pivot]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[pivot])]
    return [rows[k][3] / rows[k][k] for k in range(3)]


# Affine recovery

def check_integer_field():
    # Apply u = 4 + i - j and v = -6 + 2j on one layer, recovered exactly
    colour = noise_colour(random.Random(7))
    region = build_region(lambda x, y: Pixel(colour(x, y), 30000, 4 + (x - APRON) - (y - APRON),
                                             -6 + 2 * (y - APRON)))
    for time_scale, unit in ((0x8000, 1024), (0x4000, 512)):
        fit = model.fit_region(region, time_scale)
        expected_x = [4 * unit, 1 * unit, -1 * unit]
        expected_y = [-6 * unit, 0, 2 * unit]
        passed = fit.near.x == expected_x and fit.near.y == expected_y and fit.far.empty
        report("integer affine field at time_scale %04x" % time_scale, passed,
               "x %s y %s" % (fit.near.x, fit.near.y))


def check_random_fields(count):
    rng = random.Random(11)
    worst = Fraction(0)
    inexact = 0
    for _ in range(count):
        coefficients = [rng.uniform(-30, 30), rng.uniform(-3, 3), rng.uniform(-3, 3),
                        rng.uniform(-30, 30), rng.uniform(-3, 3), rng.uniform(-3, 3)]
        colour = noise_colour(rng)
        near_rows = rng.randrange(3, 14)

        # Round a smooth field to whole quarter pixels, near layer in the top rows
        def pixel_at(x, y):
            i, j = x - APRON, y - APRON
            u = model.limit(round(coefficients[0] + coefficients[1] * i + coefficients[2] * j), -128, 127)
            v = model.limit(round(coefficients[3] + coefficients[4] * i + coefficients[5] * j), -128, 127)
            return Pixel(colour(x, y), 9000 if j < near_rows else 47000, u, v)

        region = build_region(pixel_at)
        fit = model.fit_region(region, 0x8000)
        for layer, sums in ((fit.near, fit.near_sums), (fit.far, fit.far_sums)):
            pixels = [(i, j, p) for i, j, p in model.interior(region)
                      if model.is_near(p.depth, fit.threshold) == (layer is fit.near)]
            for quotients, field in ((layer.qx, "u"), (layer.qy, "v")):
                exact = exact_fit([(i, j, getattr(p, field)) for i, j, p in pixels])
                for q, value in zip(quotients, exact):
                    worst = max(worst, abs(q - value * 4096))
                    inexact += q != math.floor(value * 4096)

    # Expect the floor of the exact solution, which is also within one unit
    report("least squares on %d rounded fields" % count, worst < 1 and inexact == 0,
           "largest error %.3f of 1/4096 quarter pixel, %d not the floor" % (float(worst), inexact))


# Zero motion

def check_zero_motion():
    rng = random.Random(13)
    colour = noise_colour(rng)
    depth = [[rng.choice((5000, 5000, 52000)) + rng.randrange(300) for _ in range(REGION)] for _ in range(REGION)]
    region = build_region(lambda x, y: Pixel(colour(x, y), depth[y][x], 0, 0))
    result = model.run_region(model.beats_from_region(region), 0x8000)
    expected = [region[j + APRON][i + APRON].colour for j in range(TILE) for i in range(TILE)]
    actual = [word & 0xFFFFFFFF for word in result.words]
    wrong = sum(a != e for a, e in zip(actual, expected))
    report("zero motion reproduces the interior", wrong == 0, "%d of 256 pixels differ" % wrong)


# Split

def check_split():
    cases = (
        ({2: 128, 20: 128}, [12, 12, 12, 12, 12]),
        ({7: 256}, [8, 8, 8, 8, 8]),
        ({0: 18, 13: 43, 14: 88, 17: 20, 26: 87}, [14, 15, 19, 20, 20]),
        ({31: 256}, [32, 32, 32, 32, 32]),
    )
    for bins, expected in cases:
        hist = [bins.get(b, 0) for b in range(model.BINS)]
        steps = model.split_steps(hist)
        report("split of %s" % bins, steps == expected, "steps %s" % steps)

    near = model.is_near(24575, 12) and not model.is_near(24576, 12)
    report("threshold 12 puts 24575 near and 24576 far", near)


# Fill

def check_fill_row():
    near_colour, far_a, far_b = 0x11111111, 0x22222222, 0x33333333

    # Step through near covers, far valid and expected colour
    row = ((False, None, 0), (False, far_a, far_a), (True, far_b, near_colour),
           (False, None, far_b), (False, None, far_b), (True, None, near_colour), (False, None, far_b))
    fill = 0
    colours = []
    for covers, far_colour, _ in row:
        near = Sample(0, 0, near_colour, 1000 if covers else 50000)
        far = Sample(0, 0, far_colour or 0, 50000 if far_colour else 1000)
        word, fill = model.composite_pixel(near, far, 12, fill)
        colours.append(word & 0xFFFFFFFF)
    expected = [colour for _, _, colour in row]
    report("fill from the last valid far sample in a row", colours == expected,
           " ".join("%08x" % c for c in colours))


def check_fill_tile():
    # Move a 4-column object right by 4 pixels and expect the hole filled from column 15
    rng = random.Random(17)
    background = noise_colour(rng)
    foreground = noise_colour(rng)
    region = build_region(lambda x, y: Pixel(foreground(x, y), 10000, 16, 0) if 16 <= x < 20
                          else Pixel(background(x, y), 40000, 0, 0))
    result = model.run_region(model.beats_from_region(region), 0x8000)
    wrong = 0
    for j in range(TILE):
        for i in range(TILE):
            if 8 <= i < 12:
                expected = background(15, j + APRON)
            elif 12 <= i < 16:
                expected = foreground(i + APRON - 4, j + APRON)
            else:
                expected = background(i + APRON, j + APRON)
            wrong += (result.words[16 * j + i] & 0xFFFFFFFF) != expected
    report("disocclusion behind a moving object", wrong == 0, "%d of 256 pixels differ" % wrong)


# Packing

def check_packing():
    word = model.pack_param_word([-32768, -4369, 4369], 32)
    back, threshold = model.unpack_param_word(word)
    passed = back == [-32768, -4369, 4369] and threshold == 32 and word >> 56 == 0
    report("parameter word round trip", passed, "%016x" % word)

    rng = random.Random(19)
    colour = noise_colour(rng)
    region = build_region(lambda x, y: Pixel(colour(x, y), rng.getrandbits(16),
                                             rng.randrange(-128, 128), rng.randrange(-128, 128)))
    beats = model.beats_from_region(region)
    report("region beats round trip", model.region_from_beats(beats) == region
           and beats[0] & 0xFFFFFFFF == region[8][0].colour
           and (beats[128] >> 192) & 0xFFFFFFFF == region[0][3].colour)


# Deliberate faults

def break_split():
    original = model.split_steps

    def faulty(hist):
        steps = original(hist)
        used = [b for b in range(model.BINS) if hist[b]]
        return [(used[0] + used[-1]) // 2] + steps[1:]
    model.split_steps = faulty


def break_solve():
    def faulty(numerator, den):
        q = int(numerator * 4096 / den)
        return model.limit(q, -model.Q_LIMIT, model.Q_LIMIT - 1)
    model.fit_quotient = faulty


def break_fill():
    original = model.composite_pixel

    def faulty(near, far, threshold, fill_colour):
        return original(near, far, threshold, 0)
    model.composite_pixel = faulty


FAULTS = {"split": break_split, "solve": break_solve, "fill": break_fill}


def main():
    parser = argparse.ArgumentParser(description="Check the reference model")
    parser.add_argument("--break", dest="fault", choices=sorted(FAULTS),
                        help="perturb one step to show that a check fails")
    args = parser.parse_args()
    if args.fault:
        print("perturbing step: %s" % args.fault)
        FAULTS[args.fault]()

    check_integer_field()
    check_random_fields(40)
    check_zero_motion()
    check_split()
    check_fill_row()
    check_fill_tile()
    check_packing()

    failed = results.count(False)
    print("%d passed, %d failed" % (len(results) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
