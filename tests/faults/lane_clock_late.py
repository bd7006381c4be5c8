#!/usr/bin/env python3
"""Deliberate test fault: a lane capture clock net made long"""

import subprocess
import sys

STAGE = "final"
CORNERS = ("SS", "FF")
PIN = "u_ports_rx.word_sample[21]$_DFF_P_:CLK"
KEPT = ["-o", "build/eom_lane/final.odb", "-o", "build/top_flow/final.odb"]


def main():
    # Extract the lane's final parasitics, as the flat sessions of that stage do
    spefs = [f"build/measure/{STAGE}/eom_lane_{corner}.spef" for corner in CORNERS]
    print(f"lane_clock_late: making {', '.join(spefs)}", flush=True)
    status = subprocess.run(["make", f"MEASURE_FROM={STAGE}", *KEPT, *spefs]).returncode
    if status:
        return status

    # Scale the clock net of one receive register behind the lane's mon pins, so that it captures late
    for spef in spefs:
        command = [sys.executable, "tests/measure/long_net.py", spef, spef, "--pin", PIN, "--scale", "60"]
        status = subprocess.run(command).returncode
        if status:
            return status
    return 0


if __name__ == "__main__":
    sys.exit(main())
