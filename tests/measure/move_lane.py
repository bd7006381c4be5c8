#!/usr/bin/env python3
"""Top layout copy with one lane moved"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", help="the top's DEF")
    parser.add_argument("bad_def")
    parser.add_argument("--lane", type=int, default=3)
    parser.add_argument("--east-um", type=float, default=30.0, help="how far to move it east")
    arguments = parser.parse_args()

    with open(arguments.def_path) as handle:
        lines = handle.readlines()
    dbu = next((int(line.split()[3]) for line in lines if line.startswith("UNITS")), None)
    place = re.compile(r"^(\s*- u_lane\\\[" + str(arguments.lane) + r"\\\] \S+ .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")

    moved = 0
    for index, line in enumerate(lines):
        match = place.match(line)
        if match and dbu:
            x = int(match.group(2)) + round(arguments.east_um * dbu)
            lines[index] = f"{match.group(1)}{x} {match.group(3)}{match.group(4)}\n"
            moved += 1
    if moved != 1:
        print(f"move_lane: FAIL found u_lane[{arguments.lane}] {moved} times in {arguments.def_path}", flush=True)
        return 1

    with open(arguments.bad_def, "w") as handle:
        handle.writelines(lines)
    print(f"move_lane: u_lane[{arguments.lane}] moved {arguments.east_um:g} um east in {arguments.bad_def}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
