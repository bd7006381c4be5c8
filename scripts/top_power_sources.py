#!/usr/bin/env python3
# Top supply feed points

"""Write the feed points of the top's supplies from the chip's bump array.

The chip grid lands on the top's M7 straps under its bumps. The bumps stand
on a square array in which VDD and VSS alternate, so each rail's bumps form
a checkerboard. A bump feeds every M7 strap of its net that passes under its
pad, at the pad's centre line. Bumps whose centre falls outside the die, or
in the PLL notch, feed nothing.
"""

import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_def(path):
    """Die polygon and M7 straps of each supply net, in um."""
    die = None
    straps = {net: [] for net in NETS}
    dbu = None
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"\bM7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", line)
                if match and net in straps:
                    width, x0, y0, x1, y1 = match.groups()
                    if x1 != "*" and x1 != x0:
                        continue
                    y1 = y0 if y1 == "*" else y1
                    straps[net].append((float(x0), min(float(y0), float(y1)), max(float(y0), float(y1))))
    if dbu is None or die is None:
        sys.exit(f"top_power_sources: no UNITS or DIEAREA in {path}")
    die = [(x / dbu, y / dbu) for x, y in die]
    for net in NETS:
        straps[net] = [(x / dbu, y0 / dbu, y1 / dbu) for x, y0, y1 in straps[net]]
        if not straps[net]:
            sys.exit(f"top_power_sources: no M7 straps of {net} in {path}")
    return die, straps


def inside(point, polygon):
    """Even-odd test of a point against a rectilinear polygon."""
    x, y = point
    crossings = 0
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def feed_points(die, straps, pitch, pad):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    column = 0
    while (column + 0.5) * pitch < max(xs):
        row = 0
        while (row + 0.5) * pitch < max(ys):
            centre = ((column + 0.5) * pitch, (row + 0.5) * pitch)
            net = NETS[(column + row) % 2]
            if inside(centre, die):
                landed = [(x, centre[1]) for x, y0, y1 in straps[net]
                          if abs(x - centre[0]) <= pad / 2 and y0 <= centre[1] <= y1]
                if landed:
                    bumps[net] += 1
                    points[net] += landed
            row += 1
        column += 1
    return points, bumps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="DEF with the supply straps")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump array pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    parser.add_argument("--toml", required=True, help="file for the [power] sources")
    parser.add_argument("--vsrc", help="file prefix for the layout tool's source lists, one a net")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage for the source lists")
    args = parser.parse_args()

    print(f"top_power_sources: reading {args.def_path}")
    die, straps = read_def(args.def_path)
    points, bumps = feed_points(die, straps, args.pitch, args.pad)
    for net in NETS:
        print(f"top_power_sources: {net} {bumps[net]} bumps, {len(points[net])} feed points on M7")
        if not points[net]:
            sys.exit(f"top_power_sources: no feed point for {net}")

    lines = [f"# bumps on a {args.pitch:g} um array, VDD and VSS alternating, {args.pad:g} um pads", "[power]"]
    for net in NETS:
        entries = ", ".join(f'["M7", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    with open(args.toml, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_power_sources: wrote {args.toml}")

    if args.vsrc:
        for net in NETS:
            path = f"{args.vsrc}_{net}.csv"
            with open(path, "w") as handle:
                for x, y in points[net]:
                    handle.write(f"{x:.3f},{y:.3f},0.5,{args.volts if net == 'VDD' else 0.0}\n")
            print(f"top_power_sources: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
