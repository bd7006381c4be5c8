#!/usr/bin/env python3
# Bench vectors from the histogram model

import argparse
import sys
from pathlib import Path

import eom_model as model
import fit

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTOR_MAGIC = 0xE0A10001

# seed, profile, gap, lane, first slot, dwell; a dwell of None covers the table
HISTOGRAM_CASES = [
    (11, model.PROFILE_EYE, 0, 0, 0, 4096),
    (12, model.PROFILE_EYE, 32, 5, 123456, 3000),
    (13, model.PROFILE_COLLIDE, 16, 7, 1000, 2048),
    (14, model.PROFILE_EYE, 0, 3, 0xFFFFFF00, 512),
    (15, model.PROFILE_TABLE, 0, 2, 500, None),
    (16, model.PROFILE_TABLE, 0, 6, 400, 200),
]
TABLE_BASE = 500


STRESS_SCRAMBLE = 0x5C7A


def stress_words(n_bins):
    """Stress table over one row of every pattern.

    The row lies at a different place in each pattern's run of N_BINS / 4
    rows, so that the flagged rows spread over the whole bank, and the fill
    stays within the bench's time. The fill gives four hits a word, to a
    pattern 4*a+b and to its mirror 4*b+a. The back-to-back rows lie in
    pattern 5 with every field filled, the other rows flag in a shuffled
    order, two or three on one edge, and the hot row is the last row of
    pattern 15.
    """
    rows_per_pattern = n_bins // model.BINS_PER_ROW
    rows = [pattern * rows_per_pattern + (3 * pattern + 1) % rows_per_pattern for pattern in range(model.PATTERNS)]
    double_rows = (5 * rows_per_pattern + 2, 5 * rows_per_pattern + 4)
    rows = sorted(set(rows) | set(double_rows) | {model.PATTERNS * rows_per_pattern - 1})
    return model.stress_table(n_bins, rows=rows, double_rows=double_rows, scramble=STRESS_SCRAMBLE)


def table_lines(table):
    return [f"{count:04x}{word.hex():012x}" for count, word in table]


def fit_table_lines():
    values = fit.LOG_TABLE + fit.QINV_TABLE + fit.TAIL_TABLE + fit.EXP_TABLE
    return [f"{v & 0xFFFFFFFF:08x}" for v in values]


def vector_lines(n_bins, table):
    words = [VECTOR_MAGIC, n_bins, len(HISTOGRAM_CASES)]
    for seed, profile, gap, lane, first, dwell in HISTOGRAM_CASES:
        stimulus = model.Stimulus(seed, profile, gap)
        if profile == model.PROFILE_TABLE:
            stimulus.table = table
            stimulus.table_base = {lane: TABLE_BASE}
            if dwell is None:
                dwell = model.table_length(table)
        rows = model.window_rows(stimulus, lane, first, dwell, n_bins)
        valid = model.valid_words(stimulus, lane, first, dwell)
        words += [seed, profile, gap, lane, first & model.MASK32, dwell, TABLE_BASE, valid]
        print(f"case seed {seed} lane {lane}: {dwell} words, {valid} valid, "
              f"{sum(map(sum, rows))} hits")
        for row in rows:
            words += row
    return [f"{w:08x}" for w in words]


def main():
    parser = argparse.ArgumentParser(description="Write the bench vectors from the histogram model")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    args = parser.parse_args()

    n_bins = model.package_bins()
    print(f"N_BINS {n_bins}")
    table = stress_words(n_bins)
    print(f"stress table: {len(table)} entries, {model.table_length(table)} words")
    bins = model.bin_table(n_bins)
    print(f"bin table: {len(bins)} entries, {model.table_length(bins)} words")
    carry = model.carry_table(n_bins)
    print(f"carry table: {len(carry)} entries, {model.table_length(carry)} words")
    outputs = {
        "stress_words.hex": table_lines(table),
        "bin_words.hex": table_lines(bins),
        "carry_words.hex": table_lines(carry),
        "hist_vectors.hex": vector_lines(n_bins, table),
        "fit_tables.hex": fit_table_lines(),
    }

    failed = False
    for name, lines in outputs.items():
        path = CASES / name
        text = "\n".join(lines) + "\n"
        if args.check:
            same = path.exists() and path.read_text() == text
            print(f"{name}: {'matches' if same else 'DIFFERS'}")
            failed |= not same
        else:
            path.write_text(text)
            print(f"wrote {path.relative_to(ROOT)} ({len(lines)} lines)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
