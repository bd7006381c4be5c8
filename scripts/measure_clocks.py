#!/usr/bin/env python3
"""Clock insertion and skew of each level, and the Gray pointers' bit skew"""

import argparse
import statistics
import sys

from measure_common import Results, lane_name

# Targets of the specification, in ps: insertion and skew by level and clock
LANE_CLOCKS = {"core_clk": (320.0, 60.0), "rx_clk": (380.0, 60.0)}
TOP_CLOCKS = {"core_clk": (650.0, 120.0), "rx_clk": (380.0, 60.0)}
POINTER_SKEW_PS = 200.0
POINTERS = ("write_gray", "read_gray")
LANES = 8


def read_table(path):
    """Settings, clock sinks {clock: {pin: latency}} and pointer bits {pointer: {pin: late}} of one session."""
    settings, clocks, pointers = {}, {}, {}
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "setting" and len(fields) == 3:
                    settings[fields[1]] = fields[2]
                elif fields[0] == "clock" and len(fields) == 5:
                    # Take each sink's latency midway between early and late, as the sign-off does
                    early, late = float(fields[3]), float(fields[4])
                    clocks.setdefault(fields[1], {})[lane_name(fields[2])] = (early + late) / 2
                elif fields[0] == "pointer" and len(fields) == 5:
                    pointers.setdefault(fields[1], {})[fields[2]] = float(fields[4])
                elif fields[0] == "figure" and len(fields) == 3:
                    figures[fields[1]] = float(fields[2])
                elif fields[0] == "path":
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"unparsed line {number}: {line.strip()[:120]}")
    for name in ("corner", "tree"):
        if name not in settings:
            raise ValueError(f"no {name} setting")
    for name in ("unannotated_drivers", "partial_drivers"):
        if name not in figures:
            raise ValueError(f"no figure {name}")
        settings[name] = f"{figures[name]:.0f}"
    return settings, clocks, pointers


def clock_figures(sinks_by_corner):
    """Insertion and skew of one clock, each the worst over the corners, with where it lies."""
    worst = {}
    for corner, sinks in sinks_by_corner.items():
        latest = max(sinks.items(), key=lambda item: item[1])
        earliest = min(sinks.items(), key=lambda item: item[1])
        figures = {"insertion": (latest[1], f"{corner}: {latest[0]} at {latest[1]:.1f} ps of {len(sinks)} sinks,"
                                            f" mean {statistics.mean(sinks.values()):.1f} ps"),
                   "skew": (latest[1] - earliest[1], f"{corner}: {earliest[0]} at {earliest[1]:.1f} ps to"
                                                     f" {latest[0]} at {latest[1]:.1f} ps")}
        for name, figure in figures.items():
            if name not in worst or figure[0] > worst[name][0]:
                worst[name] = figure
    return worst


def judge_clock(results, key, figures, limits, source, tree, prefix=""):
    for name, limit in zip(("insertion", "skew"), limits):
        if not tree:
            results.judge(f"{key}_{name}", False, "ideal", f"<= {limit:.0f} ps", source,
                          "the clocks are ideal, so there is no tree to measure")
            continue
        value, detail = figures[name]
        results.judge(f"{key}_{name}", value <= limit, f"{value:.1f} ps", f"<= {limit:.0f} ps", source, prefix + detail)


def lane_targets(results, tables, stage):
    keys = [f"eom_lane.measure.{clock}_{name}" for clock in LANE_CLOCKS for name in ("insertion", "skew")]
    keys += [f"eom_lane.measure.{pointer}_skew" for pointer in POINTERS]
    sessions = load(results, tables, keys, stage)
    if sessions is None:
        return
    source = f"{stage} {'/'.join(settings['corner'] for settings, _, _ in sessions)}"
    tree = all(settings["tree"] == "1" for settings, _, _ in sessions)

    for clock, limits in LANE_CLOCKS.items():
        sinks = {settings["corner"]: clocks.get(clock, {}) for settings, clocks, _ in sessions}
        empty = [corner for corner, found in sinks.items() if not found]
        if empty:
            for name in ("insertion", "skew"):
                results.unreadable(f"eom_lane.measure.{clock}_{name}", source, f"no sinks of {clock} at {empty[0]}")
            continue
        judge_clock(results, f"eom_lane.measure.{clock}", clock_figures(sinks), limits, source, tree)

    # Bit skew of each pointer: the spread of the bits' late arrivals
    for pointer in POINTERS:
        worst = None
        for settings, _, pointers in sessions:
            bits = pointers.get(pointer, {})
            if len(bits) != 5:
                worst = None
                results.unreadable(f"eom_lane.measure.{pointer}_skew", source,
                                   f"{len(bits)} bits of {pointer} at {settings['corner']}, 5 planned")
                break
            latest = max(bits.items(), key=lambda item: item[1])
            earliest = min(bits.items(), key=lambda item: item[1])
            spread = latest[1] - earliest[1]
            if worst is None or spread > worst[0]:
                worst = (spread, f"{settings['corner']}: {earliest[0]} at {earliest[1]:.1f} ps to"
                                 f" {latest[0]} at {latest[1]:.1f} ps")
        if worst:
            results.judge(f"eom_lane.measure.{pointer}_skew", worst[0] <= POINTER_SKEW_PS, f"{worst[0]:.1f} ps",
                          f"<= {POINTER_SKEW_PS:.0f} ps", source, worst[1])


def top_targets(results, tables, stage):
    keys = [f"elara_eom.measure.{clock}_{name}" for clock in TOP_CLOCKS for name in ("insertion", "skew")]
    sessions = load(results, tables, keys, stage)
    if sessions is None:
        return
    source = f"{stage} flat {'/'.join(settings['corner'] for settings, _, _ in sessions)}"
    tree = all(settings["tree"] == "1" for settings, _, _ in sessions)
    shift = [settings["corner"] for settings, _, _ in sessions if settings.get("mode") != "func"]
    if shift:
        for key in keys:
            results.unreadable(key, source, f"the table of {shift[0]} is not of func mode")
        return

    # The core clock reaches every register and memory of both levels
    sinks = {settings["corner"]: clocks.get("core_clk", {}) for settings, clocks, _ in sessions}
    if not all(sinks.values()) or any(not any(pin.startswith("u_lane[") for pin in found) for found in sinks.values()):
        for name in ("insertion", "skew"):
            results.unreadable(f"elara_eom.measure.core_clk_{name}", source, "core_clk reaches no lane register")
    else:
        judge_clock(results, "elara_eom.measure.core_clk", clock_figures(sinks), TOP_CLOCKS["core_clk"], source, tree)

    # Each lane's rx clock, from its own port, judged at the worst lane
    missing = [f"rx_clk{lane}" for lane in range(LANES) for _, clocks, _ in sessions if not clocks.get(f"rx_clk{lane}")]
    if missing:
        for name in ("insertion", "skew"):
            results.unreadable(f"elara_eom.measure.rx_clk_{name}", source, f"no sinks of {missing[0]}")
        return
    worst = {}
    for lane in range(LANES):
        figures = clock_figures({settings["corner"]: clocks[f"rx_clk{lane}"] for settings, clocks, _ in sessions})
        for name, (value, detail) in figures.items():
            if name not in worst or value > worst[name][0]:
                worst[name] = (value, f"rx_clk{lane}, {detail}")
    judge_clock(results, "elara_eom.measure.rx_clk", worst, TOP_CLOCKS["rx_clk"], source, tree, "the worst lane's ")

    for settings, clocks, _ in sessions:
        apb = clocks.get("apb_clk", {})
        if apb:
            results.progress(f"apb_clk at {settings['corner']}: {len(apb)} sinks, latency {min(apb.values()):.1f}"
                             f" to {max(apb.values()):.1f} ps (no target)")


def load(results, tables, keys, stage):
    """The sessions of the given tables, or None after failing every key if one can't be read."""
    sessions = []
    corners = set()
    for path in tables:
        results.progress(f"reading {path}")
        try:
            sessions.append(read_table(path))
            settings = sessions[-1][0]
            results.progress(f"{settings['corner']}: {settings['unannotated_drivers']} drivers without parasitics,"
                             f" {settings['partial_drivers']} with some of their nets' parasitics")
            if sessions[-1][0]["corner"] in corners:
                raise ValueError(f"a second table of {sessions[-1][0]['corner']}")
            corners.add(sessions[-1][0]["corner"])
        except (OSError, ValueError) as error:
            reason = error.strerror if isinstance(error, OSError) else str(error)
            for key in keys:
                results.unreadable(key, stage, f"{path}: {reason}")
            return None
    if not sessions:
        for key in keys:
            results.unreadable(key, stage, "no table given")
        return None
    return sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", action="append", default=[], help="a lane session's table, one a corner (repeat)")
    parser.add_argument("--flat", action="append", default=[], help="a flat func session's table, one a corner (repeat)")
    parser.add_argument("--stage", default="", help="the stage that the tables come from, for the table")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list: a listed target that misses stays open, and one that passes fails")
    arguments = parser.parse_args()

    results = Results("measure_clocks", arguments.pending)
    if arguments.lane:
        lane_targets(results, arguments.lane, arguments.stage)
    if arguments.flat:
        top_targets(results, arguments.flat, arguments.stage)
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
