#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import threading
import time
from pathlib import Path

# Two tracks run side by side, each a list of make targets in order; a
# bad-input target must fail. The function checks read only the sources, so
# they share nothing with the layout track. The layout track takes most of
# the cores, since the top's routing is the longest step.
TRACKS = {
    "function": [
        ("function checks, lane", "check-function-eom_lane"),
        ("function checks and coverage, top", "check-function-elara_eom"),
        ("four-state reset simulation of the RTL", "check-reset-rtl"),
        ("acceptance run against the reference model", "check-accept"),
        ("acceptance run with a lost word", "check-accept-bad"),
    ],
    "layout": [
        ("flow to placement, lane", "place-eom_lane"),
        ("lane clock trees, routing and ECO", "eco-eom_lane"),
        ("lane GDS", "gds-eom_lane"),
        ("lane views for the top", "views-eom_lane"),
        ("flow to placement, top, on the lane's views", "place-elara_eom"),
        ("top clock trees, routing and ECO", "eco-elara_eom"),
        ("early sign-off, lane", "check-early-eom_lane"),
        ("early sign-off, top", "check-early-elara_eom"),
        ("floorplan and scan targets", "check-floorplan"),
        ("flow reports against the pending list", "check-flow"),
        ("final slack and routing of both levels against the pending list", "check-flow-final"),
        ("scan chains of both final layouts", "check-layout-final"),
        ("layout check on broken chains", "check-layout-final-bad"),
        ("equivalence of the last netlists", "check-equiv"),
        ("layout check on a bad top", "check-floorplan-bad"),
        ("flow check on bad reports", "check-flow-bad"),
        ("equivalence on a netlist with a swapped gate", "check-equiv-bad"),
        ("own measurements on planted faults", "measure-bad"),
    ],
}

TRACK_SETTINGS = {
    "function": ["SIGNOFF_CORES=4", "SIM_THREADS=2"],
    "layout": ["THREADS=10"],
}

lock = threading.Lock()
passed = []
failed = []


def say(message):
    with lock:
        print(message, flush=True)


def run_track(name, steps, only, log_dir):
    for title, target in steps:
        if only and target not in only:
            continue
        log = log_dir / f"{target}.log"
        say(f"ci: [{name}] {title} (make {target})")
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(["make", target] + TRACK_SETTINGS[name], stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        expected = 1 if target.endswith("-bad") else 0
        if (result.returncode != 0) == bool(expected):
            with lock:
                passed.append(target)
            verdict = "failed as it must" if expected else "passed"
            say(f"ci: [{name}]   {target} {verdict} in {minutes:.1f} min")
        else:
            with lock:
                failed.append(target)
            wrong = "PASSED a bad input" if expected else f"FAILED, exit {result.returncode}"
            tail = log.read_text(errors="replace").splitlines()[-25:]
            say("\n".join([f"ci: [{name}]   {target} {wrong} in {minutes:.1f} min; last lines of {log}:"]
                          + [f"ci:   | {line}" for line in tail]))


def main():
    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    start = time.time()
    threads = [threading.Thread(target=run_track, args=(name, steps, only, log_dir)) for name, steps in TRACKS.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for target in failed:
        print(f"ci: failed: {target}")
    print(f"ci: {(time.time() - start) / 60:.1f} min in all")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
