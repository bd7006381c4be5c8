#!/usr/bin/env python3
"""Flat timing of the top with its lanes, by mode and corner"""

import argparse
import os
import re
import sys

from measure_common import Results, lane_name

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SHOWN_PATHS = 10
SHOWN_SESSION_PATHS = 3
SHOWN_REFERENCES = 5
RESET_PORT = re.compile(r"(core_rst_n|apb_presetn|rx_rst_n\d+)$")
RX_CLOCK = re.compile(r"rx_clk\d+$")
PORT_DELAY = re.compile(r"set_(input|output)_delay (-?[0-9.]+) (.*)\[get_ports \{([^}]+)\}\]$")
DELAY_CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
DELAY_REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")


def expected_reference(port, clock, mode, tree):
    """Where the interface timing table counts a port's budget from: its clock's port, or the mean arrival at the
    top's own registers. Before the tree every budget counts from the clock's port."""
    if not tree or RESET_PORT.match(port) or RX_CLOCK.match(clock):
        return "port"
    return "mean"


def actual_reference(reference):
    """The kind of a port delay's reference: the clock's port, a lane register, or a register of the top's."""
    if reference == "port":
        return "port"
    return "lane register" if reference.startswith("u_lane_") else "mean"


def read_delays(path):
    """Port delays of a session's written constraints, as (port, direction, side, delay, clock, reference)."""
    delays = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith(("set_input_delay ", "set_output_delay ")):
                continue
            match = PORT_DELAY.match(line.rstrip())
            clock = DELAY_CLOCK.search(line)
            if not match or not clock:
                raise ValueError(f"unparsed port delay on line {number} of {path}: {line.strip()[:120]}")
            reference = DELAY_REFERENCE.search(match.group(3))
            options = match.group(3).split()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            for port in match.group(4).split():
                for side in sides:
                    delays.append((port, {"input": "in", "output": "out"}[match.group(1)], side, float(match.group(2)),
                                   clock.group(1), reference.group(1) if reference else "port"))
    if not delays:
        raise ValueError(f"no port delay in {path}")
    return delays


def read_table(path):
    """Settings, figures, boundary paths, worst paths and port delays of one flat session."""
    settings, figures, paths, worst = {}, {}, {"setup": [], "hold": []}, {"setup": [], "hold": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "setting" and len(fields) == 3:
                    settings[fields[1]] = fields[2]
                elif fields[0] == "figure" and len(fields) == 3:
                    figures[fields[1]] = float(fields[2])
                elif fields[0] == "path" and len(fields) == 5 and fields[1] in paths:
                    paths[fields[1]].append((float(fields[2]), lane_name(fields[3]), lane_name(fields[4])))
                elif fields[0] == "path" and len(fields) == 5 and fields[1].startswith("worst_") and fields[1][6:] in worst:
                    worst[fields[1][6:]].append((float(fields[2]), lane_name(fields[3]), lane_name(fields[4])))
                elif fields[0] in ("clock", "pointer") and len(fields) == 5:
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"unparsed line {number}: {line.strip()[:120]}")
    for name in ("mode", "corner", "tree", "constraints"):
        if name not in settings:
            raise ValueError(f"no {name} setting")
    for figure in ("unannotated_drivers", "partial_drivers"):
        if figure not in figures:
            raise ValueError(f"no figure {figure}")
    for side in paths:
        for figure in (f"{side}_wns_ps", f"{side}_tns_ps"):
            if figure not in figures:
                raise ValueError(f"no figure {figure}")
        if not paths[side]:
            raise ValueError(f"no {side} path through the lanes' pins")
        if not worst[side]:
            raise ValueError(f"no worst {side} path")
    constraints = os.path.join(os.path.dirname(path), settings["constraints"])
    try:
        delays = read_delays(constraints)
    except OSError as error:
        raise ValueError(f"cannot read the session's constraints {constraints}: {error.strerror}")
    return settings, figures, paths, worst, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", default=[], help="a flat session's table (repeat)")
    parser.add_argument("--stage", default="", help="the stage that the tables come from, for the table")
    parser.add_argument("--pending", default="signoff/pending",
                        help="pending list: a listed target that misses stays open, and one that passes fails")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES), help="modes that the tables must cover")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS),
                        help="corners that the tables must cover")
    arguments = parser.parse_args()

    results = Results("measure_flat", arguments.pending)
    sessions = {}
    for path in arguments.table:
        results.progress(f"reading {path}")
        try:
            settings, figures, paths, worst, delays = read_table(path)
        except (OSError, ValueError) as error:
            results.unreadable("elara_eom.measure.flat", arguments.stage, f"{path}: {getattr(error, 'strerror', None) or error}")
            continue
        session = (settings["mode"], settings["corner"])
        if session in sessions:
            results.unreadable("elara_eom.measure.flat", arguments.stage, f"{path}: a second table of {' at '.join(session)}")
            continue
        sessions[session] = (figures, paths, worst, delays, settings["tree"] == "1")

    asked = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    missing = [f"{mode} at {corner}" for mode, corner in asked if (mode, corner) not in sessions]
    if missing:
        results.unreadable("elara_eom.measure.flat", arguments.stage, f"no session of {', '.join(missing)}")
    left_out = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in asked]
    if left_out:
        results.progress(f"not timed, since the run asked only for {' and '.join(arguments.modes)} at "
                         f"{' and '.join(arguments.corners)}: {', '.join(left_out)}")

    # References of the port budgets, against the interface timing table
    checked, misplaced = 0, []
    for (mode, corner), (_, _, _, delays, tree) in sorted(sessions.items()):
        references = {}
        for port, direction, side, value, clock, reference in delays:
            checked += 1
            expected, actual = expected_reference(port, clock, mode, tree), actual_reference(reference)
            if actual != expected:
                given = "its clock's port" if expected == "port" else "the mean arrival at the top's registers"
                misplaced.append(f"{port} ({direction}, {side}) {mode} {corner} on {clock} from "
                                 f"{'its port' if reference == 'port' else lane_name(reference)}, where the table gives {given}")
            references.setdefault(clock, set()).add("its port" if reference == "port" else lane_name(reference))
        shown = "; ".join(f"{clock} from {', '.join(sorted(pins))}" for clock, pins in sorted(references.items()))
        results.progress(f"{mode} at {corner}: {len(delays)} port delays, {shown}")
    results.judge("elara_eom.measure.flat_references", not misplaced, f"{len(misplaced)} of {checked} port delays off",
                  "0", arguments.stage, "; ".join(misplaced[:SHOWN_REFERENCES]))

    # Slack of the whole design, by mode at its worst corner
    by_mode = {}
    for (mode, corner), (figures, paths, worst, _, tree) in sorted(sessions.items()):
        results.progress(f"{mode} at {corner}: {figures['unannotated_drivers']:.0f} drivers without parasitics,"
                         f" {figures['partial_drivers']:.0f} with some of their nets' parasitics")
        for side in ("setup", "hold"):
            wns, tns = figures[f"{side}_wns_ps"], figures[f"{side}_tns_ps"]
            ranked = sorted(worst[side])
            results.progress(f"{mode} at {corner}: {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps; worst paths")
            for slack, start, end in ranked[:SHOWN_SESSION_PATHS]:
                print(f"  {slack:9.1f} ps  {start} -> {end}")
            by_mode.setdefault((side, mode), []).append((wns, tns, corner, tree, ranked[0]))
    for (side, mode), found in sorted(by_mode.items(), key=lambda item: (MODES.index(item[0][1]), item[0][0] == "hold")):
        wns, tns, corner, tree, (slack, start, end) = min(found)
        source = f"{arguments.stage} {mode} {corner}" + ("" if tree else ", ideal clocks")
        corners = ", ".join(f"{found_corner} {found_wns:.1f} ps" for found_wns, _, found_corner, _, _ in found)
        results.judge(f"elara_eom.measure.flat_{side}_{mode}", wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps",
                      "WNS >= 0", source, f"WNS by corner {corners}; worst {slack:.1f} ps, {start} to {end}")

    # Worst paths through the lanes' pins, over all sessions
    for side in ("setup", "hold"):
        found = sorted((slack, start, end, mode, corner) for (mode, corner), (_, paths, _, _, _) in sessions.items()
                       for slack, start, end in paths[side])
        if not found:
            continue
        print(f"measure_flat: worst {side} paths through the lanes' pins")
        seen = set()
        for slack, start, end, mode, corner in found:
            if end in seen:
                continue
            seen.add(end)
            print(f"  {slack:9.1f} ps  {mode:5} {corner}  {start} -> {end}")
            if len(seen) == SHOWN_PATHS:
                break
        slack, start, end, mode, corner = found[0]
        results.judge(f"elara_eom.measure.boundary_{side}", slack >= 0, f"{slack:.1f} ps", ">= 0",
                      f"{arguments.stage} {mode} {corner}", f"{start} to {end}")
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
