#!/usr/bin/env python3
# Fitter accuracy sweep

import argparse
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fit  # noqa: E402

BERS = (1e-6, 1e-9, 1e-12, 1e-15)
HIT_EXPONENTS = (18, 20, 22, 24, 26, 28, 30)
SIGMAS = tuple(2.5 + 0.25 * step for step in range(23))
GAP_RANGE = (56.0, 72.0)
CENTRE_RANGE = (124.0, 132.0)
ISI_RANGE = (0.0, 0.1)
WEIGHT_RANGE = (0.6, 1.4)
N_BINS = fit.package_bins()


def eye_shape(seed, exponent, sigma, index):
    rng = random.Random(f"{seed}/{exponent}/{sigma:.2f}/{index}")
    gaps = [rng.uniform(*GAP_RANGE) for _ in range(3)]
    centre = rng.uniform(*CENTRE_RANGE)
    first = centre - sum(gaps) / 2
    levels = [first, first + gaps[0], first + gaps[0] + gaps[1], first + sum(gaps)]
    isi = rng.uniform(*ISI_RANGE)
    weights = [rng.uniform(*WEIGHT_RANGE) for _ in range(fit.LEVELS)]
    total = sum(weights) ** 2
    hits = [math.floor((1 << exponent) * weights[p // 4] * weights[p % 4] / total)
            for p in range(fit.PATTERNS)]
    return levels, isi, hits


def run_eye(job):
    seed, exponent, sigma, index = job
    levels, isi, hits = eye_shape(seed, exponent, sigma, index)
    means = fit.eye_means(levels, isi)
    histogram = fit.gaussian_histogram(N_BINS, sigma, hits, means)
    targets = [fit.target_code(ber) for ber in BERS]
    row = fit.fit_lane(histogram, N_BINS, 0, targets)
    fit_fail = row >> fit.FIT_FAIL_BIT & 1

    # keep the largest error of each target over the three eyes and both edges
    worst = []
    for ber in range(fit.TARGETS):
        largest = (0.0, 0, 0)
        for eye in range(fit.EYES):
            for edge in range(2):
                error = fit.contour(row, eye, ber, edge) - fit.closed_form(
                    means, sigma, hits, eye, BERS[ber], edge)
                if abs(error) > abs(largest[0]):
                    largest = (error, eye, edge)
        worst.append(largest)
    return exponent, sigma, index, fit_fail, worst


def sweep(seed, eyes, jobs):
    work = [(seed, exponent, sigma, index)
            for exponent in HIT_EXPONENTS for sigma in SIGMAS for index in range(eyes)]
    cells = {}
    with Pool(jobs) as pool:
        for done, result in enumerate(pool.imap_unordered(run_eye, work, chunksize=32), 1):
            exponent, sigma, index, fit_fail, worst = result
            cells.setdefault((exponent, sigma), []).append((index, fit_fail, worst))
            if done % 20000 == 0:
                print(f"# {done} of {len(work)} eyes", file=sys.stderr, flush=True)
    return cells


def report(cells, seed, eyes):
    print(f"# Fitter accuracy at N_BINS {N_BINS}, written by scripts/fit_accuracy.py --seed {seed} "
          f"--eyes {eyes}")
    print("# error in quarter codes, contour minus closed form, rows without FIT_FAIL only")
    print("hits sigma eyes fit_fail worst_1e-6 worst_1e-9 worst_1e-12 worst_1e-15 worst_case")
    summary = []
    for exponent in HIT_EXPONENTS:
        last_fail = None
        overall = (0.0, None)
        for sigma in SIGMAS:
            results = cells[exponent, sigma]
            fails = sum(fit_fail for _, fit_fail, _ in results)
            if fails:
                last_fail = sigma
            per_target = [0.0] * fit.TARGETS
            case = "-"
            cell_worst = 0.0
            for index, fit_fail, worst in sorted(results, key=lambda item: item[0]):
                if fit_fail:
                    continue
                for ber, (error, eye, edge) in enumerate(worst):
                    per_target[ber] = max(per_target[ber], abs(error))
                    if abs(error) > cell_worst:
                        cell_worst = abs(error)
                        case = f"eye{index}/eye={eye}/ber={BERS[ber]:g}/edge={edge}/{error:+.2f}"
                    if abs(error) > overall[0]:
                        overall = (abs(error), (sigma, index, eye, BERS[ber], edge))
            print(f"2^{exponent} {sigma:.2f} {len(results)} {fails} "
                  + " ".join(f"{value:.2f}" for value in per_target) + f" {case}")
        clear = SIGMAS[0]
        if last_fail is not None:
            following = SIGMAS.index(last_fail) + 1
            clear = SIGMAS[following] if following < len(SIGMAS) else None
        summary.append((exponent, last_fail, clear, overall))
    print()
    print("hits last_sigma_with_fit_fail first_sigma_clear worst_error worst_at")
    for exponent, last_fail, clear, (error, where) in summary:
        last_text = "none" if last_fail is None else f"{last_fail:.2f}"
        clear_text = "none" if clear is None else f"{clear:.2f}"
        where_text = "-" if where is None else \
            f"sigma={where[0]:.2f}/eye{where[1]}/eye={where[2]}/ber={where[3]:g}/edge={where[4]}"
        print(f"2^{exponent} {last_text} {clear_text} {error:.2f} {where_text}")


def main(argv):
    parser = argparse.ArgumentParser(description="Fitter contour error over random eyes")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--eyes", type=int, default=1000, help="eyes at each hit count and sigma")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args(argv)
    print(f"# sweeping {len(HIT_EXPONENTS)} hit counts x {len(SIGMAS)} sigmas x {args.eyes} eyes "
          f"on {args.jobs} processes", file=sys.stderr, flush=True)
    cells = sweep(args.seed, args.eyes, args.jobs)
    report(cells, args.seed, args.eyes)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
