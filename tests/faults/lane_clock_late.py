#!/usr/bin/env python3
"""Deliberate test fault: a lane capture clock net made long"""

import glob
import os
import subprocess
import sys

STAGE = "final"
SPEF = f"build/measure/{STAGE}/eom_lane_FF.spef"
PIN = "u_ports_rx.word_sample[21]$_DFF_P_:CLK"

# Keep both levels' final databases and every stage stamp as they stand. With
# .SECONDARY, make otherwise walks from a kept database into the earlier
# stages, which a copy of the project may lack, and rebuilds them.
KEPT = ["-o", "build/eom_lane/final.odb", "-o", "build/top_flow/final.odb", "-o", "FORCE"]


def main():
    # Extract the lane's final parasitics, as the flat sessions of that stage do
    print(f"lane_clock_late: making {SPEF}", flush=True)
    status = subprocess.run(["make", f"MEASURE_FROM={STAGE}", *KEPT, SPEF]).returncode
    if status:
        return status

    # Scale the clock net of one receive register behind the lane's mon pins
    print(f"lane_clock_late: {PIN} in {SPEF}", flush=True)
    command = [sys.executable, "tests/measure/long_net.py", SPEF, SPEF, "--pin", PIN, "--scale", "15"]
    status = subprocess.run(command).returncode

    # Remove the flat session tables, so that they are remade from the changed parasitics
    for path in glob.glob(f"build/measure/{STAGE}/flat_*.tsv"):
        os.remove(path)
        print(f"lane_clock_late: removed {path}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
