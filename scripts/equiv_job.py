#!/usr/bin/env python3
"""Job file of an equivalence check"""

import argparse
import os
import string
import sys


def quoted(names):
    return ", ".join(f"'{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--template", required=True, help="job template with $top, $liberty, $clocks, $constants, $budget, $threads")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0 (scan enables)")
    parser.add_argument("--budget", type=int, required=True, help="wall time in seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Give every library by its real path, since the checker refuses links
    missing = [path for path in arguments.liberty if not os.path.isfile(path)]
    if missing:
        print(f"equiv_job: FAIL no Liberty file {', '.join(missing)}", flush=True)
        return 1
    liberty = [os.path.realpath(path) for path in arguments.liberty]

    with open(arguments.template) as handle:
        template = string.Template(handle.read())
    text = template.substitute(
        top=arguments.top,
        liberty=quoted(liberty),
        clocks=quoted(arguments.clocks),
        constants=", ".join(f"{name}: 0" for name in arguments.hold),
        budget=arguments.budget,
        threads=arguments.threads,
    )
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"equiv_job: {arguments.out} for {arguments.top}, {len(liberty)} libraries, clocks {' '.join(arguments.clocks)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
