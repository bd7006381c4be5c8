#!/usr/bin/env python3
"""Top netlist and parasitics with plain lane names"""

import argparse
import re
import sys

# Lane instances as the netlist and the parasitics name them
NETLIST_NAME = re.compile(r"\\u_lane\[(\d+)\] ")
SPEF_NAME = re.compile(r"(?<![\w\\])u_lane\\\[(\d+)\\\](?=[:\s]|$)")


def rename(source, target, pattern, lanes):
    """Copy a file with u_lane[i] written as u_lane_i, and fail unless every lane was found."""
    found = set()

    def plain(match):
        found.add(int(match.group(1)))
        return f"u_lane_{match.group(1)}" + match.group(0)[len(match.group(0).rstrip()):]

    try:
        with open(source) as reading, open(target, "w") as writing:
            for line in reading:
                writing.write(pattern.sub(plain, line))
    except OSError as error:
        print(f"measure_rename: FAIL cannot copy {source} to {target}: {error.strerror}", flush=True)
        return False
    missing = sorted(set(range(lanes)) - found)
    print(f"measure_rename: lanes {sorted(found)} renamed in {target}", flush=True)
    if missing:
        print(f"measure_rename: FAIL no lane {missing} in {source}", flush=True)
    return not missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the top's netlist (.v) or parasitics (.spef)")
    parser.add_argument("target")
    parser.add_argument("--lanes", type=int, default=8)
    arguments = parser.parse_args()

    pattern = SPEF_NAME if arguments.source.endswith(".spef") else NETLIST_NAME
    return 0 if rename(arguments.source, arguments.target, pattern, arguments.lanes) else 1


if __name__ == "__main__":
    sys.exit(main())
