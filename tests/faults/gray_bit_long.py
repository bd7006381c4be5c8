#!/usr/bin/env python3
"""Deliberate test fault: one Gray pointer bit's net made long"""

import glob
import os
import subprocess
import sys

SPEF = "build/signoff/eom_lane/parasitics/SS.spef"
PIN = "u_write_pointer_sync.u_sync.stage[0][2]$_DFF_P_:D"


def main():
    # Scale the net into one write pointer synchronizer bit in the lane's sign-off parasitics
    print(f"gray_bit_long: {PIN} in {SPEF}", flush=True)
    command = [sys.executable, "tests/measure/long_net.py", SPEF, SPEF, "--pin", PIN, "--scale", "200"]
    status = subprocess.run(command).returncode

    # Remove the lane's session tables, which wait only for the sign-off report and would not see the change
    for path in glob.glob("build/measure/signoff/lane_*.tsv"):
        os.remove(path)
        print(f"gray_bit_long: removed {path}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
