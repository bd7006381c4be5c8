#!/usr/bin/env python3
"""Deliberate test fault: one Gray pointer bit's net made long"""

import glob
import os
import subprocess
import sys

STAGE = "final"
SPEF = f"build/measure/{STAGE}/eom_lane_SS.spef"
PIN = "u_write_pointer_sync.u_sync.stage[0][2]$_DFF_P_:D"

# Keep the lane's final database and every stage stamp as they stand. With
# .SECONDARY, make otherwise walks from the kept database into the earlier
# stages, which a copy of the project may lack, and rebuilds them.
KEPT = ["-o", "build/eom_lane/final.odb", "-o", "FORCE"]


def main():
    # Extract the lane's final parasitics, as its sessions of that stage do
    print(f"gray_bit_long: making {SPEF}", flush=True)
    status = subprocess.run(["make", f"MEASURE_FROM={STAGE}", *KEPT, SPEF]).returncode
    if status:
        return status

    # Scale the net into one write pointer synchronizer bit
    print(f"gray_bit_long: {PIN} in {SPEF}", flush=True)
    command = [sys.executable, "tests/measure/long_net.py", SPEF, SPEF, "--pin", PIN, "--scale", "200"]
    status = subprocess.run(command).returncode

    # Remove the lane's session tables, so that they are remade from the changed parasitics
    for path in glob.glob(f"build/measure/{STAGE}/lane_*.tsv"):
        os.remove(path)
        print(f"gray_bit_long: removed {path}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
