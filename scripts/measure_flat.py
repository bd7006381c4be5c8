#!/usr/bin/env python3
"""Flat timing of the top with its lanes, by mode and corner"""

import argparse
import sys

from measure_common import Results, lane_name

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
SHOWN_PATHS = 10


def read_table(path):
    """Settings, figures and boundary paths of one flat session."""
    settings, figures, paths = {}, {}, {"setup": [], "hold": []}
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
                elif fields[0] in ("clock", "pointer") and len(fields) == 5:
                    continue
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"unparsed line {number}: {line.strip()[:120]}")
    for name in ("mode", "corner", "tree"):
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
    return settings, figures, paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", action="append", default=[], help="a flat session's table (repeat)")
    parser.add_argument("--stage", default="", help="the stage that the tables come from, for the table")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    results = Results("measure_flat", arguments.pending)
    sessions = {}
    for path in arguments.table:
        results.progress(f"reading {path}")
        try:
            settings, figures, paths = read_table(path)
        except (OSError, ValueError) as error:
            results.unreadable("elara_eom.measure.flat", arguments.stage, f"{path}: {getattr(error, 'strerror', None) or error}")
            continue
        session = (settings["mode"], settings["corner"])
        if session in sessions:
            results.unreadable("elara_eom.measure.flat", arguments.stage, f"{path}: a second table of {' at '.join(session)}")
            continue
        sessions[session] = (figures, paths, settings["tree"] == "1")

    missing = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in sessions]
    if missing:
        results.unreadable("elara_eom.measure.flat", arguments.stage, f"no session of {', '.join(missing)}")

    # Slack of the whole design, by mode and corner
    for (mode, corner), (figures, paths, tree) in sorted(sessions.items()):
        source = f"{arguments.stage} {mode} {corner}" + ("" if tree else ", ideal clocks")
        results.progress(f"{mode} at {corner}: {figures['unannotated_drivers']:.0f} drivers without parasitics,"
                         f" {figures['partial_drivers']:.0f} with some of their nets' parasitics")
        for side in ("setup", "hold"):
            wns, tns = figures[f"{side}_wns_ps"], figures[f"{side}_tns_ps"]
            results.judge(f"elara_eom.measure.flat_{side}_{mode}", wns >= 0, f"WNS {wns:.1f} ps, TNS {tns:.1f} ps",
                          "WNS >= 0", source)

    # Worst paths through the lanes' pins, over all sessions
    for side in ("setup", "hold"):
        found = sorted((slack, start, end, mode, corner) for (mode, corner), (_, paths, _) in sessions.items()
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
