#!/usr/bin/env python3
"""Continuous integration steps"""

import subprocess
import sys
import time
from pathlib import Path

# steps in order, each a make target; a bad-input target must fail
STEPS = [
    ("function checks, lane", "check-function-eom_lane"),
    ("function checks, top", "check-function-elara_eom"),
    ("flow to placement, lane", "place-eom_lane"),
    ("flow to placement, top", "place-elara_eom"),
    ("early sign-off, lane", "check-early-eom_lane"),
    ("early sign-off, top", "check-early-elara_eom"),
    ("floorplan and scan targets", "check-floorplan"),
    ("flow reports against the pending list", "check-flow"),
    ("equivalence of the last netlists", "check-equiv"),
    ("layout check on a bad top", "check-floorplan-bad"),
    ("flow check on bad reports", "check-flow-bad"),
    ("equivalence on a netlist with a swapped gate", "check-equiv-bad"),
]


def main():
    log_dir = Path("build/ci")
    log_dir.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    passed = []
    failed = []
    for title, target in STEPS:
        if only and target not in only:
            continue
        log = log_dir / f"{target}.log"
        print(f"ci: {title} (make {target})", flush=True)
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(["make", target], stdout=out, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        expected = 1 if target.endswith("-bad") else 0
        if (result.returncode != 0) == bool(expected):
            passed.append(target)
            verdict = "failed as it must" if expected else "passed"
            print(f"ci:   {verdict} in {minutes:.1f} min", flush=True)
        else:
            failed.append(target)
            wrong = "PASSED a bad input" if expected else f"FAILED, exit {result.returncode}"
            print(f"ci:   {wrong} in {minutes:.1f} min; last lines of {log}:", flush=True)
            tail = log.read_text(errors="replace").splitlines()[-25:]
            for line in tail:
                print(f"ci:   | {line}", flush=True)
    for target in failed:
        print(f"ci: failed: {target}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
