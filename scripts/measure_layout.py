#!/usr/bin/env python3
"""Utilization, channels and threshold mix of a finished level"""

import argparse
import glob
import os
import re
import sys

import check_layout
from measure_common import Results

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIX = "TAPCELL"

# Targets of the specification
UTILIZATION_PCT = 62.0
SLVT_PCT = 35.0
CHANNEL_UM = 10.0

# The memories' signal pins lie on their west edge in R0 (N), and on their
# east edge when mirrored (FN)
PINS_WEST = ("fakeram_256x128", "fakeram7_256x256")


def read_placement(path):
    """Units, die polygon, rows and placed components of a DEF, which stops at its nets."""
    layout = {"rows": [], "components": {}, "dbu": None, "die": None}
    statement = []
    in_components = False

    def take(words):
        name, master = words[0].replace("\\", ""), words[1]
        placed = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                at = words.index(keyword)
                placed = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
        layout["components"][name] = {"master": master, "placed": placed}

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    if statement:
                        take(statement)
                    in_components = False
                elif words[0] == "-":
                    if statement:
                        take(statement)
                    statement = words[1:]
                else:
                    statement.extend(words)
                continue
            if words[0] == "UNITS":
                layout["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                layout["die"] = points
            elif words[0] == "ROW":
                layout["rows"].append(words)
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    if layout["dbu"] is None or layout["die"] is None or not layout["components"]:
        raise ValueError("no units, die or components")
    return layout


def box_um(component, sizes, dbu):
    x, y, orientation = component["placed"]
    return check_layout.component_box({"master": component["master"], "placed": (x / dbu, y / dbu, orientation)}, sizes)


def standard_cells(components):
    return [c for c in components.values()
            if c["master"].endswith(("_R", "_L", "_SL")) and not c["master"].startswith(FILL_PREFIXES + (TAP_PREFIX,))]


def measure_slvt(results, level, components, source):
    cells = standard_cells(components)
    if not cells:
        results.unreadable(f"{level}.measure.slvt_share", source, "no standard cells")
        return
    slvt = sum(1 for cell in cells if cell["master"].endswith("_SL"))
    share = 100.0 * slvt / len(cells)
    results.judge(f"{level}.measure.slvt_share", share <= SLVT_PCT, f"{share:.1f}%", f"<= {SLVT_PCT:.0f}%", source,
                  f"{slvt} of {len(cells)} cells SLVT")


def measure_lane(results, layout, sizes, source):
    dbu = layout["dbu"]
    components = layout["components"]

    # Utilization: cells and taps over the rows, fill and decap left out
    row_area = 0.0
    for words in layout["rows"]:
        site, count, step = words[2], int(words[7]), float(words[11]) / dbu
        if site not in sizes:
            results.unreadable("eom_lane.measure.utilization", source, f"no LEF size for the site {site}")
            return
        row_area += count * step * sizes[site][1]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if missing or not row_area:
        results.unreadable("eom_lane.measure.utilization", source,
                           f"no LEF size for {', '.join(missing[:3])}" if missing else "no rows")
    else:
        counted = [c for c in components.values() if not c["master"].startswith(FILL_PREFIXES)]
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in counted)
        share = 100.0 * area / row_area
        results.judge("eom_lane.measure.utilization", share <= UTILIZATION_PCT, f"{share:.2f}%",
                      f"<= {UTILIZATION_PCT:.0f}%", source,
                      f"{area:.1f} um2 of cells and taps in {row_area:.1f} um2 of rows, {len(counted)} instances")

    measure_slvt(results, "eom_lane", components, source)


def measure_top(results, layout, sizes, classes, source):
    dbu = layout["dbu"]
    components = layout["components"]
    die = [(x / dbu, y / dbu) for x, y in layout["die"]]
    blocks = {name: c for name, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    unplaced = sorted(name for name, c in blocks.items() if c["placed"] is None)
    if unplaced:
        results.unreadable("elara_eom.measure.lane_channels", source, f"{unplaced[0]} is not placed")
        return
    lanes = sorted((box_um(c, sizes, dbu), name) for name, c in blocks.items() if c["master"] == "eom_lane")
    memories = sorted((box_um(c, sizes, dbu), name, c) for name, c in blocks.items() if c["master"] in PINS_WEST)

    # Channels between adjacent lanes
    if len(lanes) != 8:
        results.unreadable("elara_eom.measure.lane_channels", source, f"{len(lanes)} lanes, 8 planned")
    else:
        gaps = [(right[0][0] - left[0][2], left[1], right[1]) for left, right in zip(lanes, lanes[1:])]
        widest = max(gaps)
        narrowest = min(gaps)
        good = all(0 < gap <= CHANNEL_UM for gap, _, _ in gaps)
        results.judge("elara_eom.measure.lane_channels", good, f"{narrowest[0]:.3f} to {widest[0]:.3f} um",
                      f"0 to {CHANNEL_UM:.0f} um", source,
                      "; ".join(f"{left} to {right} {gap:.3f}" for gap, left, right in gaps))

    # Channel between the lanes and the notch above them
    # The channel ends at the core's edge under the notch, which lies the
    # rows' margin inside the die's edge.
    margin = min(float(words[4]) / dbu for words in layout["rows"]) - min(y for _, y in die)
    under = []
    for box, name in lanes:
        above = [min(y0, y1) for (x0, y0), (x1, y1), side in check_layout.polygon_edges(die)
                 if side == "north" and y0 > box[3] and min(x0, x1) < box[2] and max(x0, x1) > box[0]]
        if above and min(above) < max(y for _, y in die):
            under.append((min(above) - margin - box[3], name))
    if not under:
        results.unreadable("elara_eom.measure.pll_channel", source, "no lane under the notch")
    else:
        good = all(0 < gap <= CHANNEL_UM for gap, _ in under)
        results.judge("elara_eom.measure.pll_channel", good, f"{max(under)[0]:.3f} um", f"0 to {CHANNEL_UM:.0f} um",
                      source, f"{len(under)} lanes under the notch ({', '.join(name for _, name in under)}),"
                      f" {margin:.3f} um margin")

    # Gaps in the memory row: back to back, or a pin channel between two
    # memories whose pins face each other
    if len(memories) != 17:
        results.unreadable("elara_eom.measure.memory_row", source, f"{len(memories)} memories, 17 planned")
    else:
        back, pins = [], []
        for (left, left_name, left_cell), (right, right_name, right_cell) in zip(memories, memories[1:]):
            gap = right[0] - left[2]
            facing = left_cell["placed"][2] in ("FN", "S") or right_cell["placed"][2] in ("N", "FS")
            (pins if facing else back).append((gap, left_name, right_name))
        good = bool(back) and all(0 <= gap <= CHANNEL_UM for gap, _, _ in back)
        results.judge("elara_eom.measure.memory_row", good,
                      f"{max(back)[0]:.3f} um back to back" if back else "none",
                      f"0 to {CHANNEL_UM:.0f} um", source,
                      f"{len(back)} back-to-back gaps, widest {max(back)[0]:.3f} um;"
                      f" {len(pins)} pin channels of {min(pins)[0]:.3f} to {max(pins)[0]:.3f} um, which the floorplan"
                      f" sizes for the pin escape and hold buffers and which the 10 um bound does not cover")

    measure_slvt(results, "elara_eom", components, source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("eom_lane", "elara_eom"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hard macro beyond the kit's (repeat)")
    parser.add_argument("--stage", default="", help="the stage that the DEF comes from, for the table")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list: a listed target that misses stays open, and one that passes fails")
    arguments = parser.parse_args()

    results = Results("measure_layout", arguments.pending)
    source = arguments.stage or os.path.basename(arguments.def_path)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, f"{memory}.lef") for memory in PINS_WEST]
    lefs += arguments.lef
    missing = [path for path in lefs if not os.path.exists(path)]
    keys = {"eom_lane": ["utilization", "slvt_share"],
            "elara_eom": ["lane_channels", "pll_channel", "memory_row", "slvt_share"]}[arguments.level]

    results.progress(f"reading {arguments.def_path}")
    try:
        if missing:
            raise OSError(f"no LEF {missing[0]}")
        sizes, classes = check_layout.read_lef_sizes(lefs)
        layout = read_placement(arguments.def_path)
    except (OSError, ValueError, IndexError) as error:
        for key in keys:
            results.unreadable(f"{arguments.level}.measure.{key}", source, str(error))
        return results.finish()
    results.progress(f"{len(layout['components'])} instances, {len(layout['rows'])} rows")

    if arguments.level == "eom_lane":
        measure_lane(results, layout, sizes, source)
    else:
        measure_top(results, layout, sizes, classes, source)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
