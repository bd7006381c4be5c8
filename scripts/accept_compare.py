#!/usr/bin/env python3
# Acceptance dump against the reference model

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import eom_model as model
import fit

LANES = 8
MIN_DRIFT_WORDS = 2.0
MIN_SKEW_WORDS = 8

WORD_LINE = r"(\d+) ([0-9a-f]{4}) ([01]) ([0-3]) ([0-9a-f]{2}) ([0-9a-f]{8})"
HISTOGRAM_LINE = r"(\d+) (\d+) ([0-9a-f]{8}) ([0-9a-f]{8}) ([0-9a-f]{8}) ([0-9a-f]{8})"
RESULT_LINE = r"(\d+) (\d+) ([01]) ([0-9a-f]{64})"
LANE_LINE = (r"lane (\d+) ppm (-?[0-9.]+) period_ns ([0-9.]+) applied_slot (\d+) "
             r"applied_tag ([0-9a-f]{4}) applied_code (\d+)")


class DumpError(Exception):
    pass


def split_log(log, folder):
    """Write the dump lines of a simulation log as files in folder."""
    if not log.is_file():
        raise DumpError(f"{log}: missing")
    files = {}
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.startswith("DUMP "):
            name, text = parse(log, number, line, r"DUMP ([a-z0-9_]+\.txt) (.+)")
            files.setdefault(name, []).append(text)
    if not files:
        raise DumpError(f"{log}: no dump lines")
    folder.mkdir(parents=True, exist_ok=True)
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")
    print(f"{len(files)} dump files written to {folder} from {log}")


def read_lines(path):
    """Lines of a dump file, less its closing count, which must match them."""
    if not path.is_file():
        raise DumpError(f"{path}: missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DumpError(f"{path}: unreadable ({error})")
    if not lines:
        raise DumpError(f"{path}: empty")
    closing = re.fullmatch(r"end (\d+)", lines[-1])
    if not closing or int(closing.group(1)) != len(lines) - 1:
        raise DumpError(f"{path}: cut short, its closing count is missing or differs from its {len(lines) - 1} lines")
    return lines[:-1]


def parse(path, number, line, pattern):
    found = re.fullmatch(pattern, line)
    if not found:
        raise DumpError(f"{path}:{number}: unparsed line '{line}'")
    return found.groups()


def read_settings(folder):
    path = folder / "run.txt"
    settings = {"targets": {}, "lanes": {}}
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("lane "):
            lane, ppm, period, slot, tag, code = parse(path, number, line, LANE_LINE)
            settings["lanes"][int(lane)] = {"ppm": float(ppm), "period": float(period), "slot": int(slot),
                                            "tag": int(tag, 16), "code": int(code)}
        elif line.startswith("ber_target "):
            index, value = parse(path, number, line, r"ber_target (\d) ([0-9a-f]{4})")
            settings["targets"][int(index)] = int(value, 16)
        elif line.startswith("test "):
            settings["test"] = parse(path, number, line, r"test (\S+)")[0]
        else:
            key, value = parse(path, number, line, r"(seed|n_bins|dwell|settle|phase|bank) (\d+)")
            settings[key] = int(value)
    missing = [key for key in ("test", "seed", "n_bins", "dwell", "settle", "phase", "bank") if key not in settings]
    missing += [f"lane {lane}" for lane in range(LANES) if lane not in settings["lanes"]]
    missing += [f"ber_target {k}" for k in range(fit.TARGETS) if k not in settings["targets"]]
    if missing:
        raise DumpError(f"{path}: no {', '.join(missing)}")
    return settings


def read_words(folder, lane):
    """First slot and the driven words of one lane, with their tags."""
    path = folder / f"words_lane{lane}.txt"
    lines = read_lines(path)
    if lines[0] != f"lane {lane}":
        raise DumpError(f"{path}:1: header '{lines[0]}', expected 'lane {lane}'")
    if len(lines) < 2:
        raise DumpError(f"{path}: no words")
    first = None
    words = []
    for number, line in enumerate(lines[1:], 2):
        slot, tag, valid, prior, decision, sample = parse(path, number, line, WORD_LINE)
        if first is None:
            first = int(slot)
        elif int(slot) != first + len(words):
            raise DumpError(f"{path}:{number}: slot {slot} after slot {first + len(words) - 1}")
        words.append((int(tag, 16), model.Word(int(valid), int(sample, 16), int(decision, 16), int(prior))))
    return first, words


def read_histogram(folder, rows):
    path = folder / "histogram.txt"
    histogram = {}
    for number, line in enumerate(read_lines(path), 1):
        lane, row, *fields = parse(path, number, line, HISTOGRAM_LINE)
        key = (int(lane), int(row))
        if key in histogram or key[0] >= LANES or key[1] >= rows:
            raise DumpError(f"{path}:{number}: lane {lane} row {row} repeated or out of range")
        histogram[key] = [int(value, 16) for value in fields]
    if len(histogram) != LANES * rows:
        raise DumpError(f"{path}: {len(histogram)} rows, expected {LANES * rows}")
    return histogram


def read_results(folder):
    path = folder / "results.txt"
    results = {}
    for number, line in enumerate(read_lines(path), 1):
        lane, phase, valid, row = parse(path, number, line, RESULT_LINE)
        if int(lane) in results or int(lane) >= LANES:
            raise DumpError(f"{path}:{number}: lane {lane} repeated or out of range")
        results[int(lane)] = (int(phase), int(valid), int(row, 16))
    if len(results) != LANES:
        raise DumpError(f"{path}: {len(results)} result rows, expected {LANES}")
    return results


def signed_tag(difference):
    difference &= model.TAG_MASK
    return difference - 0x10000 if difference >= 0x8000 else difference


def window(settings, traces):
    """Start tag and each lane's window words, deskewed from the applied tags."""
    applied = settings["lanes"]
    start = model.start_tag([applied[lane]["tag"] for lane in range(LANES)], settings["settle"])
    windows = {}
    for lane in range(LANES):
        first_slot, words = traces[lane]
        slot, tag = applied[lane]["slot"], applied[lane]["tag"]
        if not first_slot <= slot < first_slot + len(words) or words[slot - first_slot][0] != tag:
            raise DumpError(f"lane {lane}: the applied slot {slot} with tag 0x{tag:04x} is not among the driven words")
        if applied[lane]["code"] != settings["phase"]:
            raise DumpError(f"lane {lane}: applied phase {applied[lane]['code']}, the run's phase is {settings['phase']}")
        begin = model.first_slot(slot, tag, start) - first_slot
        end = begin + settings["dwell"]
        if end > len(words):
            raise DumpError(f"lane {lane}: the driven words end {end - len(words)} slots before the window does")
        for offset, (word_tag, _) in enumerate(words[begin:end]):
            if word_tag != (start + offset) & model.TAG_MASK:
                raise DumpError(f"lane {lane}: slot {first_slot + begin + offset} carries tag 0x{word_tag:04x}, "
                                f"expected 0x{(start + offset) & model.TAG_MASK:04x}")
        windows[lane] = [word for _, word in words[begin:end]]
    return start, windows


def check_conditions(settings, traces, start, windows):
    """The run's own conditions: skew, ppm drift, tag wrap and valid words."""
    failures = []
    first_tags = {lane: (words[0][0] - first_slot) & model.TAG_MASK for lane, (first_slot, words) in traces.items()}
    middle = sorted(first_tags, key=lambda lane: signed_tag(first_tags[lane] - first_tags[0]))[LANES // 2]
    skew = {lane: signed_tag(first_tags[lane] - first_tags[middle]) for lane in range(LANES)}
    print("first tags against lane %d's: %s words" % (middle, ", ".join(f"lane {lane} {skew[lane]:+d}" for lane in range(LANES))))
    if min(skew.values()) > -MIN_SKEW_WORDS or max(skew.values()) < MIN_SKEW_WORDS:
        failures.append(f"the first tags do not reach {MIN_SKEW_WORDS} words on both sides")

    periods = [settings["lanes"][lane]["period"] for lane in range(LANES)]
    drift = settings["dwell"] * (max(periods) / min(periods) - 1.0)
    print(f"rx periods {min(periods):.6f} to {max(periods):.6f} ns: the lanes drift {drift:.2f} words apart "
          f"in {settings['dwell']} slots")
    if drift < MIN_DRIFT_WORDS:
        failures.append(f"a drift of {drift:.2f} words, below {MIN_DRIFT_WORDS}")

    last_tag = start + settings["dwell"] - 1
    print(f"start tag 0x{start:04x}, last tag 0x{last_tag & model.TAG_MASK:04x}"
          f"{', across tag 0xFFFF' if last_tag > model.TAG_MASK else ''}")
    if last_tag <= model.TAG_MASK:
        failures.append("the window does not cross tag 0xFFFF")

    for lane in range(LANES):
        invalid = sum(1 for word in windows[lane] if not word.valid)
        if invalid:
            failures.append(f"lane {lane} has {invalid} words with valid low in its window")
    return failures


def pattern_counts(rows, n_bins):
    return [[rows[model.row_of(pattern, b, n_bins)][b % model.BINS_PER_ROW] for b in range(n_bins)]
            for pattern in range(model.PATTERNS)]


def row_differences(read, expected):
    names = []
    for eye in range(fit.EYES):
        for ber in range(fit.TARGETS):
            for edge in range(2):
                if fit.contour(read, eye, ber, edge) != fit.contour(expected, eye, ber, edge):
                    names.append(f"eye {eye} ber {ber} {'upper' if edge else 'lower'} "
                                 f"{fit.contour(read, eye, ber, edge)} (model {fit.contour(expected, eye, ber, edge)})")
    for name, low, width in (("GOOD", fit.GOOD_BIT, 1), ("flags", fit.FLAGS_LSB, 6), ("FIT_FAIL", fit.FIT_FAIL_BIT, 1),
                             ("bits 255:248", 248, 8)):
        mask = (1 << width) - 1
        if (read >> low) & mask != (expected >> low) & mask:
            names.append(f"{name} 0x{(read >> low) & mask:x} (model 0x{(expected >> low) & mask:x})")
    return names


def compare(folder):
    settings = read_settings(folder)
    n_bins = model.package_bins()
    if settings["n_bins"] != n_bins or fit.package_bins() != n_bins:
        raise DumpError(f"the dump has N_BINS {settings['n_bins']}, the package {n_bins}")
    rows = model.PATTERNS * n_bins // model.BINS_PER_ROW
    print(f"dump of run {settings['test']}, seed {settings['seed']}: {settings['dwell']} slots, phase {settings['phase']}, "
          f"N_BINS {n_bins}")
    traces = {lane: read_words(folder, lane) for lane in range(LANES)}
    histogram = read_histogram(folder, rows)
    results = read_results(folder)
    start, windows = window(settings, traces)
    failures = check_conditions(settings, traces, start, windows)
    targets = [settings["targets"][k] for k in range(fit.TARGETS)]

    total_lost = 0
    total_duplicated = 0
    rows_differ = 0
    for lane in range(LANES):
        expected = model.empty_rows(n_bins)
        for word in windows[lane]:
            model.add_word(expected, word, n_bins)
        lost = 0
        duplicated = 0
        bins_differ = 0
        for row in range(rows):
            for field, (design, wanted) in enumerate(zip(histogram[lane, row], expected[row])):
                if design != wanted:
                    bins_differ += 1
                    if bins_differ <= 4:
                        print(f"  lane {lane} row {row} field {field}: {design}, model {wanted}")
                lost += max(wanted - design, 0)
                duplicated += max(design - wanted, 0)
        total_lost += lost
        total_duplicated += duplicated

        phase, valid, read_row = results[lane]
        expected_row = fit.fit_lane(pattern_counts(expected, n_bins), n_bins, 0, targets)
        differences = row_differences(read_row, expected_row)
        if phase != settings["phase"] or not valid:
            differences.insert(0, f"phase {phase} with ROW_VALID {valid}")
        if differences:
            rows_differ += 1
        hits = sum(map(sum, expected))
        print(f"lane {lane}: {hits} hits in the model, lost {lost}, duplicated {duplicated}, "
              f"{bins_differ} of {rows * model.BINS_PER_ROW} bins differ; result row "
              f"{'differs: ' + '; '.join(differences) if differences else 'equal'}")

    if total_lost or total_duplicated:
        failures.insert(0, f"{total_lost} hits lost and {total_duplicated} duplicated")
    if rows_differ:
        failures.append(f"{rows_differ} result rows differ")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare an acceptance dump with the reference model")
    parser.add_argument("folder", type=Path, help="the folder of the dump files")
    parser.add_argument("--log", type=Path, help="a simulation log whose dump lines are first written to the folder")
    args = parser.parse_args()
    try:
        if args.log:
            split_log(args.log, args.folder)
        failures = compare(args.folder)
    except DumpError as error:
        print(f"accept compare: FAIL, {error}")
        return 2
    if failures:
        print(f"accept compare: FAIL, {', '.join(failures)}")
        return 1
    print(f"accept compare: PASS, no hit lost or duplicated in {LANES} lanes, every bin and result row equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
