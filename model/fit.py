#!/usr/bin/env python3
# Fitter and fusion model

import argparse
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "eom_pkg.sv"
VECTORS = ROOT / "tests" / "cases" / "fit_vectors.txt"

PATTERNS = 16
LEVELS = 4
EYES = 3
TARGETS = 4
BINS_PER_ROW = 4
COUNT_MASK = (1 << 32) - 1

# tail-point selection
MIN_TAIL = 16
MIN_POINTS = 2

# log2 of a count: U5.8
LOG_FRAC = 8
LOG_INDEX_BITS = 7

# inverse Q: Q of 2^-L in steps of 1/16 of L, from L = 1, Q in U3.10
QINV_STEP_BITS = 4
QINV_FIRST = 16
QINV_SIZE = 448
Q_FRAC = 10

# line: Q * 2^18 = slope * v + intercept, v in quarter codes
SLOPE_FRAC = 8
SLOPE_LIMIT = 1 << 17
INTERCEPT_LIMIT = 1 << 28
DIVIDER_BITS = 28

# fusion: L of Q in steps of 1/32, exp2 with 16 fraction bits
TAIL_SHIFT = Q_FRAC + SLOPE_FRAC - 5
TAIL_SIZE = 320
EXP_INDEX_BITS = 6
TERM_ONE = 1 << 16
TERM_SATURATED = 1 << 17
VOLTAGE_BITS = 10

# multiply-accumulate
MAC_WIDTH = 37
MAC_A_WIDTH = 30
MAC_B_WIDTH = 16

# result row
CONTOUR_BITS = 10
GOOD_BIT = 240
FLAGS_LSB = 241
FIT_FAIL_BIT = 247

# BER_TARGET reset values, -log2(BER) in U8.8
TARGET_RESET = (0x13EE, 0x1DE6, 0x27DD, 0x31D4)


def package_bins(path=PACKAGE):
    text = Path(path).read_text()
    found = re.search(r"localparam\s+int\s+N_BINS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise ValueError(f"no N_BINS in {path}")
    return int(found.group(1))


# Tables

def round_entry(value, name):
    scaled = math.floor(value + 0.5)
    if abs(value - math.floor(value) - 0.5) < 1e-6:
        raise ValueError(f"{name}: {value} is too close to a rounding tie")
    return scaled


def qfunc(x):
    return 0.5 * math.erfc(x / math.sqrt(2.0))


def qinv(p):
    low, high = -40.0, 40.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if qfunc(middle) > p:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def log_table():
    size = 1 << LOG_INDEX_BITS
    return [round_entry((1 << LOG_FRAC) * math.log2(1 + m / size), "log2")
            for m in range(size)]


def qinv_table():
    step = 1 << QINV_STEP_BITS
    return [0] * QINV_FIRST + [
        round_entry((1 << Q_FRAC) * qinv(2.0 ** -((j + 0.5) / step)), "qinv")
        for j in range(QINV_FIRST, QINV_SIZE)]


def tail_table():
    step = 1 << (Q_FRAC + SLOPE_FRAC - TAIL_SHIFT)
    return [round_entry(-(1 << LOG_FRAC) * math.log2(qfunc((i + 0.5) / step)), "tail")
            for i in range(TAIL_SIZE)]


def exp_table():
    size = 1 << EXP_INDEX_BITS
    return [round_entry(TERM_ONE * 2.0 ** (j / size), "exp2") for j in range(size)]


LOG_TABLE = log_table()
QINV_TABLE = qinv_table()
TAIL_TABLE = tail_table()
EXP_TABLE = exp_table()


def target_code(ber):
    return round_entry(-(1 << LOG_FRAC) * math.log2(ber), "target")


# Arithmetic steps

def log2_count(x):
    x &= COUNT_MASK
    if x == 0:
        return 0
    exponent = x.bit_length() - 1
    mantissa = ((x << LOG_INDEX_BITS) >> exponent) & ((1 << LOG_INDEX_BITS) - 1)
    return (exponent << LOG_FRAC) + LOG_TABLE[mantissa]


def boundary_voltage(b, n_bins):
    return 4 * ((256 * b + n_bins - 1) // n_bins) - 2


def truncated_divide(numerator, divisor):
    quotient = abs(numerator) // divisor
    assert quotient < (1 << DIVIDER_BITS)
    return -quotient if numerator < 0 else quotient


def mac_check(value):
    assert -(1 << (MAC_WIDTH - 1)) <= value < (1 << (MAC_WIDTH - 1))
    return value


def tail_points(counts, total, upper, n_bins):
    lg_total = log2_count(total)
    points = []
    prefix = 0
    for b in range(n_bins):
        if b >= 1:
            tail = (total - prefix) & COUNT_MASK if upper else prefix
            if tail >= MIN_TAIL and 2 * tail <= total:
                level = lg_total - log2_count(tail)
                assert level >= 1 << LOG_FRAC
                index = level >> (LOG_FRAC - QINV_STEP_BITS)
                assert QINV_FIRST <= index < QINV_SIZE
                points.append((boundary_voltage(b, n_bins), QINV_TABLE[index]))
        prefix = (prefix + counts[b]) & COUNT_MASK
    return points


def fit_line(points, upper):
    """Least-squares line, or None when the tail can't be fitted."""
    k = len(points)
    if k < MIN_POINTS:
        return None
    sum_x = sum(x for x, _ in points)
    sum_q = sum(q for _, q in points)
    sum_xx = mac_check(sum(x * x for x, _ in points))
    sum_xq = mac_check(sum(x * q for x, q in points))
    assert sum_x < 1 << MAC_B_WIDTH and sum_xq < 1 << (MAC_A_WIDTH - 1)
    denominator = mac_check(mac_check(k * sum_xx) - mac_check(sum_x * sum_x))
    numerator = mac_check(mac_check(k * sum_xq) - mac_check(sum_x * sum_q))
    slope = truncated_divide(numerator << SLOPE_FRAC, denominator)
    assert abs(slope) < SLOPE_LIMIT
    if (upper and slope <= 0) or (not upper and slope >= 0):
        return None
    offset = mac_check((sum_q << SLOPE_FRAC) - mac_check(slope * sum_x))
    intercept = truncated_divide(offset, k)
    assert abs(intercept) < INTERCEPT_LIMIT
    return slope, intercept


def term(line, weight, target, voltage):
    slope, intercept = line
    q_scaled = slope * voltage + intercept
    index = max(q_scaled >> TAIL_SHIFT, 0)
    if index >= TAIL_SIZE:
        return 0
    exponent = target + weight - TAIL_TABLE[index]
    if exponent >= 1 << LOG_FRAC:
        return TERM_SATURATED
    shift = -(exponent >> LOG_FRAC)
    if shift > 16:
        return 0
    fraction = (exponent & ((1 << LOG_FRAC) - 1)) >> (LOG_FRAC - EXP_INDEX_BITS)
    return EXP_TABLE[fraction] >> shift


def meets_target(side, target, voltage):
    return sum(term(line, weight, target, voltage) for line, weight in side) <= TERM_ONE


def lower_contour(side, target):
    result = (1 << VOLTAGE_BITS) - 1
    for bit in reversed(range(VOLTAGE_BITS)):
        trial = result & ~(1 << bit)
        if meets_target(side, target, trial):
            result = trial
    return result


def upper_contour(side, target):
    result = 0
    for bit in reversed(range(VOLTAGE_BITS)):
        trial = result | (1 << bit)
        if meets_target(side, target, trial):
            result = trial
    return result


# Lane result

def fit_lane(histogram, n_bins, flags=0, targets=TARGET_RESET, detail=None):
    """Result row of one lane from its 16 x n_bins counts."""
    lane_total = sum(sum(counts) for counts in histogram) & COUNT_MASK
    lg_lane = log2_count(lane_total)
    fit_fail = 0
    lines = {}
    for level in range(LEVELS):
        for previous in range(LEVELS):
            pattern = 4 * previous + level
            counts = histogram[pattern]
            total = sum(counts) & COUNT_MASK
            weight = log2_count(total) - lg_lane
            for upper in (False, True):
                if (upper and level == LEVELS - 1) or (not upper and level == 0):
                    continue
                line = fit_line(tail_points(counts, total, upper, n_bins), upper)
                if total and line is None:
                    fit_fail = 1
                if total and line is not None:
                    lines[pattern, upper] = (line, weight)
                if detail is not None:
                    detail[pattern, upper] = (total, line, weight)
    row = 0
    for eye in range(EYES):
        lower_side = [lines[4 * p + eye, True] for p in range(LEVELS)
                      if (4 * p + eye, True) in lines]
        upper_side = [lines[4 * p + eye + 1, False] for p in range(LEVELS)
                      if (4 * p + eye + 1, False) in lines]
        for ber in range(TARGETS):
            field = (eye * TARGETS + ber) * 2
            row |= lower_contour(lower_side, targets[ber]) << (CONTOUR_BITS * field)
            row |= upper_contour(upper_side, targets[ber]) << (CONTOUR_BITS * (field + 1))
    row |= (1 if flags == 0 else 0) << GOOD_BIT
    row |= (flags & 0x3F) << FLAGS_LSB
    row |= fit_fail << FIT_FAIL_BIT
    return row


def contour(row, eye, ber, edge):
    field = (eye * TARGETS + ber) * 2 + edge
    return (row >> (CONTOUR_BITS * field)) & ((1 << CONTOUR_BITS) - 1)


def bank_rows(histogram, n_bins):
    rows = []
    for pattern in range(PATTERNS):
        for first in range(0, n_bins, BINS_PER_ROW):
            value = 0
            for j in range(BINS_PER_ROW):
                value |= (histogram[pattern][first + j] & COUNT_MASK) << (32 * j)
            rows.append(value)
    return rows


# Synthetic eyes

def gaussian_histogram(n_bins, sigma, per_pattern, means):
    histogram = []
    for pattern in range(PATTERNS):
        mean = means[pattern]
        cdf = [1.0 - qfunc((c + 0.5 - mean) / sigma) for c in range(256)]
        counts = [0] * n_bins
        below = 0.0
        for code in range(256):
            above = 1.0 if code == 255 else cdf[code]
            counts[(code * n_bins) >> 8] += per_pattern[pattern] * (above - below)
            below = above
        histogram.append([int(math.floor(c + 0.5)) for c in counts])
    return histogram


def eye_means(levels, isi):
    return [levels[p % 4] + isi * (levels[p // 4] - levels[p % 4]) for p in range(PATTERNS)]


def closed_form(means, sigma, weights, eye, ber, edge):
    """Threshold in quarter codes where the exact Gaussian tails meet the BER."""
    total = sum(weights)
    level = eye + edge
    side = [(means[4 * p + level], weights[4 * p + level]) for p in range(LEVELS)]
    sign = 1 if edge == 0 else -1

    def ber_at(u):
        return sum(w * qfunc(sign * (u - m) / sigma) for m, w in side) / total

    low, high = -64.0, 320.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if (ber_at(middle) > ber) == (edge == 0):
            low = middle
        else:
            high = middle
    return 2.0 * (low + high)


SELFTEST_EYES = [
    # n_bins, sigma, levels, isi, hits a pattern
    (24, 5.0, (40, 100, 156, 216), 0.0, 1 << 26),
    (40, 3.5, (48, 104, 152, 208), 0.06, 1 << 26),
    (40, 6.0, (40, 100, 156, 216), 0.04, 1 << 22),
    (56, 2.5, (56, 108, 150, 200), 0.05, 1 << 26),
    (56, 8.0, (30, 100, 156, 226), 0.0, 1 << 24),
]
SELFTEST_BERS = (1e-6, 1e-9, 1e-12, 1e-15)
SELFTEST_TOLERANCE = 2


def selftest(offset=0.0):
    targets = [target_code(b) for b in SELFTEST_BERS]
    worst = 0.0
    failures = 0
    for n_bins, sigma, levels, isi, hits in SELFTEST_EYES:
        means = eye_means(levels, isi)
        per_pattern = [hits * (1 + (p % 3)) for p in range(PATTERNS)]
        histogram = gaussian_histogram(n_bins, sigma, per_pattern, [m + offset for m in means])
        row = fit_lane(histogram, n_bins, 0, targets)
        if row >> FIT_FAIL_BIT & 1:
            print(f"FAIL n_bins={n_bins} sigma={sigma}: FIT_FAIL set")
            failures += 1
        for eye in range(EYES):
            for ber in range(TARGETS):
                for edge in range(2):
                    expect = closed_form(means, sigma, per_pattern, eye, SELFTEST_BERS[ber], edge)
                    got = contour(row, eye, ber, edge)
                    error = got - expect
                    worst = max(worst, abs(error))
                    if abs(error) > SELFTEST_TOLERANCE:
                        failures += 1
                        print(f"FAIL n_bins={n_bins} sigma={sigma} eye={eye} ber={SELFTEST_BERS[ber]:g} "
                              f"edge={edge}: {got / 4:.2f} codes, closed form {expect / 4:.2f}")
        print(f"eye n_bins={n_bins} sigma={sigma} isi={isi}: worst error so far "
              f"{worst / 4:.3f} codes")
    checks = len(SELFTEST_EYES) * EYES * TARGETS * 2
    print(f"{checks - failures} passed, {failures} failed")
    return failures == 0


# Vectors

def random_histogram(rng, n_bins, scale):
    histogram = []
    for _ in range(PATTERNS):
        centre = rng.uniform(0, n_bins)
        width = rng.uniform(0.3, n_bins / 4)
        histogram.append([int(rng.randrange(scale) * math.exp(-0.5 * ((b - centre) / width) ** 2))
                          for b in range(n_bins)])
    return histogram


def vector_cases(n_bins):
    rng = random.Random(20260)
    cases = []
    reset = list(TARGET_RESET)
    clean = eye_means((48, 104, 152, 208), 0.06)

    def eye(name, sigma, hits, levels=(48, 104, 152, 208), isi=0.06, flags=0, targets=reset, weights=None):
        per_pattern = weights or [hits] * PATTERNS
        histogram = gaussian_histogram(n_bins, sigma, per_pattern, eye_means(levels, isi))
        cases.append((name, flags, targets, histogram))

    eye("gaussian_clean", 3.5, 1 << 26)
    eye("gaussian_noisy", 9.0, 1 << 24)
    eye("gaussian_short_dwell", 4.0, 1 << 14)
    eye("gaussian_closed", 20.0, 1 << 22)
    eye("gaussian_skewed_weights", 5.0, 0, weights=[(1 << 20) * (1 + p) for p in range(PATTERNS)])
    eye("gaussian_full_dwell", 4.0, 1 << 26, weights=[1 << 26] * PATTERNS)
    eye("gaussian_flags", 5.0, 1 << 20, flags=0x12)
    eye("gaussian_all_flags", 5.0, 1 << 20, flags=0x3F)
    eye("targets_extreme", 5.0, 1 << 24, targets=[0x0000, 0x0100, 0x4C00, 0xFFFF])
    eye("targets_mixed", 6.0, 1 << 22, targets=[0x0A00, 0x1400, 0x3A00, 0x5000])
    eye("eye_near_rails", 6.0, 1 << 22, levels=(2, 90, 170, 253), isi=0.0)
    eye("eye_wide_isi", 4.0, 1 << 22, isi=0.2)
    cases.append(("empty_lane", 0x20, reset, [[0] * n_bins for _ in range(PATTERNS)]))

    single = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        single[p][(int(clean[p]) * n_bins) >> 8] = 1 << 26
    cases.append(("single_bin_each", 0, reset, single))

    full = [[0] * n_bins for _ in range(PATTERNS)]
    full[5][n_bins // 2] = 1 << 30
    cases.append(("one_bin_full_dwell", 0, reset, full))

    few = gaussian_histogram(n_bins, 5.0, [1 << 20] * PATTERNS, clean)
    few[6] = [0] * n_bins
    few[6][n_bins // 2] = 7
    few[6][n_bins // 2 + 1] = 5
    cases.append(("few_hits_one_pattern", 0, reset, few))

    half = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        centre = (int(clean[p]) * n_bins) >> 8
        for offset, value in ((-3, 64), (-2, 1000), (-1, 30000), (0, 31064), (1, 30000),
                              (2, 1000), (3, 64)):
            half[p][min(max(centre + offset, 0), n_bins - 1)] += value
    cases.append(("half_on_boundary", 0, reset, half))

    two = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        centre = (int(clean[p]) * n_bins) >> 8
        for offset, value in ((-2, 50), (-1, 2000), (0, 100000), (1, 3000), (2, 60)):
            two[p][centre + offset] = value
    cases.append(("two_points_a_tail", 0, reset, two))

    flat = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        centre = (int(clean[p]) * n_bins) >> 8
        flat[p][centre - 2] = 100
        flat[p][centre] = 100000
        flat[p][centre + 2] = 100
    cases.append(("flat_tail_zero_slope", 0, reset, flat))

    edge = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        centre = (int(clean[p]) * n_bins) >> 8
        for offset, value in ((-3, MIN_TAIL - 1), (-2, 1), (-1, 3000 + p), (0, 100000),
                              (1, 3000 - p), (2, 1), (3, MIN_TAIL - 1)):
            edge[p][centre + offset] = value
    cases.append(("min_tail_edge", 0, reset, edge))

    sparse = gaussian_histogram(n_bins, 6.0, [1 << 22] * PATTERNS, clean)
    for p in (0, 4, 8, 12):
        sparse[p] = [0] * n_bins
    cases.append(("level_zero_missing", 0, reset, sparse))

    rails = [[0] * n_bins for _ in range(PATTERNS)]
    for p in range(PATTERNS):
        rails[p][0] = 1 << 24
        rails[p][n_bins - 1] = 1 << 24
    cases.append(("rails_only", 0, reset, rails))

    uniform = [[1 << 20] * n_bins for _ in range(PATTERNS)]
    cases.append(("uniform_counts", 0, reset, uniform))

    big = [[(1 << 32) - 1 - rng.randrange(1 << 20) for _ in range(n_bins)] for _ in range(PATTERNS)]
    cases.append(("counts_past_bound", 0x01, reset, big))

    for index in range(8):
        scale = 1 << rng.choice((4, 8, 12, 16, 20, 24))
        targets = [rng.randrange(1 << 16) for _ in range(TARGETS)]
        cases.append((f"random_{index}", rng.randrange(64) if index % 3 == 0 else 0, targets,
                      random_histogram(rng, n_bins, scale)))

    for index in range(6):
        sigma = rng.uniform(2.0, 14.0)
        levels = sorted(rng.sample(range(20, 236), 4))
        hits = 1 << rng.randrange(12, 26)
        weights = [hits + rng.randrange(hits) for _ in range(PATTERNS)]
        targets = [target_code(10.0 ** -rng.uniform(3, 17)) for _ in range(TARGETS)]
        eye(f"random_eye_{index}", sigma, hits, levels=levels, isi=rng.uniform(0, 0.15),
            targets=targets, weights=weights)
    return cases


def write_vectors(path, n_bins):
    cases = vector_cases(n_bins)
    with open(path, "w") as out:
        out.write("# Fitter vectors, written by model/fit.py vectors; do not edit\n")
        out.write(f"n_bins {n_bins}\n")
        out.write(f"cases {len(cases)}\n")
        for number, (name, flags, targets, histogram) in enumerate(cases):
            row = fit_lane(histogram, n_bins, flags, targets)
            out.write(f"case {number} {name}\n")
            out.write(f"flags {flags:02x}\n")
            out.write("targets " + " ".join(f"{t:04x}" for t in targets) + "\n")
            for pattern in range(PATTERNS):
                out.write(f"pattern {pattern:x} " +
                          " ".join(f"{c & COUNT_MASK:08x}" for c in histogram[pattern]) + "\n")
            out.write(f"result {row:064x}\n")
            fail = row >> FIT_FAIL_BIT & 1
            print(f"case {number} {name}: fit_fail={fail}")
    print(f"wrote {len(cases)} cases for n_bins={n_bins} to {path}")


def main(argv):
    parser = argparse.ArgumentParser(description="Fitter and fusion model")
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("vectors", help="write the bench vectors")
    vectors.add_argument("-o", "--output", default=str(VECTORS))
    vectors.add_argument("--n-bins", type=int, default=None)
    test = commands.add_parser("selftest", help="compare contours with the closed form")
    test.add_argument("--offset", type=float, default=0.0,
                      help="shift the synthetic eye by this many codes (the check must then fail)")
    args = parser.parse_args(argv)
    if args.command == "vectors":
        n_bins = args.n_bins or package_bins()
        write_vectors(args.output, n_bins)
        return 0
    return 0 if selftest(args.offset) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
